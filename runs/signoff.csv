name,figure,value
bpm_chip,bench_cycles_per_slot,6
bpm_chip,cell_area_um2,231214
bpm_chip,core_area_um2,6.91475e+06
bpm_chip,core_aspect,2.2673
bpm_chip,die_area_um2,1.32528e+07
bpm_chip,excepted_endpoints,2137
bpm_chip,exceptions,19
bpm_chip,hold_slack_ns,0.08999
bpm_chip,max_delays_ns,66.666
bpm_chip,period_ns,6.666
bpm_chip,power_mw,192.515
bpm_chip,setup_slack_ns,0.436854
bpm_chip,synth_cells,10565
bpm_chip,timed_endpoints,17233
bpm_chip,wire_length_um,1.25055e+06
electrode,bench_cycles_per_slot,6
electrode,cell_area_um2,509620
electrode,core_area_um2,1.29276e+06
electrode,die_area_um2,1.29276e+06
electrode,excepted_endpoints,568
electrode,exceptions,10
electrode,hold_slack_ns,0.113514
electrode,max_delays_ns,6
electrode,period_ns,6.666
electrode,power_mw,41.7379
electrode,setup_slack_ns,0.406388
electrode,synth_cells,19896
electrode,timed_endpoints,53956
electrode,wire_length_um,1.74271e+06
