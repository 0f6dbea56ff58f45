Skew schedule, second version
=============================

``make skew-schedule`` times both levels flat (each level's final netlist, the partition's SPEF for each of its four copies) at the slow and fast corners and writes one row for every clock pin: its clock, the target offset, the achieved arrival and offset at each corner, and setup and hold slack into and out of it. Offsets count from the mean arrival of the clock's registers that have no scheduled offset. This version comes from the top with its SRAMs and the OUT_CLK divider register on early branches (``runs/bpm_chip_clock.rst``) and the partition's fourth routed run. The file itself (20,824 rows) is built under ``build/checks/layout/flat/schedule.csv`` and handed over with the layouts.

Summary as printed::

    clock pins: 20824 scheduled, 0 without a clock arrival
    slow: 39 SRAM clock pins, offsets 0.956 to 1.380 ns against a target of 1.0 ns (limit 1.5 ns either way, farthest at u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK)
    slow: u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK offset 1.301 ns (limit 1.5 ns either way)
    slow: mean register arrival of CORE_CLK 5.278 ns
    slow: mean register arrival of OUT_CLK 5.052 ns
    fast: 39 SRAM clock pins, offsets 0.405 to 0.590 ns against a target of 1.0 ns (limit 1.5 ns either way, farthest at u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK)
    fast: u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK offset 0.570 ns (limit 1.5 ns either way)

Rows of the top's SRAMs and the result transmitter::

    pin,clock,target,arrival_slow,offset_slow,arrival_fast,offset_fast,setup_in_slow,setup_out_slow,hold_in_slow,hold_out_slow,setup_in_fast,setup_out_fast,hold_in_fast,hold_out_fast
    u_core.u_averager.u_intensity_sums.u_macro/A_CLK,CORE_CLK,1.000,4.182,1.096,1.767,0.490,0.814,1.183,1.123,3.867,4.066,4.551,0.459,1.348
    u_core.u_averager.u_position_sums.u_macro/A_CLK,CORE_CLK,1.000,3.958,1.320,1.685,0.572,0.59,1.285,1.163,3.503,4.012,4.582,0.463,1.204
    u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK,CORE_CLK,1.000,3.898,1.380,1.667,0.590,1.083,1.13,1.276,3.94,4.311,4.489,0.477,1.4
    u_core.u_transmitter.res_clk$_DFF_PP0_/CLK,CORE_CLK,0.000,5.204,0.074,2.172,0.085,3.322,4.319,0.442,0.659,5.111,5.593,0.198,0.236
    u_core.u_transmitter.res_d[0]$_DFF_PP0_/CLK,OUT_CLK,0.000,5.054,-0.002,2.134,-0.000,2.89,1.274,1.483,0.815,4.951,1.347,0.551,0.29
    u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK,CORE_CLK,1.000,3.977,1.301,1.687,0.570,2.228,1.143,0.613,0.442,4.678,1.301,0.2,0.189

Every SRAM clock pin of both levels now leads the registers, by 0.96 to 1.38 ns at the slow corner. The top's three sit 1.10 to 1.38 ns ahead, later on the tree than the flow's estimate of 1.05 to 1.25 ns, and their write paths keep 0.59 to 1.08 ns of setup. The ``res_clk`` register is 0.07 ns from the mean and 0.15 ns after the result data registers, so CORE_CLK's registers spread by 0.397 ns at the slow corner with the divider aside, and the latest arrives at 5.566 ns.

At the fast corner the same branches give about 0.43 times the slow offsets, 0.41 to 0.59 ns, above the 0.23 ns that hold into the SRAMs needs there.
