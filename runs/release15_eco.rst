Metal-only change of release 1.5
================================

Release 1.5 rewires spare cells of release 1.4 on release 1.4's final databases (implementation plan, section Release 1.5). ``make base`` rebuilt release 1.4 from commit b22db25 with its own Makefile at eight threads, and its eight final files equalled the checksum record (``base: the eight final files equal release 1.4's checksum record``). ``make final`` at each level then ran the change's flow variant on those databases. Every figure below comes from the builds of the release commit and from sign-off runs on them, unless a row names another run.

First route and its fix
-----------------------

The first route of the partition's patch, with the first table, left no router violation, but 8 nets that the patch does not touch came out with other Metal2 and Metal3 wires (``net5973``, ``net5975``, ``net6719``, ``net8386``, ``net1301``, ``reg_addr[2]``, ``_00713_``, ``_15187_``), because the detailed router moves sound wires to make way. Every routed net that the table does not touch is now held for the route as a special net, whose shapes the router leaves in place, and gets its own wire back afterwards. With everything held, three outputs of group 27 next to the CTRL logic had no access point left (``No access point for spare_27_inv0/Y``, ``spare_27_inv1/Y``, ``spare_27_mux/X``): held Metal2 wires cover every via site on them. A count of free Via1 sites over each spare output of the groups near the CTRL logic gave the same three with none. The table now takes the inverter and the muxes from groups 28, 29 and 25, whose outputs are all free, and keeps group 27's NAND and NOR gates. No patch net crosses a tap bank.

.. list-table::
   :header-rows: 1

   * - partition route
     - nets rerouted
     - untouched nets changed
     - router violations
   * - first table, nothing held
     - 28
     - 8
     - 0
   * - first table, every other net held
     - stopped, 3 spare outputs without access
     -
     -
   * - table of release 1.5, every other net held
     - 21
     - 0
     - 0

Metal fill in the top's database
--------------------------------

The top's database carries the flow's own metal fill (92,845 shapes on Metal2 and Metal3), which the detailed router does not see. The first whole sign-off run of the top (``--record``, on the layouts of commit 5ba5185) failed its drc check on two markers of ``M2Fil.c`` (Metal2 fill to Metal2 under 0.42 um) at (3136.70, 1933.07) and (3137.87, 1926.82) um, where a new wire of the patch ran 0.26 um past a fill shape. Every fill shape on Metal1 to Metal3 now stands in the route as an obstruction, widened by the difference between the fill rule's 0.42 um and the layer's own spacing, and is removed again after the route. The new route keeps the same nets and layers. A separation check of the rebuilt top GDS with KLayout, Metal1, Metal2 and Metal3 fill against their drawn and pin shapes at 0.42 um, found no violation (a scratch check, not part of the project; sign-off's drc check of the release run judges the GDS).

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - partition
     - top
   * - pins moved by the table
     - 27 (7 spare cells, 4 pins of the design's cells)
     - 8 (2 spare cells, 2 pins of ``_17261_``)
   * - nets rerouted (held-wire check)
     - 21 (14 existing, 7 new), 26,384 other nets as in the base
     - 7 (5 existing, 2 new), 14,128 other nets as in the base
   * - wiring of those nets
     - Metal2 and Metal3, vias Via1 and Via2
     - Metal2 and Metal3, vias Via1 and Via2
   * - router violations, antenna violations after the route
     - 0, 0
     - 0, 0
   * - masks changed (GDS comparison)
     - Via1, Metal2, Via2, Metal3
     - Via1, Metal2, Via2, Metal3 (with the partitions)
   * - fill
     - none of its own
     - Metal2 and Metal3 filled again, Activ, GatPoly, Metal1, Metal4 and Metal5 fill copied from the base
   * - sign-off frozen check
     - 13 of 13 items, cells added, removed, resized and moved 0, nets rerouted 21
     - 15 of 15 items, cells added, removed, resized and moved 0, nets rerouted 7
   * - ECO stage time at eight threads
     - 30 s
     - 239 s, of which 97 s are the comparison of the merged GDS and 101 s the fill

The strict antenna deck of the sign-off notes finds nothing on release 1.4's top GDS nor on the patched top GDS before the fill fix (``runs/antenna_strict.rst``). Its run on the released top GDS is given in that record.

Timing against release 1.4
--------------------------

Sign-off's slack check was run in the base build on release 1.4's layouts and compared item by item with the release run's whole runs on the patched ones (``make slack-compare``, ``scripts/slack_compare.py``). No setup item falls by more than 0.05 ns, so no item needs a cause here, and no hold item is under +0.05 ns.

.. list-table::
   :header-rows: 1

   * -
     - release 1.4 layout
     - release 1.5 layout
   * - partition setup, slow corner
     - +0.4889 ns
     - +0.4889 ns
   * - partition hold, fast corner
     - +0.1098 ns
     - +0.1110 ns
   * - top setup, slow corner
     - +0.5081 ns
     - +0.5081 ns
   * - top hold, fast corner
     - +0.0716 ns
     - +0.0716 ns
   * - largest change of any slack item
     - 
     - partition 0.0054 ns (recovery in capture, slow corner), top under 0.0001 ns

Flat timing over both levels (``make checks``) reads +0.471 ns setup and +0.097 ns hold in func, as in release 1.4. The new wires add coupling to their neighbours: 714 of the partition's nets change their extracted capacitance, by at most 2.3 fF outside the rerouted ones, and the partition's timing views move by a few picoseconds.

Spares left
-----------

The spare check reads the patch tables and passes on both patched layouts. Every standard cell still lies within 141.8 um (partition, limit 150 um) and 237.2 um (top, limit 250 um) of a group with a free cell. By cell kind, the multiplexer reaches less far once the used ones are left out: 164.3 um in the partition (12 cells beyond 150 um) and 296.5 um at the top (121 cells beyond 250 um). A further change that needs a multiplexer far from a free one must build it from gates. This is reported by the check and not judged.

Not checked
-----------

The kit's DRC of the refilled top GDS is sign-off's drc check of the release run. The fill's own spacing rules on the refilled Metal2 and Metal3 were checked once by a scratch script that is not part of the project (0 violations, against 179 and 188 on a copy whose base fill was kept over the new wires).
