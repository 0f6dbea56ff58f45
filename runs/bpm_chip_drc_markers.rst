Supply feeds and fill against the top's DRC markers
===================================================

The top's drc run on the filled, sealed GDS reported TV2.a, TV2.b and TM1.b at the supply feeds, Pad.fR on every metal at the bond pads, and M2.a and M2.b inside the partitions. The router's own report flagged the same feeds as Cut Short and Cut Spacing on VSS TopVia2, a Metal Spacing on TopMetal1 and six Shorts at the VDD pads of the north and south rows.

Supply feeds
------------

``flow/bpm_chip/pdn_feeds.tcl`` put a TopVia2 column every 4 um along each VSS pad strap and one at each partition supply pin, without looking at the grid's own columns. Where a 2.2 um grid strap of VSS crosses the ring inside a pad strap, two columns of 0.9 um cuts landed 0.64 um apart or overlapping (x 999.01, 1300.51, 3181.81 and 4249.65). A new column is now placed only where it keeps the TopVia2 spacing (1.06 um, from the technology LEF) to every column already there, and the grid's column joins the strap at that spot.

The VDD straps on TopMetal2 were 30 um wide from 5 um into the pad, but the pad's TopMetal2 rail spans only 7.5 to 72.5 um and its obstruction covers the rest of the face, so the router saw a short between the strap and the pad. The straps are now cut to the rail's width. The TopMetal1 notch at x 3494.46 was a VSS pad strap starting 0.54 um beside a VSS grid strap. A strap of the same net that ends closer than 2 um to a piece is now taken into it.

Fill and the remaining markers
------------------------------

The Pad.fR, M2.a and M2.b markers do not come from the fill. Pad.fR checks only drawn metal (datatype 0), and the kit's pad cells leave a 3 um stub from the bond pad and then a 4 um gap before their rails, so every pad gives one marker on each metal. The earlier drc run on the GDS before the chip fill and seal ring already had 555 Pad.fR_M2 and 117 Pad.fR_TM2 markers. The kit's pad deck on a 260 x 160 um clip of three south pads gives the same markers with and without the fill shapes. Closing the gap would join the bond pad to the pad cell's IOVSS rail, so these recommended-rule markers stay with the kit's cells.

M2.a and M2.b sit at vias inside the partitions. They appear on the GDS that sign-off prepares for the top (``drc/checked.gds``), in which the partitions' via cells are left out, so a wire that met its via's Metal2 pad now shows a notch or a 5 nm step. The same deck on clips of the flow's GDS at (649.1, 999.9) and (3785.38, 1585.74) gives no marker, and the partition's own drc passes.

``flow/bpm_chip/fill.py`` now keeps metal fill out of the bond pads with 7 um around them, out of the pad cells on every metal but Metal2, and out of the SRAMs on Metal1 to Metal4. With Metal2 kept out of the pad cells too, the die's Metal2 fell to 31.84% (one window at 24.70%), since the pad cells hold 1.07 mm² of its fill. Fill shapes are placed whole, 0.42 um from every drawn, pin and filler shape of their layer, as before.

Results
-------

.. list-table:: router and deck markers
   :header-rows: 1

   * - check
     - before
     - after
   * - router (5_route_drc.rpt)
     - 47 (40 TopVia2, 1 TopMetal1, 6 shorts)
     - 0
   * - TV2.a, TV2.b on clips at the four crossings
     - 10 each
     - 0
   * - TM1.b on a clip at x 3494.46
     - 1
     - 0
   * - Pad.fR on a clip of three south pads
     - 30 M2, 3 on M3 to TM1, 6 TM2, with the fill shapes and without
     - the same 30, 3 and 6
   * - M2.a, M2.b on clips of the flow's GDS at three partition vias
     - 0
     - 0

The clips were cut from ``build/bpm_chip/final/bpm_chip.gds`` and run with the kit's ``run_drc.py`` in flat mode on the tables named. Markers that touch a clip's edge, where the clip cuts vias and wires, are left out.

.. list-table:: density by ``scripts/gds_density.py``, over the die and the lowest 800 um window
   :header-rows: 1

   * - layer
     - limits (die, window)
     - before
     - after
   * - Activ
     - 35-55%, 25-65%
     - 37.16%, 27.65%
     - 37.13%, 27.57%
   * - GatPoly
     - 15%, none
     - 16.43%
     - 16.40%
   * - Metal1
     - 35-60%, 25-75%
     - 49.41%, 42.50%
     - 44.41%, 39.11%
   * - Metal2
     - 35-60%, 25-75%
     - 40.11%, 26.12%
     - 39.51%, 25.96%
   * - Metal3
     - 35-60%, 25-75%
     - 47.55%, 29.59%
     - 45.89%, 29.17%
   * - Metal4
     - 35-60%, 25-75%
     - 51.20%, 35.35%
     - 47.43%, 30.82%
   * - Metal5
     - 35-60%, 25-75%
     - 50.43%, 34.81%
     - 48.94%, 34.31%
   * - TopMetal1
     - 25-70%, none
     - 32.17%
     - 32.16%
   * - TopMetal2
     - 25-70%, none
     - 54.07%
     - 54.06%

Every window is within its limits. Metal2 over the partition row stays the tightest figure, 0.96 points above 25%.

Not checked
-----------

The top's whole drc run on this GDS had not finished when this was written. Only the clips above were checked, so other parts of the pad ring and the SRAM edges were not run through the kit's deck. Pad.fR and the M2.a and M2.b markers of sign-off's prepared GDS are expected to remain.
