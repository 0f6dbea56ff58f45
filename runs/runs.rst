Runs
====

One row per run that decided something. Slack is setup at the slow corner and hold at the fast corner, func mode, 5% OCV, 0.20 ns setup and 0.05 ns hold uncertainty. Rows marked placement are on placement wires with ideal clocks; routed rows are the sign-off command's extraction unless marked as the flow's. Overflow is gcell edges over capacity at global route; DRC is the router's violation count. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - electrode
     - reset and scan enable at 65% of the period
     - placement
     - −1.3
     - not recorded
     - not recorded
     - 
     - 
     - not recorded
     - electrode_placement.rst
   * - electrode
     - no setup repair after placement
     - placement
     - −1.1
     - not recorded
     - not recorded
     -
     -
     - not recorded
     - electrode_placement.rst
   * - electrode
     - ports at 25%, repair after placement
     - placement
     - +0.235
     - 0
     - not recorded
     -
     -
     - 500,000
     - electrode_placement.rst
   * - electrode
     - no SRAM clock offsets
     - GDS
     - +0.427 (flow)
     - 0
     - −0.535 (flow, slow)
     - 18
     - 0
     - not recorded
     - electrode_routing.rst
   * - electrode
     - SRAM clocks 1.0 ns early, lockup latch, Metal2 at 0.5
     - sign-off
     - +0.539
     - 0
     - +0.113
     - 7
     - 0
     - 509,180
     - electrode_routing.rst
   * - bpm_chip
     - reset synchronizer held at the west end
     - placement
     - −0.36
     - not recorded
     - not recorded
     -
     -
     - not recorded
     - bpm_chip_placement.rst
   * - bpm_chip
     - reset synchronizer free
     - placement
     - +0.23
     - 0
     - +0.15
     -
     -
     - not recorded
     - bpm_chip_placement.rst
   * - bpm_chip
     - clock tree on placed partition views
     - clock tree
     - −8.125
     - not recorded
     - −11.653
     -
     -
     - not recorded
     - bpm_chip_routing.rst
   * - bpm_chip
     - routed partition views, forwarded clock balanced
     - sign-off
     - +0.120
     - 0
     - +0.077
     - 9
     - 0
     - see bpm_chip_routing.rst
     - bpm_chip_routing.rst
   * - bpm_chip
     - on the partition's own edge-detail views
     - sign-off
     - +0.127
     - 0
     - +0.057
     - not recorded
     - 0
     - 240,000
     - bpm_chip_routing.rst
   * - electrode
     - frozen RTL, outline of 384 rows, 10% capacitance margin, banks 1 and 2 one row apart
     - sign-off, SIGNOFF PASS
     - +0.064
     - 0
     - +0.106
     - not recorded
     - 0
     - 518,902
     - electrode_signoff.txt
   * - bpm_chip
     - early SRAM and divider branches, chain 4 reordered, 29.76 um channels
     - sign-off (timing)
     - +0.376
     - 0
     - +0.094
     - not recorded
     - 0
     - not recorded
     - bpm_chip_clock.rst
   * - bpm_chip
     - 20 um TopMetal2 straps, ten supply pads a net
     - sign-off (ir)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - bpm_chip_power.rst
   * - bpm_chip
     - partition reset release registers, partition diodes on every edge net
     - sign-off (timing, antenna)
     - +0.285
     - 0
     - +0.099
     - not recorded
     - 0
     - 244,794
     - bpm_chip_signoff.txt
   * - bpm_chip
     - seal ring and chip fill, whole run
     - sign-off, fails drc (TM1.b, TV2.a, TV2.b)
     - +0.499
     - 0
     - +0.101
     - not recorded
     - 47
     - 243,660
     - bpm_chip_signoff.txt
   * - bpm_chip
     - supply feed vias spaced, fill kept out of bond pads and SRAMs, whole run
     - sign-off, SIGNOFF PASS
     - +0.499
     - 0
     - +0.100
     - not recorded
     - 0
     - 243,658
     - bpm_chip_signoff.txt
   * - electrode
     - via resistance as sign-off extracts, SRAM clocks from the port, only timing
     - sign-off, timing
     - +0.148
     - 0
     - +0.127
     - not recorded
     - 0
     - 522,299
     - timing_closure.rst
   * - bpm_chip
     - on that partition, func timed with scan_en free, only timing
     - sign-off, timing
     - −0.210
     - −0.210
     - +0.106
     - not recorded
     - 0
     - not recorded
     - timing_closure.rst
   * - bpm_chip
     - drivers within four stages of every partition input at size 4
     - sign-off, timing
     - +0.561
     - 0
     - +0.110
     - not recorded
     - 0
     - 246,985 (hold buffers 3.77%)
     - timing_closure.rst
   * - bpm_chip
     - the scan enable's last driver into each partition at size 4
     - sign-off, timing
     - +0.375
     - 0
     - +0.112
     - not recorded
     - 0
     - 241,860
     - timing_closure.rst
   * - electrode
     - release 98fda5d, make signoff from a clean checkout
     - sign-off, SIGNOFF PASS
     - +0.148
     - 0
     - +0.127
     - not recorded
     - 0
     - 522,299
     - release_signoff.txt
   * - bpm_chip
     - release 98fda5d, make signoff from a clean checkout
     - sign-off, SIGNOFF PASS
     - +0.375
     - 0
     - +0.112
     - not recorded
     - 0
     - 241,860
     - release_signoff.txt
   * - electrode
     - clock gates on the release 1.0 outline
     - GDS, flow
     - +0.496 (flow)
     - 0
     - +0.236 (flow, slow)
     - not recorded
     - 0
     - 508,101 (63.6% of the rows)
     - clock_gating.rst
   * - electrode
     - outline 900.00 x 1,436.40 um, no skew bound
     - GDS, flow
     - +0.488 (flow)
     - 0
     - +0.107 (flow)
     - not recorded
     - 0
     - 513,586 (hold buffers 2.24%)
     - clock_gating.rst
   * - electrode
     - tree skew bounded at 0.1 ns, gate groups in one run of the chain
     - GDS, flow
     - +0.529 (flow)
     - 0
     - +0.099 (flow)
     - not recorded
     - 0
     - 507,252 (hold buffers 1.49%)
     - clock_gating.rst
   * - electrode
     - release 49bb8e8, make signoff SIGNOFF_ARGS=--release from a clean checkout
     - sign-off, FAIL on mutants only
     - +0.461
     - 0
     - +0.113
     - not recorded
     - 0
     - 507,252
     - release11_signoff.txt
   * - bpm_chip
     - release 49bb8e8, make signoff SIGNOFF_ARGS=--release from a clean checkout
     - sign-off, FAIL on levels only
     - +0.036
     - 0
     - +0.092
     - not recorded
     - 0
     - 229,496
     - release11_signoff.txt
   * - bpm_chip
     - release 1.1 rebuilt from commit 260ccb5, only slack and clocks
     - sign-off, slack and clocks
     - +0.036
     - 0
     - +0.106
     - not recorded
     - not recorded
     - 229,496 (hold buffers 1.15%)
     - top_margin.rst
   * - bpm_chip
     - gated registers moved to their group, gates fed from the estimate's best tap
     - sign-off, slack and clocks
     - +0.524
     - 0
     - +0.084
     - not recorded
     - not recorded
     - 229,768 (hold buffers 1.31%)
     - top_margin.rst
   * - bpm_chip
     - gates fed from the best of the tried taps
     - sign-off, slack and clocks
     - −0.068
     - −0.068
     - +0.084
     - not recorded
     - not recorded
     - 228,930 (hold buffers 1.11%)
     - top_margin.rst
   * - bpm_chip
     - every setup repair keeps 0.3 ns in hand
     - sign-off, slack and clocks
     - +0.201
     - 0
     - +0.094
     - not recorded
     - 0
     - 229,088 (hold buffers 1.47%)
     - top_margin.rst
   * - electrode
     - release 1.2, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of d072e01
     - sign-off, whole run
     - +0.461
     - 0
     - +0.113
     - not recorded
     - 0
     - 507,252 (hold buffers 1.49%)
     - release12_signoff.txt
   * - bpm_chip
     - release 1.2, the same run, with the STATUS mirror and the combiner's product gate
     - sign-off, whole run
     - +0.276
     - 0
     - +0.053
     - not recorded
     - 0
     - 234,297 (hold buffers 1.72%)
     - release12_signoff.txt
   * - electrode
     - release 1.3 RTL (gate test pin test_mode AND scan_en) on release 1.2's flow, with the capture constraints
     - sign-off, timing and crossings
     - −0.087
     - −0.087
     - +0.120
     - not recorded
     - 0
     - not recorded
     - capture_closure.rst
   * - bpm_chip
     - the same
     - sign-off, timing and crossings
     - +0.301
     - 0
     - +0.108
     - not recorded
     - 0
     - not recorded
     - capture_closure.rst
   * - bpm_chip
     - repair in all three modes, the new scenes without wires
     - sign-off, timing; own hold-buffer check
     - +0.309
     - 0
     - +0.109
     - not recorded
     - 0
     - 243,004 (hold buffers 3.92%)
     - capture_closure.rst
   * - electrode
     - release 1.3, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 69d9ffa
     - sign-off, whole run
     - +0.406
     - 0
     - +0.114
     - not recorded
     - 0
     - 509,620 (hold buffers 1.51%)
     - release13_signoff.txt
   * - bpm_chip
     - release 1.3, the same run, with repair in three modes and the pad nets on Metal2 and Metal3
     - sign-off, whole run
     - +0.437
     - 0
     - +0.090
     - not recorded
     - 0
     - 231,214 (hold buffers 1.56%)
     - release13_signoff.txt
   * - electrode
     - own IR analysis on the release 1.3 database, with the kit's resistances and TopMetal1 feed (VDD 0.40%, VSS 0.41%)
     - own IR analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - electrode_ir.rst
   * - electrode
     - spare groups, first layout (routed setup margin 0.5 ns)
     - final, sign-off slack
     - +0.345
     - 0.000
     - +0.116
     - 
     - 
     - 
     - spare_cells.rst
   * - bpm_chip
     - spare groups, first layout, flip-flops in the channel groups
     - final, sign-off slack
     - +0.354
     - 0.000
     - +0.069
     - 
     - 
     - 
     - spare_cells.rst
   * - bpm_chip
     - second layout (partition routed setup margin 0.7 ns), flip-flops in the channel groups
     - final, flow report
     - −0.014
     - 
     - +0.090
     - 
     - 
     - 
     - spare_cells.rst
   * - electrode
     - spare groups, routed setup margin 0.7 ns (commit a6c628f)
     - final, sign-off slack
     - +0.489
     - 0.000
     - +0.110
     - 
     - 
     - 513,586 without spares, 11,997 spares (hold buffers 1.55%)
     - spare_cells.rst
   * - bpm_chip
     - spare groups without flip-flops in the channels (commit a6c628f)
     - final, sign-off slack
     - +0.541
     - 0.000
     - +0.043
     - 
     - 
     - 234,738 without spares, 8,203 spares (hold buffers 1.83%)
     - spare_cells.rst
   * - bpm_chip
     - routed repair with 0.08 ns more hold margin at the partitions' clock pins (not committed)
     - final, flow report
     - +0.503
     - 0.000
     - +0.094
     - 
     - 
     - 
     - spare_cells.rst
   * - bpm_chip
     - repair after the tree with 0.05 ns more hold margin at the partitions' clock pins (commit c5ec37b)
     - final, sign-off slack
     - +0.508
     - 0.000
     - +0.072
     - 
     - 
     - 234,167 without spares, 8,203 spares (hold buffers 1.65%)
     - spare_cells.rst
   * - electrode
     - release 1.4, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of b22db25
     - final, sign-off
     - +0.489
     - 0.000
     - +0.110
     - 
     - 0
     - 525,583 with spares
     - release14_signoff.txt
   * - bpm_chip
     - release 1.4, the same run
     - final, sign-off
     - +0.508
     - 0.000
     - +0.072
     - 
     - 0
     - 242,369 with spares
     - release14_signoff.txt
   * - electrode
     - release 1.5 patch, first table, nothing held (not committed)
     - ECO route
     - 
     - 
     - 
     - 
     - 0
     - 
     - release15_eco.rst
   * - electrode
     - release 1.5 patch, every other net held, spares of groups 25, 27, 28 and 29 (commit 5ba5185), whole sign-off run with ``--record``
     - final, sign-off
     - +0.489
     - 0.000
     - +0.111
     - 
     - 0
     - 525,583 with spares
     - release15_eco.rst
   * - bpm_chip
     - release 1.5 patch, every other net held, spares of group 19 (commit 5ba5185), whole sign-off run with ``--record``
     - final, sign-off
     - +0.508
     - 0.000
     - +0.072
     - 
     - 2 ``M2Fil.c`` markers (sign-off drc)
     - 242,369 with spares
     - release15_eco.rst
   * - electrode
     - release 1.5, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 062c0f9
     - final, sign-off
     - +0.489
     - 0.000
     - +0.111
     - 
     - 0
     - 525,583 with spares
     - release15_signoff.txt
   * - bpm_chip
     - release 1.5, the same run, the route kept 0.42 um from the database fill
     - final, sign-off
     - +0.508
     - 0.000
     - +0.072
     - 
     - 0
     - 242,369 with spares
     - release15_signoff.txt
   * - bpm_chip
     - release 1.5's top layout (062c0f9), whole sign-off run with ``--record`` after the release run
     - final, sign-off
     - +0.508
     - 0.000
     - +0.072
     - 
     - 0
     - 242,369 with spares
     - release_notes.rst, section Release 1.5
   * - electrode
     - release 1.5 with the corrected checks and documents, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 70ff1d9, the same layout
     - final, sign-off
     - +0.489
     - 0.000
     - +0.111
     - 
     - 0
     - 525,583 with spares
     - release15_corrections.txt
   * - bpm_chip
     - the same run; flat, the ADC restart through the read side's clears −3.508 ns at the slow corner (open)
     - final, sign-off
     - +0.508
     - 0.000
     - +0.072
     - 
     - 0
     - 242,369 with spares
     - release15_corrections.txt, restart_timing.rst
   * - bpm_chip
     - release 1.4's top GDS (b22db25, rebuilt), the kit's main and maximal decks and the TM2.bR deck outside the core (``make drc-cut-bad``): 164 Cnt.b, 1 Slt.c.TM1 and 2 TM2.bR markers
     - final, own check
     - 
     - 
     - 
     - 
     - 
     - 
     - ring_corrections.rst
   * - electrode
     - release 1.5 with the ring corrections at the top, ``make signoff SIGNOFF_ARGS=--release`` with the files of commit 79165fb, in a build folder that held the base and final layouts of the builds before it, the partition's layout as released
     - final, sign-off
     - +0.489
     - 0.000
     - +0.111
     - 
     - 0
     - 525,583 with spares
     - ring_corrections_signoff.txt
   * - bpm_chip
     - the same run: the four ADC IOVDD pads 10 um west, the VSS ring sides 2 um in, one strap 30 um; ``make drc-cut`` outside the core: no counted marker
     - final, sign-off
     - +0.508
     - 0.000
     - +0.072
     - 
     - 0
     - 242,369 with spares
     - ring_corrections_signoff.txt, ring_corrections.rst
   * - bpm_chip
     - ``make drc-cut`` on the corrected top with each marker at every instance of its report cell in the GDS the deck read: no counted marker; Pad.d1R 95, Pad.kR 13,392 printed, not counted
     - final, own check
     - 
     - 
     - 
     - 
     - 
     - 
     - drc_cut_instances.rst, drc_cut_instances.txt
   * - bpm_chip
     - the same check on release 1.4's top GDS (``make drc-cut-bad``): 164 Cnt.b, 1 Slt.c.TM1 and 2 TM2.bR markers, as before
     - final, own check
     - 
     - 
     - 
     - 
     - 
     - 
     - drc_cut_instances.rst, drc_cut_instances.txt
   * - bpm_chip
     - the corrected top's GDS with a Passiv and a SalBlock cell each placed on a cut line and outside every exclusion (``make drc-cut-instances-bad``): fails on Pas.a and Sal.a outside, which the check before this mend passed
     - final, own check
     - 
     - 
     - 
     - 
     - 
     - 
     - drc_cut_instances.rst, drc_cut_instances.txt
