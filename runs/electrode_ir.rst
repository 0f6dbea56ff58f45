Partition IR analysis against sign-off
======================================

On the release 1.3 layout the project's IR analysis of the partition (``make ir-drop``) read 1.01% on VDD and 1.04% on VSS, and sign-off's ``ir`` check of the release 1.3 run read 0.21% and 0.15%. Both solve the grid of the same final database at 1.2 V. Sessions on a copy of the release 1.3 ``6_final.odb`` changed one input of the analysis at a time and found three differences.

The main one is the wire resistance. The final database keeps the platform's fitted resistances of Metal1 to Metal5, which the flow writes for its wire estimates: 1.367, 0.507, 0.309, 0.126 and 0.137 Ω a square. They fit narrow signal wires. The technology LEF gives 0.135 Ω on Metal1 and 0.103 Ω on Metal2 to Metal5, so the 0.44 um Metal1 rails came out ten times too resistive. Sign-off uses the kit's figures.

Second, each supply net's pin holds, besides the twelve TopMetal1 straps, short Metal1 shapes at the rail ends on the partition's west and east sides (290 on VDD, 292 on VSS). The solver feeds a net at all of its pins whatever source type is given, so those rail ends were held at the supply (580 Metal1 source nodes on VDD and 584 on VSS in the network that the solver writes). No supply wire of the top reaches a partition on Metal1 in the release 1.3 top database, and the partition is fed only through its TopMetal1 pins. Sign-off feeds a block at its pins on their highest layer.

Third, the analysis read the typical libraries first and the slow ones last, and a cell's power comes from the last library read. The cells therefore drew the slow corner's power, 83.5 mW at the tool's default activity, against 102 mW from the typical libraries. Sign-off draws the testbench workload's 41.74 mW at the typical corner.

The analysis now takes every layer's resistance from the technology LEF and fails if a routing or cut layer has none. It feeds the partition along its TopMetal1 pins only, with a source point every strap width, and the recipe reads the typical libraries last. The top is still fed at its supply pads. To compare like with like, one session ran the changed ``scripts/ir_drop.tcl`` with each instance's power set from sign-off's power table of the release 1.3 run (``power/instances.tsv``, 101,602 instances, 41.74 mW). This session is not a make target.

.. list-table:: partition IR drop on the release 1.3 layout, worst pin of each rail
   :header-rows: 1

   * - analysis
     - resistances
     - sources
     - cell power
     - VDD
     - VSS
   * - own, before
     - database
     - every pin
     - default activity, slow libraries, 83.5 mW
     - 1.01%, 12.1 mV
     - 1.04%, 12.5 mV
   * - own, before
     - database
     - every pin
     - sign-off's table, 41.74 mW
     - 0.87%, 10.5 mV
     - 0.96%, 11.6 mV
   * - own
     - kit
     - every pin
     - sign-off's table
     - 0.13%, 1.50 mV
     - 0.16%, 1.96 mV
   * - own, after
     - kit
     - TopMetal1 pins
     - sign-off's table
     - 0.23%, 2.72 mV
     - 0.18%, 2.21 mV
   * - own, after (``make ir-drop``)
     - kit
     - TopMetal1 pins
     - default activity, typical libraries, 102 mW
     - 0.40%, 4.76 mV
     - 0.41%, 4.92 mV
   * - sign-off, release 1.3 run
     - kit
     - TopMetal1 pins
     - workload, 41.74 mW
     - 0.21%, 2.46 mV
     - 0.15%, 1.83 mV

With the same cell power the changed analysis reads 0.26 mV (VDD) and 0.38 mV (VSS) above sign-off, and both find their worst pins in the partition's north-east corner. The VDD worst is ``sram_clock_buffer_4`` at (860.1, 1432.2) in the own analysis and a fill cell 3.4 um away in sign-off's. On VSS it is ``clkbuf_0_core_clk`` at (895.4, 1436.0) and a fill cell 5.5 um away. Over all 101,607 VDD pins the mean drop is 0.288 mV against 0.268 mV, and on neither rail does a pin differ by more than 0.82 mV. The two therefore agree within 0.05% of the supply (0.6 mV) on the worst pin, with the own figure the higher.

``make ir-drop`` on the release 1.3 databases now passes the partition at 0.40% and 0.41% against its 1.0% share. With the same libraries and activity as before, the kit's resistances alone give 0.35% and 0.34%. ``make layout-checks-bad`` still rejects the IR input::

    FAIL IR drop VDD at u_electrode1: bpm_chip 1.90% at the supply pins + electrode 1.40% = 3.30% (limit 3.0%)
    ir-drop-bad: the bad input was rejected, as it must be

The following went unchecked or stays open.

- The own figure is at the tool's default activity, 2.4 times the workload's power, since the project has no activity of its own for the layout. It reads 1.9 times sign-off's drop on VDD and 2.7 times on VSS.
- The kit's LEF gives 20 Ω on each cut of Via1 to Via4, about twice the kit's typical figure. Both analyses use it at the typical corner.
- The partition's timing view carries no power, so the own analysis of the top draws nothing in the partitions (51.9 mW for the chip against sign-off's 192.5 mW in the release 1.3 run). At the partitions' pins it reads 0.03 to 0.05%, where the release 1.3 run's check read 0.94 to 1.02% on VDD from sign-off's voltages. The IR check takes the top's voltages from a sign-off run wherever one is present.
