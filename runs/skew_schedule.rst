Skew schedule, fourth version
=============================

``make skew-schedule`` times both levels flat (each level's final netlist, the partition's SPEF for each of its four copies) at the slow and fast corners and writes one row for every clock pin: its clock, the plan's offset, the achieved arrival and offset at each corner, the target and ceiling derived from the pin's own paths (implementation plan, section Skew schedule), and setup and hold slack into and out of it. Offsets count from the mean arrival of the clock's registers that have no scheduled offset. This version comes from the layouts of commit 3945128, which the release commit 98fda5d rebuilds unchanged (its run prints the same schedule lines), in which the partition's SRAM clock buffers hang on its clock port and every stage extracts with sign-off's via resistance (``runs/timing_closure.rst``). The file (21,033 rows) is built under ``build/checks/layout/flat/schedule.csv`` and handed over as ``build/handoff/schedule.csv``.

Summary as printed by ``make -k layout-checks LEVEL=bpm_chip``::

    PASS schedule pins: 21033 clock pins scheduled, 0 without a clock arrival
    PASS schedule slow: 40 scheduled clock pins, 0 outside target - 0.3 ns to ceiling + 0.3 ns or beyond 1.5 ns; furthest short u_core.u_averager.u_intensity_sums.u_macro/A_CLK at 1.200 ns against 1.355 ns
    PASS schedule fast: 40 scheduled clock pins, 0 outside target - 0.3 ns to ceiling + 0.3 ns or beyond 1.5 ns; furthest short u_core.u_averager.u_intensity_sums.u_macro/A_CLK at 0.592 ns against 0.668 ns

Rows of the top's SRAMs, the result transmitter and three SRAMs of partition 0::

    pin,clock,plan_target,arrival_slow,offset_slow,target_slow,ceiling_slow,arrival_fast,offset_fast,target_fast,ceiling_fast,setup_in_slow,setup_out_slow,hold_in_slow,hold_out_slow,setup_in_fast,setup_out_fast,hold_in_fast,hold_out_fast,worst_slack_at_target
    u_core.u_averager.u_intensity_sums.u_macro/A_CLK,CORE_CLK,1.000,2.341,1.200,1.355,1.500,1.048,0.592,0.668,0.740,0.834,1.243,1.07,3.794,3.988,4.583,0.425,1.312,0.501
    u_core.u_averager.u_position_sums.u_macro/A_CLK,CORE_CLK,1.000,2.305,1.236,1.335,1.500,1.036,0.604,0.652,0.733,0.85,1.427,1.083,3.736,4.034,4.657,0.454,1.286,0.502
    u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK,CORE_CLK,1.000,2.352,1.189,1.340,1.500,1.062,0.578,0.651,0.729,1.005,1.105,1.089,4.135,4.224,4.519,0.429,1.452,0.502
    u_core.u_transmitter.res_clk$_DFF_PP0_/CLK,CORE_CLK,0.000,3.887,-0.346,0.000,0.000,1.675,-0.035,0.000,0.000,2.963,4.214,0.457,0.616,4.958,5.524,0.185,0.222,
    u_core.u_transmitter.res_d[0]$_DFF_PP0_/CLK,OUT_CLK,0.000,3.793,0.000,0.000,0.000,1.642,-0.002,0.000,0.000,2.771,0.695,1.019,1.266,4.875,1.144,0.358,0.465,
    u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK,CORE_CLK,1.000,2.589,0.952,0.875,0.875,1.141,0.499,0.459,0.459,1.786,0.465,0.736,0.457,4.474,1.053,0.265,0.185,0.224
    u_electrode0/u_baseline.u_bank.u_macro/A_CLK,CORE_CLK,1.000,2.487,1.054,0.775,1.075,1.187,0.453,0.333,0.462,0.523,0.877,1.596,4.03,3.986,4.381,0.622,1.383,0.502
    u_electrode0/u_taps.g_bank[0].u_bank.u_macro/A_CLK,CORE_CLK,1.000,2.325,1.216,1.200,1.500,1.068,0.572,0.564,0.706,1.392,0.659,0.98,3.927,4.285,4.437,0.51,1.252,0.502
    u_electrode0/u_taps.g_bank[3].u_bank.u_macro/A_CLK,CORE_CLK,1.000,2.443,1.098,0.945,1.500,1.151,0.489,0.421,0.668,0.908,0.654,1.799,4.074,4.168,4.384,0.785,1.359,0.501

Every SRAM clock pin now leads the registers by 0.95 to 1.24 ns at the slow corner and 0.42 to 0.60 ns at the fast corner. The partition's 36 pins lie within 0.28 ns above their targets, and the top's three are 0.10 to 0.16 ns short of theirs, where the intensity sums' setup into the macro (0.834 ns) and hold at the fast corner (0.425 ns) balance. The OUT_CLK divider register is 0.08 ns past its ceiling, within the tolerance. Every setup and hold slack into and out of a scheduled pin is positive at both corners. The ``res_clk`` register is the latest CORE_CLK register, 0.35 ns after the mean, and sets the insertion of 3.887 ns at the slow corner. The skew over the unscheduled registers is 0.491 ns at the slow corner and 0.193 ns at the fast corner.

Release 1.1
-----------

The schedule was derived again from the release 1.1 layouts, whose clock trees run through the clock gates (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, ``runs/release11_signoff.txt``). All 40 scheduled pins lie within tolerance of their derived targets at both corners: the SRAM clock pins lead by 1.01 to 1.35 ns at the slow corner and 0.43 to 0.64 ns at the fast corner, and the OUT_CLK divider by 0.99 and 0.53 ns. No SRAM clock pin hangs below a clock gate. The hand-off's schedule file is written from the same run.

Gated groups on the mean
------------------------

The schedule was derived again after the top's clock gates were brought onto the ungated registers' mean (``runs/top_margin.rst``, layouts of commit 4ab9942). All 40 scheduled pins lie within tolerance at both corners::

    PASS schedule slow: 40 scheduled clock pins, 0 outside target - 0.3 ns to ceiling + 0.3 ns or beyond 1.5 ns; furthest short u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK at 1.139 ns against 1.250 ns
    PASS schedule fast: 40 scheduled clock pins, 0 outside target - 0.3 ns to ceiling + 0.3 ns or beyond 1.5 ns; furthest short u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK at 0.569 ns against 0.625 ns

The top's SRAM clock pins lead the registers by 1.006 to 1.139 ns at the slow corner and 0.509 to 0.569 ns at the fast corner (release 1.1: 1.160 to 1.349 and 0.570 to 0.641 ns), and the OUT_CLK divider by 1.027 and 0.543 ns. The intensity sums SRAM's derived target falls to 0.920 ns at the slow corner, since its write data now leave the command registers at the mean, and its offset lies 0.086 ns above that ceiling. The partitions' SRAM pins lead by 1.03 to 1.32 ns at the slow corner and 0.44 to 0.63 ns at the fast corner. The mean register arrival of CORE_CLK is 3.516 ns at the slow corner and 1.643 ns at the fast corner.
