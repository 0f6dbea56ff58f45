Clock gating closure
====================

Release 1.1 put 28 clock gates into the partition and 18 into the top. The RTL and its bench runs passed at once. Four problems then came up in the layouts, each found by an own check or a run, and each fixed before the release runs.

Partition outline
-----------------

The gated RTL lost the hold multiplexers of the gated groups, and synthesis gave 19,837 cells against 21,860. On the release 1.0 outline the routed partition filled 63.6% of its rows (``make utilization``), more than a point below the 65% target. The plan's rule set the height again, from 1,451.52 to 1,436.40 um (380 rows). The top kept its core and floorplan, so only the north strip grew by 15.12 um, and the channels stayed at 29.76 um.

Hold cells between delay stages
-------------------------------

The first layouts on the new outline had 846 and 934 hold cells, 2.24% and 2.28% of the cell area, against the 2% limit.

::

    FAIL hold buffers electrode: 846 cells, 11510.6 um2 of 513585.9 um2 of standard cells, 2.24% (limit 2.0%)

Following each hold cell to the register it drives put 351 of them on the D pins of the tap and step delay stages. Each stage has its own gate and subtree, and the tree builder, with no skew bound, let neighbouring subtrees arrive up to a few hundred picoseconds apart on these register-to-register shifts. The partition's tree is now built with ``-max_skew 0.1``. The hold cells fell to 551 (1.33%), and setup at the slow corner rose from +0.488 to +0.590 ns in the flow.

Scan chain order
----------------

The stitcher ordered the chain by clock source, and a gate counted as a source of its own. In the partition the gated groups then sorted after the ADC test multiplexer's rising group, so the chain crossed from ADC_DCO into CORE_CLK and back. Flat timing of both levels with ``scan_en`` held at 0 still checks the scan data pins.

::

    FAIL flat func fast: setup WNS 1.267 ns, TNS 0.000 ns, hold WNS -0.960 ns, TNS -3.816 ns
    Startpoint: u_electrode1/u_pair_reset.stage1 (ADC_DCO1)  Endpoint: u_electrode1/u_baseline.access_wdata_held[9]/SCD (CORE_CLK)

Putting every gated register under its root clock as one group cost 934 hold cells, because the chain then wandered between subtrees. The stitcher now keeps each gate's group in one run and sorts it with the groups of the clock ahead of the gate. At the top the same rule keeps the SPI command registers with SCK, where they had followed OUT_CLK (flat setup −3.823 ns from ``res_frame`` into ``held_addr``).

.. list-table::
   :header-rows: 1

   * - layout
     - partition hold cells
     - flat func setup, slow (ns)
     - flat func hold, fast (ns)
   * - gates as clock sources, no skew bound
     - 846 (2.24%)
     - +0.320
     - −0.960
   * - skew bound 0.1 ns, gated registers under their root clock
     - 934 (2.28%)
     - not run
     - not run
   * - skew bound 0.1 ns, gate groups sorted with their clock (release 1.1)
     - 649 (1.49%)
     - +0.308
     - +0.094

FIFO pair
---------

The review of the gating (design review, finding G1) showed that the FIFO pair's enable follows registers that an ADC restart clears asynchronously, so a gate there could cut a clock pulse. ``pair`` keeps its load enable, and the filter outputs, which the first RTL left out, got a gate.

Result
------

On the release 1.1 layouts the partition's sign-off slack is +0.461 ns setup and +0.113 ns hold, and the top's +0.036 ns setup (the recovery check of the core reset synchronizer into the register bus's landing registers) and +0.092 ns hold. Flat over both levels, CORE_CLK insertion is 4.192 ns and skew 0.700 ns at the slow corner, 1.815 and 0.207 ns at the fast corner. The top's setup margin is the thinnest of either release, and it sits on the reset tree, not on a gated path.

Gate enables
------------

Sign-off times each gate's enable and test pins as setup and hold checks of the Liberty, inside its slack items, which pass in both modes at all three corners. ``scripts/gate_slack.tcl`` reports the worst of them alone, on the release 1.1 run's final databases with the flow's final SPEF (not sign-off's own extraction). On the release 1.0 partition, which has no gate, it stops with ``FAIL no clock gate in the design``.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
     - worst setup at
     - worst hold at
   * - electrode, func
     - +1.217
     - +4.298
     - +0.857
     - +0.328
     - ``u_regs.u_largest_gate``
     - ``u_taps.g_delay[0].g_stage[2].u_gate``
   * - electrode, shift
     - +34.551
     - +37.632
     - +0.857
     - +0.328
     - ``u_regs.u_largest_gate``
     - ``u_taps.g_delay[0].g_stage[2].u_gate``
   * - bpm_chip, func
     - +2.296
     - +4.861
     - +0.940
     - +0.336
     - ``u_core.u_register_bus.u_read_gate``
     - ``u_core.u_slot_timer.u_candidate_gate``
   * - bpm_chip, shift
     - +34.209
     - +37.488
     - +0.940
     - +0.336
     - ``u_core.u_registers.g_gain[3].u_gain_gate``
     - ``u_core.u_slot_timer.u_candidate_gate``

In shift mode ``test_mode`` holds every gate open, so the enable's slack there does not bind.
