name,figure,value
electrode,bench_cycles_per_slot,6
electrode,cell_area_um2,518902
electrode,core_area_um2,1.30637e+06
electrode,die_area_um2,1.30637e+06
electrode,excepted_endpoints,568
electrode,exceptions,9
electrode,hold_slack_ns,0.10623
electrode,max_delays_ns,6
electrode,period_ns,6.666
electrode,power_mw,65.9016
electrode,setup_slack_ns,0.063718
electrode,synth_cells,21860
electrode,timed_endpoints,34151
electrode,wire_length_um,1.80336e+06
