name,figure,value
bpm_chip,bench_cycles_per_slot,6
bpm_chip,cell_area_um2,234297
bpm_chip,core_area_um2,6.91475e+06
bpm_chip,core_aspect,2.2673
bpm_chip,die_area_um2,1.32528e+07
bpm_chip,excepted_endpoints,2135
bpm_chip,exceptions,16
bpm_chip,hold_slack_ns,0.052615
bpm_chip,max_delays_ns,66.666
bpm_chip,period_ns,6.666
bpm_chip,power_mw,193.004
bpm_chip,setup_slack_ns,0.275522
bpm_chip,synth_cells,10523
bpm_chip,timed_endpoints,10652
bpm_chip,wire_length_um,1.25111e+06
electrode,bench_cycles_per_slot,6
electrode,cell_area_um2,507252
electrode,core_area_um2,1.29276e+06
electrode,die_area_um2,1.29276e+06
electrode,excepted_endpoints,568
electrode,exceptions,9
electrode,hold_slack_ns,0.112731
electrode,max_delays_ns,6
electrode,period_ns,6.666
electrode,power_mw,41.8034
electrode,setup_slack_ns,0.461315
electrode,synth_cells,19837
electrode,timed_endpoints,34347
electrode,wire_length_um,1.85562e+06
