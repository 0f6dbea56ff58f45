Skew schedule, third version
============================

``make skew-schedule`` times both levels flat (each level's final netlist, the partition's SPEF for each of its four copies) at the slow and fast corners and writes one row for every clock pin: its clock, the target offset, the achieved arrival and offset at each corner, and setup and hold slack into and out of it. Offsets count from the mean arrival of the clock's registers that have no scheduled offset. This version comes from the layouts of the frozen RTL: the partition at its 384-row outline and the top with its SRAMs and the OUT_CLK divider register on early branches (``runs/bpm_chip_clock.rst``), seal ring and fill, as signed off in ``runs/electrode_signoff.txt`` and ``runs/bpm_chip_signoff.txt``. The file itself (21,033 rows) is built under ``build/checks/layout/flat/schedule.csv`` and handed over with the layouts.

Summary as printed::

    PASS schedule pins: 21033 clock pins scheduled, 0 without a clock arrival
    PASS SRAM offsets slow: 39 SRAM clock pins, offsets 0.353 to 0.825 ns against a target of 1.0 ns (limit 1.5 ns either way, farthest at u_core.u_averager.u_position_sums.u_macro/A_CLK)
    PASS register offset slow: u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK offset 0.704 ns (limit 1.5 ns either way)
    PASS SRAM offsets fast: 39 SRAM clock pins, offsets 0.148 to 0.367 ns against a target of 1.0 ns (limit 1.5 ns either way, farthest at u_core.u_averager.u_position_sums.u_macro/A_CLK)
    PASS register offset fast: u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK offset 0.334 ns (limit 1.5 ns either way)

Rows of the top's SRAMs and the result transmitter::

    pin,clock,target,arrival_slow,offset_slow,arrival_fast,offset_fast,setup_in_slow,setup_out_slow,hold_in_slow,hold_out_slow,setup_in_fast,setup_out_fast,hold_in_fast,hold_out_fast
    u_core.u_averager.u_intensity_sums.u_macro/A_CLK,CORE_CLK,1.000,4.114,0.803,1.755,0.358,0.472,1.181,1.034,4.164,3.913,4.555,0.408,1.475
    u_core.u_averager.u_position_sums.u_macro/A_CLK,CORE_CLK,1.000,4.092,0.825,1.746,0.367,1.097,1.112,0.989,4.157,4.161,4.523,0.405,1.465
    u_core.u_slot_timer.u_gate_table.u_memory.u_macro/A_CLK,CORE_CLK,1.000,4.106,0.811,1.759,0.354,0.943,1.045,1.064,4.187,4.206,4.466,0.423,1.489
    u_core.u_transmitter.res_clk$_DFF_PP0_/CLK,CORE_CLK,0.000,5.397,-0.480,2.265,-0.152,3.052,3.702,0.499,1.019,5.032,5.355,0.202,0.343
    u_core.u_transmitter.res_d[0]$_DFF_PP0_/CLK,OUT_CLK,0.000,5.176,-0.004,2.177,-0.002,2.888,1.9,0.961,0.798,4.969,1.592,0.347,0.283
    u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK,CORE_CLK,1.000,4.213,0.704,1.779,0.334,0.933,1.721,0.674,0.499,4.22,1.541,0.243,0.187

Every SRAM clock pin of both levels leads the registers, by 0.35 to 0.83 ns at the slow corner, short of the 1.0 ns target. On the taller partition the tree builder offers no buffer early enough for the full offset (the flow's SRAM clock step reports its picks), and the top's three sit 0.80 to 0.83 ns ahead. Every setup and hold slack into and out of them is positive at both corners, the tightest being 0.472 ns of setup into the intensity sums. The ``res_clk`` register is the latest CORE_CLK register, 0.48 ns after the mean, and sets both the insertion of 5.397 ns and the skew of 0.605 ns at the slow corner.

At the fast corner the same branches give about 0.44 times the slow offsets, 0.15 to 0.37 ns.
