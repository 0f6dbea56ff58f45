name,figure,value
electrode,bench_cycles_per_slot,6
electrode,cell_area_um2,509520
electrode,core_area_um2,1.27915e+06
electrode,die_area_um2,1.27915e+06
electrode,excepted_endpoints,568
electrode,exceptions,9
electrode,hold_slack_ns,0.113347
electrode,max_delays_ns,6
electrode,period_ns,6.666
electrode,power_mw,64.1695
electrode,setup_slack_ns,0.539394
electrode,synth_cells,21478
electrode,timed_endpoints,33801
electrode,wire_length_um,1.62026e+06
