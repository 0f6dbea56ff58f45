Top setup margin and CORE_CLK skew after clock gating
=====================================================

Release 1.1 put 18 clock gates into the top, 16 of them on CORE_CLK. Its sign-off setup slack at the top fell from +0.375 ns (release 1.0) to +0.036 ns, and the flat CORE_CLK skew at the slow corner rose from 0.491 to 0.700 ns. Both came from the top's clock tree behind the gates. The runs below rebuild the top from synthesis on the partition's release 1.1 views, which are unchanged. The last run was made again at commit 96e8dd3, whose only change to the flow is a comment, and gave the same final DEF and the same sign-off figures (``build/so_slack``).

Cause
-----

The worst setup path at sign-off is not the reset's recovery check. The flow's own report (``make final``) prints the asynchronous group first, so its first path is the recovery check from ``u_core.u_core_reset.stage2`` into the register bus's landing registers, but that check keeps more than 1.1 ns. Sign-off's items on the release 1.1 layout, rebuilt unchanged from commit 260ccb5::

    setup/func/slow_1p08V_125C     0.036352 ns, u_core.u_register_bus.bus_wdata[14]$_DFF_PP0_/Q to u_core.u_averager.u_intensity_sums.u_macro/A_DIN[14]
    recovery/func/slow_1p08V_125C  1.1511 ns, u_core.u_core_reset.stage2$_DFF_PN0_/Q to u_core.u_register_bus.answer_data_landed[25]$_DFF_PP0_/RESET_B

``bus_wdata`` is one of the register bus's command registers, which release 1.1 put behind ``u_command_gate``, and the intensity sums SRAM is clocked on its early branch. The path's lines at the gate, the launching register and the macro, at sign-off::

     1    5.9181    0.0572    0.1600    2.5504 ^ u_core.u_register_bus.u_command_gate.u_cell/GCLK (sg13g2_slgcp_1)
                    0.0702    0.0015    3.6394 ^ u_core.u_register_bus.bus_wdata[14]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                    0.2140    0.0017    9.2118 ^ u_core.u_averager.u_intensity_sums.u_macro/A_DIN[14] (RM_IHPSG13_1P_256x32_c2_bm_bist)
                    0.0675    0.0059    8.6797 ^ u_core.u_averager.u_intensity_sums.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)

The tree builder balances the subtrees behind gates coarsely. Right after the tree was built, the command group arrived 0.229 ns after the mean of the ungated registers (3.506 against 3.277 ns, estimated wires, slow corner), and every one of the 16 CORE_CLK gates lay 0.06 to 0.24 ns late. The SRAM branch is set 1.0 ns ahead of the registers' mean, so the late launch came straight off this path. Its data run through size-1 and size-2 inverters on 190 to 250 fF of wire, which sign-off reads with 1.12 times the flow's capacitance: the flow timed the same path at +0.326 ns.

The skew came from one register. Placement left ``read_data[0]`` of the register bus 1,274 um from the other 31 registers behind ``u_read_gate``, and the builder gave it a branch of seven inverters of size 1 and 2 on its own, 0.36 ns later than the group's next register::

    PASS CORE_CLK skew slow: 0.700 ns from u_electrode0/u_taps.port_b_enable[1]$_DFF_PN0_/CLK to u_core.u_register_bus.read_data[0]$_DFF_PP0_/CLK

``gain[0]`` sat 491 um from its group in the same way and came second at 4.070 ns.

The reset distribution was read as well and is not the cause. Its synchronizer stands 415 um west of the centroid of its 1,065 reset pins. Repair built the tree as chains of 164 size-1 buffers with a fanout of 8, so the farthest reset pin is reached 4.4 ns after the output of ``stage2`` switches. That still leaves the recovery check above 1.1 ns, and the tree is left as it is.

Fix
---

Two steps were added to the top's clock tree stage, and one margin to its repairs:

- Before the tree is built (``flow/bpm_chip/gated_registers.tcl``), a gated register farther than 200 um from every other register of its gate's group is moved beside the nearest one. This is just over the tree's buffer distance of 151 um. On the final run only ``read_data[0]`` was moved (971 um).
- After the tree (``flow/bpm_chip/gate_taps.tcl``, ahead of the SRAM branches in ``cts_repair.tcl``), each CORE_CLK gate whose group lies more than 0.05 ns off the ungated registers' mean is fed from another net of the tree through a buffer of its own. The tap is picked by an estimate of stage and wire delay. The best few taps are each tried and taken back, and the one that brings the group nearest the mean is kept. After two rounds every group lay within 0.05 ns of the mean at the slow corner.
- Every setup repair of the top, including the one on the routed wires, now keeps 0.3 ns in hand (``SETUP_SLACK_MARGIN``). This covers the slow-corner capacitance that sign-off adds and the flow does not.

A tree bound of ``-max_skew 0.2`` was tried first, judged at the tree. The builder reserved 278 ps for routing and could not meet it. It delayed the whole tree by 0.35 ns (mean register arrival 3.380 to 3.726 ns in the tree stage's report), and the command group stayed 0.216 ns late, so the bound stays at 0.4 ns.

The two tree steps gave +0.524 ns at sign-off with a first version of the taps, which took the estimate's best tap without trying it. That version left four gates 0.11 to 0.19 ns off the mean. The tried taps then balanced the gates, but with a different placement of repair cells sign-off found ``bus_addr[2]`` to ``local_rdata[8]`` at −0.068 ns, which the flow read at +0.291 ns. That path showed that the flow's margin against sign-off on these nets is about 0.36 ns, so the repair margin was added.

Results
-------

Sign-off figures are from ``signoff run signoff/bpm_chip.toml --only slack,clocks``, flat figures from ``make flat-timing clock-tree skew-schedule hold-buffers LEVEL=bpm_chip``. Each run rebuilds the top from synthesis (``make final LEVEL=bpm_chip``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 rebuilt (260ccb5)
     - gate taps by estimate (not committed)
     - gate taps tried (59d7ee8)
     - repairs keep 0.3 ns (4ab9942)
   * - sign-off setup, func slow (ns)
     - +0.036
     - +0.524
     - −0.068
     - +0.201
   * - sign-off hold, func fast (ns)
     - +0.106
     - +0.084
     - +0.084
     - +0.094
   * - sign-off hold, shift fast (ns)
     - +0.092
     - +0.100
     - +0.084
     - +0.094
   * - flat CORE_CLK skew, slow / fast (ns)
     - 0.700 / 0.207
     - 0.569 / 0.337
     - 0.540 / 0.291
     - 0.465 / 0.209
   * - flat CORE_CLK insertion, slow / fast (ns)
     - 4.192 / 1.815
     - 3.967 / 1.856
     - 3.965 / 1.855
     - 3.816 / 1.713
   * - top hold buffers
     - 1.15% (201 cells)
     - 1.31% (236 cells)
     - 1.11% (194 cells)
     - 1.47% (295 cells)
   * - top standard-cell area (um²)
     - 229,496
     - 229,768
     - 228,930
     - 229,088

In the last run, sign-off's worst setup path is again a command register into the intensity sums SRAM, now with its clock at the mean::

    setup/func/slow_1p08V_125C  0.20136 ns, u_core.u_register_bus.bus_wdata[21]$_DFF_PP0_/Q to u_core.u_averager.u_intensity_sums.u_macro/A_DIN[21]
    hold/func/fast_1p32V_m40C   0.093625 ns, u_core.u_register_bus.bus_addr[1]$_DFF_PP0_/Q to u_electrode0/reg_addr[1]

Its other figures are setup +3.844 ns in shift mode at the slow corner and +1.214 ns in func at the fast corner, and hold +0.350 ns in func at the slow corner. Every item of the clocks group passed. The flat check gives setup +0.305 ns and hold +0.101 ns (func), and +3.434 and +0.101 ns in shift mode. The skew now runs from a register inside ``u_electrode1`` to ``bus_wdata[9]`` (0.465 ns). Utilization stays at 45.7% of the core that the macros leave free.

The skew schedule was derived again from the last run (``make skew-schedule``), and all 40 scheduled pins lie within tolerance at both corners. The top's SRAM pins now lead the registers by 1.006 to 1.139 ns at the slow corner, against 1.160 to 1.349 ns before. The committed views were not changed by this work: the chip's SDC files that ``make handoff`` writes from the last run are identical to those in ``views/``, and the partition was not rebuilt.

Not run
-------

Only the slack and clocks groups of sign-off were run. The rest of sign-off, ``make equiv`` on the new netlist, IR drop, DRC and the layout pictures were not run on these layouts. The repair on the routed wires still times ``scan_en`` free in its own session and reads it at −2.3 ns into the partitions' ADC capture, as before, so it spends rounds on a path that sign-off does not time.
