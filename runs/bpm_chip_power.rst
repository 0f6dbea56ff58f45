Top-level power grid and supply pads
====================================

The top's static IR drop failed with each partition drawing its own run's 64.2 mW. The voltage map of the sign-off run showed two causes. First, the horizontal TopMetal2 straps were 2.2 um wide, 26 Ω across the core. Second, the supply pads of the north and south rows were not joined to the core ring at all: pdngen joins the pads' supply rails to the ring only along the west and east rows, so the south and north pads fed the core through the I/O rails and around the die's corners. With 20 um straps alone, the pad rails still sagged by up to 29 mV far from the pads::

    fail drop/VDD: 4.2317 % (at most 2), 50.8 mV at u_electrode0 (966.734, 1103.56)
    fail drop/VSS: 2.184 % (at most 2), 26.2 mV at u_electrode1 (1894.55, 1099.62)

The fix has three parts. The TopMetal2 straps are 20 um wide at the same 75.6 um pitch. Each supply pad of the north and south rows gets two 30 um straps from its own rail to its net's side of the ring (``flow/bpm_chip/pdn_feeds.tcl``). The partitions' TopMetal1 pins are extended down over the south ring side and joined to it by TopVia2, after the band below each partition has been kept free of the core grid's TopMetal1 straps, which would otherwise stop short there. Six more pairs of supply pads stand on the south (in the gaps between the ADC groups), west and north edges, ten pads a net in all. The implementation plan derives the widths and the pad count in its power sections.

.. list-table:: sign-off ``ir`` on the top, partitions at 64.2 mW each
   :header-rows: 1

   * - layout
     - VDD
     - VSS
   * - before (2.2 um straps, four pads a net)
     - 6.48%, 77.8 mV
     - 4.03%, 48.4 mV
   * - 20 um straps
     - 4.23%, 50.8 mV
     - 2.18%, 26.2 mV
   * - and pad straps, ten pads a net
     - 2.55%, 30.6 mV
     - 1.28%, 15.4 mV
   * - and partition pins joined to the south ring
     - 1.56%, 18.7 mV
     - 1.13%, 13.5 mV

The same layout passes the sign-off checks ``grid``, ``routing`` (no router violation, open or short) and ``antenna``. The project's own check ``make ir-drop`` adds the partition's 0.19% from its own sign-off run and reads 1.74% a rail, against 3%. Each ``ir`` run took about 3 minutes.

The sign-off ``drc`` was not run on this layout. The density rules need Activ, GatPoly and more metal fill than the layout has: over the whole 13.1 mm² die the GDS before this change held Activ 29.3% (35% needed), GatPoly 9.8% (15%), Metal1 to Metal5 16.9 to 32.0% (35%), TopMetal1 30.1% and TopMetal2 38.1%. The density deck alone ran 11 minutes to reach its first metal window rule (Activ windows 8 minutes), and a single metal window rule (M1Fil.h) takes about 15 minutes, so the deck runs well over half an hour on this die. The die has no seal ring yet. The kit's ``sealring.py``, given the die's height as ``width`` and its width as ``height``, draws a ring whose metal lies 32 to 37 um from the die edge, clear of the bond pads.

The one M2.b and three NW.b1 markers of the earlier run sit where tap banks 1 and 2 of each partition abut mirrored: the kit's two-port SRAM ends its Metal2 30 nm and its corner NWell 5 nm inside its top edge, so every partition holds a 60 nm Metal2 gap and a 10 nm NWell notch along that seam (a flat check of a clip of partition 0's seam shows the same Metal2 gaps). Sign-off treats a partition that passed its own DRC as a black box and keeps only its shapes within 3 um of the top's. At the west end of partitions 1 to 3 the fill cells of the channel rows stand 2.2 um from the SRAM, so the seam's first column is kept and checked there, and at partition 0 nothing of the top is that near. The markers come from the partition's macro placement, not from top wires, straps, fill or the merge.
