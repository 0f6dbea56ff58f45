Pad ring and core ring corrections
==================================

Sign-off's drc check takes the kit's I/O cells as black boxes and, on a die of this size, leaves the kit's maximal deck out. This record gives the runs that found three faults outside the top's core in release 1.4's layout, and so in release 1.5's, the corrections that the build makes on the top's database after release 1.5's patch, and the runs that judge them (implementation plan and integration notes, sections Pad ring and core ring corrections).

Faults of release 1.4's top
---------------------------

``scripts/drc_cut.py`` cuts the top's GDS outside its core shrunk by 20 um and runs the kit's main deck (``ihp-sg13g2.drc``) and maximal deck (``rule_decks/sg13g2_maximal.drc``), unchanged, and the project's deck for TM2.bR (``scripts/tm2_wide_space.drc``), side by side. On release 1.4's top GDS, rebuilt from b22db25 and equal to its checksum record, the three decks gave these markers outside the cut lines, the kit's bond pad against its own I/O cell and the kit's SRAMs (``make drc-cut-bad``):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - Cnt.b, Cont space 0.18 um (main deck)
     - 164
     - along the abutments at x = 550.003, 1,480.003, 2,410.003 and 3,339.003 um, y = 228 to 241 um: each ADC group's IOVDD pad against its ``adcK_d5`` input pad
   * - TM2.bR, 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (project's deck)
     - 2
     - (2,359.920, 354.280) and (2,359.920, 2,155.640): the gaps of 3 um between the core ring's two TopMetal2 sides along the south and the north, 4,011.52 um long
   * - Slt.c.TM1, TopMetal1 wider than 30 um without a slit (maximal deck)
     - 1
     - (3,508.630, 2,172.070): the VSS strap of ``vss_north``, 3,492.26 to 3,525.00 um (32.74 um wide), 2,134.14 to 2,210.00 um

The kit's own TM2.bR rule compares TopMetal2 with its part wider than 5 um by a separation check. In KLayout 0.30.8 that check reports no pair of which one shape holds the other, so on the whole top's TopMetal2 it reports nothing, and on a test of two 20 um lines 3 um apart nothing either, where a space check of the same figures reports the gap. The project's deck measures the space of TopMetal2 to itself with the rule's projection and keeps the gaps that touch a part wider than 5 um. It finds the two ring gaps on release 1.4's top, exactly those named above, and nothing on the corrected top.

Pairs of the kit's pads
~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/gen_pad_pairs.py`` abuts each of the kit's four supply pads with every supply pad, the input pad, the 16 mA output pad and two I/O fillers, in both orders, and the input and output pads with each other (52 pairs). The kit's main deck on that layout, with each marker assigned to the nearest abutment, gave:

.. list-table::
   :header-rows: 1

   * - west pad, east pad
     - markers
   * - ``sg13g2_IOPadIOVdd``, then ``IOPadIn``, ``IOPadIOVss``, ``IOPadVss``, ``IOPadVdd`` or ``IOPadIOVdd``
     - Cnt.b at the joint (41 to 111 markers a pair)
   * - ``sg13g2_IOPadVdd``, then ``IOPadVdd``
     - Cnt.b (83)
   * - any two of ``IOPadIOVdd`` and ``IOPadVdd``
     - TV2.b (22 to 46)
   * - every other pair, an IOVDD pad followed by ``IOPadOut16mA`` or a filler among them
     - none

The maximal deck gave no marker on the pairs. The ring of releases 1.4 and 1.5 abuts an IOVDD pad's east side with another pad only in the four ADC groups (input pads) and in the result group (an output pad). Every core supply pad stands 10 um off its neighbours.

Corrections
-----------

``flow/bpm_chip/ring_correction.tcl`` runs in the top's final stage on the database after release 1.5's patch. Its log in the build:

.. code-block:: text

   ring_correction: 4 IOVDD pads moved 10 um west with their bond pads, 7 fillers removed, 10 placed
   ring_correction: 2 VSS ring sides moved 2 um towards the core, 185 TopVia2 arrays moved, 12 TopMetal1 straps lengthened 2 um
   ring_correction: 1 straps cut back to 30 um, 1 TopVia2 arrays removed from them

It lists 18 areas with the masks that may differ in each: the four pads, their bond pads and the fillers beside them (every mask, the bond pads with 13 um around them for the fill that the moved bond pad keeps out), the two ring sides and the cut strap (TopMetal1, TopVia2, TopMetal2). The fill copied from the base lost the shapes that the moved bond pads keep out: 115 bars and 240 squares on Metal1, 144 and 22 on Metal4, 115 and 240 on Metal5 and 72 GatPoly bars.

The GDS comparison with release 1.4's top (``make gds-compare LEVEL=bpm_chip``) names Via1, Metal2, Via2 and Metal3 outside the corrected areas, release 1.5's masks, and every mask from Activ to TopMetal2 with Passiv inside them. ``make gds-compare-areas-bad`` adds a 10 um TopMetal2 square near the die's centre and fails on it alone. Sign-off's frozen check, run alone on the corrected top, passed 16 of 16 items with the exceptions of ``signoff/bpm_chip.toml``, and counted 4 cells moved (the bond pads) and 8 nets rerouted (release 1.5's 7 and VSS).

The check prints without counting, on release 1.4's top as on the corrected one, the markers of the kit's recommended pad rules where the platform's bond pad meets the kit's I/O cell: Pad.fR of the main deck (1,242, which sign-off's drc check also notes without counting), Pad.d1R (37 on release 1.4's top, 44 on the corrected one) and Pad.kR (2,904 and 2,808) of the maximal deck, and an off-grid Metal1 pin inside the partition's lowest SRAM (4). The check then placed each marker at the one instance of its cell that a deck's report lists; placed at every instance, as it has since, these are Pad.d1R 95 and Pad.kR 13,392 on both tops and 40 off-grid pins, and the verdicts stand (``runs/drc_cut_instances.rst``). The maximal deck runs on one thread, so it runs on 22 tiles of up to 700 um with 50 um around each, side by side; a marker counts in the tile that holds its centre.

The corrected top
-----------------

.. image:: ring_corrections_adc0.png
   :width: 600

ADC group 0 of the corrected top, x = 300 to 900 um, y = 40 to 420 um, fill left out (``scripts/layout_picture.py --window``): the group's IOVDD pad and its bond pad 10 um west of the first input pad, with the 10 um I/O filler between them, the core ring above the pad row and the partition's lowest SRAM at the top.

``make signoff SIGNOFF_ARGS=--release`` ran with the files of commit 79165fb in a build folder that held the base, release 1.5's partition and the corrected top from the builds before it (``runs/ring_corrections_signoff.txt``). The base equalled release 1.4's checksum record, and the partition's four final files equal release 1.5's checksums (``runs/release15_checksums.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, ``electrode``
     - SIGNOFF FAIL, 31 checks passed, only ``mutants`` failed (25 of 30), as in the release run
   * - sign-off, ``bpm_chip``
     - SIGNOFF FAIL, 32 checks passed, drc (3 items, 3,239 s), lvs (27 items), frozen (16 items, 4 cells moved, 8 nets rerouted) and routing among them, and only ``levels`` failed, since the partition's run fails
   * - timing and power at the top
     - the release run's figures: setup +0.508 ns, hold +0.072 ns (fast), static IR drop 1.05% on VDD, 198.65 mW
   * - own checks (``make -k checks LEVEL=bpm_chip``)
     - every one passes, with the release run's figures (flat timing, clock tree, skew schedule, hold buffers, channels, utilization, spares, IR over the levels 1.28% VDD and 0.90% VSS), and the ADC restart's path through the read side's clears misses by 3.508 ns at the slow corner as listed in ``signoff/pending``
   * - ``make drc-cut LEVEL=bpm_chip``
     - PASS: no counted marker of the three decks outside the core. Main deck 5,517 markers in 1,167 s, all on the cut lines, of the kit's bond pad against its I/O cell or inside the SRAM; TM2.bR deck none; maximal deck 2,852 markers in the tiles that hold them, slowest tile 580 s, all of the kit's bond pad against its I/O cell
   * - GDS comparison, held wires, ECO report
     - every one passes: the GDS comparison with release 1.4 names Via1, Metal2, Via2 and Metal3 outside the corrected areas, the held-wire check of the build held 14,128 nets and rerouted release 1.5's 7, slack against release 1.4's run changes by at most 0.0002 ns over 66 items at the top (0.0054 ns over 63 in the partition), the change's report is written with the corrections' areas, and the bad inputs (table, moved and raised wires, Activ fill shape, TopMetal2 square outside the areas, lowered slack item) are each rejected
   * - strict antenna deck
     - no finding on the corrected top, as on release 1.4's (``antenna-strict``, 4,294 and 4,844 s), and the copy with one finding added fails (``antenna-strict-bad``)
