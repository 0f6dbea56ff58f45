drc-cut: markers at every instance of their cell
================================================

``make drc-cut LEVEL=bpm_chip`` (``scripts/drc_cut.py``) stands in for sign-off's drc check on the part of the top outside the core (integration notes, section Pad ring and core ring corrections). This record gives a fault in the way the check read the decks' reports, its mend, and the runs after it. They ran on the GDS files of the ring corrections' runs (``runs/ring_corrections.rst``); the layout did not change, and no layout, ECO or sign-off run was made.

The fault
---------

The decks run in deep mode. A deck reports a marker once, in the cell in which it arises, and the marker stands for every instance of that cell; the report lists one sample instance of each cell. Up to commit 8b072bf the check placed each marker at that sample instance alone. In the run on the corrected top, each of the 1,404 report cells below the top cell over the main deck, the TM2.bR deck and the 22 maximal tiles lists exactly one reference. Where the sample fell on a cut line, in a tile's margin, or on a pad or an SRAM, the check judged no other instance of the cell, so a marker outside every exclusion could pass, and the counts it printed were those of one instance per cell: Pad.d1R 37 on release 1.4's top and 44 on the corrected one, Pad.kR 2,904 and 2,808. The seven more Pad.d1R markers at ADC group 3's signal pads on the corrected top came from which bond pad instance the report of the maximal deck's tile 5 named, not from a change in the layout.

The mend
--------

The check now reads the GDS that each deck read (``cut.gds``, or the tile with its margin), finds every instance of each report cell through the hierarchy, and places each marker at every one of them; each placement is judged on its own with the exclusions unchanged. A report cell that the GDS lacks or holds no instance of, or whose sample instance is not among those found, fails the check. Markers of a cell variant, which a deck makes where a rule's result depends on an instance's orientation, magnification or place on the grid, are placed at every instance of the cell as well, which can count a marker where the deck found none and never leaves one out.

These failures were seen once each, by hand, on the corrected top's run folder (not part of ``checks-bad``):

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - tile 1's report read with tile 0's GDS
     - ``drc-cut: FAIL ... tile0.gds has no cell drc_cut_tile1``
   * - tile 3's report read with tile 4's GDS, its top cell renamed to tile 3's
     - ``drc-cut: FAIL ... has no cell VIA_Via4_YX$4, which its report names``
   * - tile 5's report read with tile 5's GDS, its 12 bond pads moved 1 um east
     - ``drc-cut: FAIL ... the sample instance r0 *1 3995,70 of report cell bondpad_70x70$12 is not an instance of bondpad_70x70$12 in ...``

The bad input
-------------

``tests/cases/gen_drc_cut_instances_bad.py`` copies the corrected top's final GDS and adds two cells, each placed twice in the top cell, and ``make drc-cut-instances-bad LEVEL=bpm_chip`` (``checks-bad`` at the top) runs the check on that copy:

- ``drc_cut_bad_passiv``, a Passiv square of 1 um (the main deck's Pas.a asks for 2.1 um), at (1,000, 399) um, 2.78 um south of the south cut line, and at (500, 340) um, in the strip between the pad row and the core ring;
- ``drc_cut_bad_salblock``, a SalBlock square of 0.3 um (the maximal deck's Sal.a asks for 0.42 um; the main deck has no SalBlock rule), at (690, 399) um, on the same cut line and in the 50 um margin of the first south tile (x = 0 to 660 um), and at (300, 340) um, inside that tile.

The first placement of the SalBlock cell was at (690, 399) and (560, 340) um. The whole check of 8b072bf on that copy, run as ``python3 scripts/drc_cut.py`` with four threads for the main deck and eight runs at once, failed on ``maximal rule/Sal.a: 2 at 1 places: (560.150, 340.150)``, because the report of the first tile named that instance, and passed the Passiv cell, whose report named the instance on the cut line. Seven placements of the SalBlock cell were then cut and run through the maximal deck on the first tile alone. The report named the instance in the margin for (690, 399) with (300, 340), (700, 400) with (200, 330) and (680, 398) with (640, 345) um, and the one inside the tile for (690, 399) with (560, 340) in either order of insertion, (670, 399) with (600, 340) and (690, 399) with (650, 340) um. The copy takes (690, 399) and (300, 340) um.

Runs
----

The runs ran one at a time, those through ``make`` with the files of the commit that makes this mend, each with the main deck on four threads and eight deck runs at once.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make drc-cut-instances-bad LEVEL=bpm_chip``
     - the check fails, as it must, on ``main rule/Pas.a: 2 at 1 places: (500.500, 340.500)`` and ``maximal rule/Sal.a: 2 at 1 places: (300.150, 340.150)``, 4 markers of 2 rules, and prints Pas.a 2 and Sal.a 2 on the cut line
   * - 8b072bf's ``scripts/drc_cut.py`` on the same copy, run as ``python3`` with four threads for the main deck and eight runs at once
     - PASS: Pas.a 2 and Sal.a 2 on a cut line and nothing counted, since the main deck's report names the Passiv instance at (1,000, 399) and the first tile's report the SalBlock instance at (690, 399); the check before the mend passes the bad input
   * - ``make drc-cut LEVEL=bpm_chip``, the corrected top
     - PASS: no counted marker. Main deck 5,517 markers in its report, 23,446 at every instance of their cells, 986 s; TM2.bR deck none; maximal deck 17,316 markers in the 22 tiles' reports, 13,487 at every instance in the tiles that hold them, slowest tile 554 s
   * - ``make drc-cut-bad LEVEL=bpm_chip``, release 1.4's top
     - fails, as it must, on the same markers as before the mend: Cnt.b 164 at the four IOVDD pads, Slt.c.TM1 1 at (3,508.630, 2,172.070) and TM2.bR 2. Main deck 5,681 markers in its report, 23,610 at every instance, 1,334 s; TM2.bR deck 2; maximal deck 17,305 in the tiles' reports, 13,488 at every instance in the tiles that hold them, slowest tile 714 s
   * - CI's test command in a clean clone of c2faba6 with an empty HOME (``runs/drc_cut_instances_ci.txt``)
     - 30 steps passed, 0 failed; the eight final files of both levels equal ``runs/ring_corrections_checksums.txt``. CI runs no drc-cut target

Counts of the two runs on the top GDS, and in parentheses what the check printed before the mend (``runs/ring_corrections_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - markers
     - release 1.4's top
     - corrected top
   * - Pad.fR, main deck, the kit's bond pad against its I/O cell, not counted
     - 1,242 (1,242)
     - 1,242 (1,242)
   * - Pad.d1R, maximal deck, not counted
     - 95 (37)
     - 95 (44)
   * - Pad.kR, maximal deck, inside the 93 bond pads, not counted
     - 13,392, 144 in each bond pad (2,904)
     - 13,392, 144 in each bond pad (2,808)
   * - off-grid Metal1 pin inside the partition's lowest SRAM, main deck, not counted
     - 40 (4)
     - 40 (4)
   * - counted
     - Cnt.b 164, Slt.c.TM1 1, TM2.bR 2 (the same)
     - none (none)

The summaries: ``runs/drc_cut_instances.txt``.
