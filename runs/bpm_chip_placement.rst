Top-level placement
===================

``bpm_chip`` placed with the four partitions as hard macros from the partition's placed abstract, at the slow corner with 5% OCV and 0.20 ns setup uncertainty, ideal clocks. Synthesis gave 11,653 cells (1,805 registers) against the plan's 22,000; nothing was added or cut to reach the estimate. Placement holds 13,141 cells at 44.9% of the area left by macros and halos. Die 5,280 x 2,480 um, core 3,959.5 x 1,716.1 um (6.795 mm2, aspect 2.31).

The plan puts the SPI and reset logic at the west end of the north strip. With the core reset synchronizer held there by a placement region, its fan-out to the far partition missed by 0.36 ns. The synchronizer is now left to the placer, while the SPI stays in its region.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS
     - func TNS
     - shift WNS
     - hold WNS
   * - reset synchronizer held at the west end
     - −0.36 ns
     - not recorded
     - not recorded
     - not recorded
   * - reset synchronizer free
     - +0.23 ns
     - 0
     - +7.66 ns
     - +0.15 ns

Worst paths: core reset to ``u_electrode3/rst_n`` (+0.23 ns), ``scan_en`` to ``u_electrode0/scan_en`` (+0.30 ns), SRAM read into the averager (+0.33 ns). The result bus read +1.08 ns on an estimated clock latency only; the clock tree decides it.
