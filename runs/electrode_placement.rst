Partition placement
===================

The first placements of ``electrode`` at TAPS = 24 (21,483 synthesized cells, 4,745 registers), at the slow corner with 5% OCV and 0.20 ns setup uncertainty on placement wires and ideal clocks.

Two causes kept the first placements short of the period. ``rst_n`` and ``scan_en`` had the same port budget as the register bus, 65% of the period to the top, but they fan out to every register, so their buffer trees missed by about 1.3 ns. They now get 25% of the period outside the partition, which the top's placement confirms it can meet (its worst path is the reset to ``u_electrode3``, +0.23 ns). Without a setup repair pass after detailed placement the worst path read −1.1 ns. The flow also builds its own routing tracks on the cells' pin grid, places the five macros with the plan's 15 um halos instead of the macro placer's default of 40 um, and calls the grid generator once.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS
     - func TNS
     - shift WNS
     - utilization
   * - reset and scan enable at 65%
     - −1.3 ns
     - not recorded
     - not recorded
     - not recorded
   * - no setup repair after placement
     - −1.1 ns
     - not recorded
     - not recorded
     - not recorded
   * - reset and scan enable at 25%, repair after placement
     - +0.235 ns
     - 0
     - +4.38 ns
     - 64.6%

The worst paths left are SRAM reads into their read registers, with read data 5.44 ns after the clock (baseline bank into ``u_baseline.read_data``, then tap bank 3 into ``u_taps.read_word``). The clock offsets of the SRAM pins, made at the clock tree, pay for them.
