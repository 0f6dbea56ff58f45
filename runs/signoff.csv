name,figure,value
bpm_chip,bench_cycles_per_slot,6
bpm_chip,cell_area_um2,242369
bpm_chip,core_area_um2,6.91475e+06
bpm_chip,core_aspect,2.2673
bpm_chip,die_area_um2,1.32528e+07
bpm_chip,excepted_endpoints,2137
bpm_chip,exceptions,19
bpm_chip,hold_slack_ns,0.071619
bpm_chip,max_delays_ns,66.666
bpm_chip,period_ns,6.666
bpm_chip,power_mw,198.647
bpm_chip,setup_slack_ns,0.50813
bpm_chip,synth_cells,10529
bpm_chip,timed_endpoints,17398
bpm_chip,wire_length_um,1.30281e+06
electrode,bench_cycles_per_slot,6
electrode,cell_area_um2,525583
electrode,core_area_um2,1.29276e+06
electrode,die_area_um2,1.29276e+06
electrode,excepted_endpoints,568
electrode,exceptions,10
electrode,hold_slack_ns,0.110986
electrode,max_delays_ns,6
electrode,period_ns,6.666
electrode,power_mw,43.0827
electrode,setup_slack_ns,0.488876
electrode,synth_cells,19886
electrode,timed_endpoints,54241
electrode,wire_length_um,1.88612e+06
