Skew schedule, first version
============================

``make skew-schedule`` times both levels flat (each level's final netlist, the partition's SPEF for each of its four copies) at the slow and fast corners and writes one row for every clock pin: its clock, the target offset, the achieved arrival and offset at each corner, and setup and hold slack into and out of it. This version comes from the top built on the partition's edge-detail views (about 23:05) and the partition's fourth routed run. The file itself (20,824 rows) is built under ``build/checks/layout/flat/schedule.csv`` and handed over with the layouts.

Summary as printed::

    clock pins: 20824 scheduled, 0 without a clock arrival
    slow: 39 SRAM clock pins, offsets 0.031 to 1.157 ns against a target of 1.0 ns (limit 1.5 ns either way, farthest at u_electrode3/u_taps.g_bank[0].u_bank.u_macro/A_CLK)
    slow: mean register arrival of CORE_CLK 5.063 ns
    slow: mean register arrival of OUT_CLK 6.155 ns
    fast: 39 SRAM clock pins, offsets 0.049 to 0.520 ns against a target of 1.0 ns

Rows of the top's SRAMs::

    pin,clock,target,arrival_slow,offset_slow,arrival_fast,offset_fast,setup_in_slow,setup_out_slow,hold_in_slow,hold_out_slow,setup_in_fast,setup_out_fast,hold_in_fast,hold_out_fast
    u_core.u_averager.u_intensity_sums.u_macro/A_CLK,CORE_CLK,1.000,5.007,0.056,2.122,0.066,0.515,0.335,0.254,4.925,3.912,4.202,0.09,1.784
    u_core.u_averager.u_position_sums.u_macro/A_CLK,CORE_CLK,1.000,4.996,0.067,2.119,0.069,0.538,0.314,0.241,4.86,3.906,4.19,0.093,1.758
    u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK,CORE_CLK,1.000,5.032,0.031,2.139,0.049,2.077,0.269,0.318,4.953,4.688,4.138,0.11,1.813

The partition's 36 SRAM clock pins are scheduled 0.98 to 1.16 ns ahead of the registers at the slow corner, as planned. The top's three SRAMs were given no early branch and sit within 0.07 ns of the registers' mean, against the schedule's target of 1.0 ns; their read paths still meet setup (0.31 to 0.34 ns out of the macro at the slow corner), so the target, not the layout, is what the next version must settle. The largest CORE_CLK arrival, 6.302 ns at the slow corner, is the ``res_clk`` register, delayed on purpose to follow the result data registers; it is over the 6.0 ns insertion target, and the skew figure of 1.398 ns includes that register.
