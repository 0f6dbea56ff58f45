Seal ring and chip fill
=======================

The top's GDS had no seal ring and missed the kit's density rules on every layer but the two top metals. Both are now added in the final stage of ``make final LEVEL=bpm_chip``, to the GDS alone, so the database, DEF and netlist are unchanged.

Seal ring
---------

The kit's ``sealring.py`` is run at build time into ``build/bpm_chip/seal/`` and handed to the flow's GDS merge as ``SEAL_GDS``. The generator draws its width along y, so it gets the die's height (2,510 um) as width and the die's width (5,280 um) as height. Its EdgeSeal boundary then covers the die exactly, and its metal lies 32.2 to 36.4 um inside the die edge, clear of the bond pads, which start 70 um in.

Why the density was low
-----------------------

The four partitions cover 39% of the die and carry no fill. On its own, the partition's GDS holds Metal2 at 20.2%, Metal3 at 24.1%, Metal4 at 22.2% and Metal5 at 14.5%, so every 800 um window over the partition row is below the 25% that MFil.h asks. The flow's metal fill (``density_fill`` from the platform's ``fill.json``) treats each instance as blocked, so it fills only the top's own free area between the cells, pads and macros, and it placed no Metal1 fill at all::

    [INFO FIN-0003] Filling layer Metal1.
    [INFO FIN-0004] Total fills: 0.
    [INFO FIN-0003] Filling layer Metal2.
    [INFO FIN-0004] Total fills: 46533.

Activ and GatPoly have no fill in the flow. The east end of the die (x from 4,340 to 4,960 um, beyond the core) holds almost no Activ, and the windows there read 10 to 20%.

Fill
----

``flow/bpm_chip/fill.py`` reads the merged GDS and adds filler shapes (datatype 22) to the top cell, inside the seal ring. It works in tiles of about 120 um on four worker processes and takes about 5 minutes. Metal fill has a second pass of 1.2 um squares at 0.6 um for the room that the bars leave between thin wires, which Metal2 over the partitions needs: with the bars alone, 21 of the 78 Metal2 windows stayed between 21.6 and 25%.

The free area is taken as it is and the pattern's pitch keeps the gap between fill shapes. A first version grew the free area by half the gap and fitted boxes of shape plus half gap into it, but growing the free area closes every keep-out narrower than the gap: a 0.2 um wire kept out by 0.42 um on each side is 1.04 um wide, under the 1.2 um gap, and got fill over it. The kit's deck run on clips of that GDS showed it as M2Fil.c to M5Fil.c markers (fill 0.015 um from a wire), and the same clips of the present fill show none of the Fil rules.

.. list-table:: fill patterns
   :header-rows: 1

   * - layer
     - shape
     - gap
     - kept away from
     - where
   * - Metal1 to Metal5
     - 5 x 2 um bars (2 x 5 um on Metal2 and Metal4), then 1.2 um squares
     - 1.2 um, squares 0.6 um
     - 0.42 um from the layer's drawn, pin and filler shapes, 1 um from TRANS and NoMetFiller
     - everywhere, partitions, macros and pads included
   * - Activ
     - 5 x 5 um
     - 0.6 um
     - 0.42 um from Activ, 1.1 um from GatPoly and Cont, 1 um from NWell, nBuLay and TRANS, 1.5 um from PWell:block
     - outside every cell, every other column of tiles
   * - GatPoly
     - 5 x 5 um
     - 0.8 um
     - 1.1 um from Activ and its fill, GatPoly, Cont, pSD, nSD:block, SalBlock, NWell, nBuLay and TRANS
     - outside every cell, where Activ fill left room

Activ and GatPoly fill stay outside the outline of every cell, pad, SRAM and partition, which leaves 2.76 mm² of the 12.66 mm² inside the seal ring. Each needs about half of that to reach its global minimum, so Activ takes every other column of tiles and GatPoly the rest. The patterns are denser than the kit's own filler script (Activ 3.4 um squares at 1.6 um, GatPoly 5 x 1.4 um bars), which would not reach either minimum in that area, but keep to the kit's filler rules (widths up to 5 um, AFil.b 0.42 um, GFil.c 0.8 um).

Results
-------

``scripts/gds_density.py`` measures each layer over the die and in the deck's 800 um windows (step 400 um, plus a row and a column flush with the far edges) in about 4 minutes, against the kit density deck's half hour and more. The before column is the merged GDS with the seal ring and the flow's metal fill.

.. list-table:: density over the die and the lowest 800 um window
   :header-rows: 1

   * - layer
     - limits (die, window)
     - before
     - after
   * - Activ
     - 35-55%, 25-65%
     - 29.49%, 10.15% (16 of 78 windows low)
     - 37.16%, 27.65%
   * - GatPoly
     - 15%, none
     - 10.03%
     - 16.43%
   * - Metal1
     - 35-60%, 25-75%
     - 31.41%, 11.48% (16 low)
     - 49.41%, 42.50%
   * - Metal2
     - 35-60%, 25-75%
     - 18.56%, 5.62% (77 low)
     - 40.11%, 26.12%
   * - Metal3
     - 35-60%, 25-75%
     - 33.02%, 15.10% (25 low)
     - 47.55%, 29.59%
   * - Metal4
     - 35-60%, 25-75%
     - 32.41%, 14.58% (28 low)
     - 51.20%, 35.35%
   * - Metal5
     - 35-60%, 25-75%
     - 29.59%, 14.06% (34 low)
     - 50.43%, 34.81%
   * - TopMetal1
     - 25-70%, none
     - 32.17%
     - 32.17%
   * - TopMetal2
     - 25-70%, none
     - 54.07%
     - 54.07%

The highest windows after fill are Metal3 at 65.63% and Activ at 48.27%, against 75% and 65%. Metal2 over the partition row is the tightest figure, 1.1 points above its limit.

Not checked
-----------

Sign-off's ``drc`` and ``lvs`` were not run to their end on this GDS. A run on the version without the small squares spent 15 minutes preparing the layout before the decks started, and was stopped when the squares were added. The fill rules (AFil, GFil and MFil spacings and widths) were checked only with the kit's deck on two clips of 300 x 220 and 300 x 300 um (a partition edge with the core band, and the core's east end with the empty area beyond it), where the fill adds no marker. LVS with the seal ring, whose Activ, pSD and Cont tie it to the substrate, is unchecked. The partition's own ``drc``, ``lvs`` and ``power`` pass in ``build/signoff-electrode``, so the top treats its inside as checked.
