Spare cells
===========

Release 1.4 places spare groups at both levels (implementation plan, section Spare cells). Each layout below was built from the RTL by ``make final`` at eight threads, and judged by ``signoff run --only slack,electrical`` and by ``make spare-cells hold-buffers utilization``.

First layouts
-------------

With the groups in place, the partition's worst setup path moved to the register read path into ``reg_rdata`` and read +0.345 ns at sign-off against release 1.3's +0.406 ns, while the flow read +0.692 ns. The routed setup margin of 0.5 ns had left that path alone, so it was raised to 0.7 ns. At the top, sign-off read +0.354 ns on ``scan_en`` into ``u_electrode3/scan_en`` (release 1.3: +0.437 ns on a register bus path), and the flow read +0.037 ns on the same bound. The top's CORE_CLK registers arrived at a mean of 4.32 ns at the slow corner against 3.64 ns in release 1.3. The cause was the spare flip-flops in the nine channel groups, which the tree reached with branches 1.4 mm down the channels, so it delayed every register to balance them. The hold repair of the scan enable, whose capture hold depends on that arrival, put eight delay cells on its trunk ahead of the partitions' pins::

    scan_en (in)                            0.445
    pad_scan_en/p2c (sg13g2_IOPadIn)        1.481
    hold5036 ... hold5042 (dlygate4sd2_1)   3.730
    u_electrode0/scan_en (electrode)        5.917
    max_delay 6.666, setup -0.764           5.902   slack -0.014 (second layout, flow)

A first fix took the spare flip-flop's scan enable from a neighbour, which changed nothing, since every scan flip-flop on the clock root shares one enable net before repair. The check then showed that the spares' ``SCE`` had come from a clock gate's test pin (``test_mode`` AND ``scan_en``), the first cell on the root with an ``SCE`` pin. The insertion now takes it from a scan flip-flop, and groups in a channel leave out the flip-flop and its tie-high cell.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 layout (commit a6c628f)
   * - setup, func, slow, electrode / bpm_chip
     - +0.406 / +0.437 ns
     - +0.489 / +0.541 ns
   * - hold, fast, electrode / bpm_chip
     - +0.114 / +0.090 ns
     - +0.110 / +0.043 ns
   * - top mean CORE_CLK arrival, slow (flow)
     - 3.64 ns
     - 3.84 ns
   * - hold buffers without spares, electrode / bpm_chip
     - 1.51% / 1.56%
     - 1.55% / 1.83%
   * - spare groups, electrode / bpm_chip
     - none
     - 57 / 42, 11,997 / 8,203 um², farthest cell 141.8 / 237.2 um

The top's hold at the fast corner, +0.043 ns from ``u_core.u_register_bus.bus_wdata[16]`` into ``u_electrode0/reg_wdata[16]`` in every mode, is 0.007 ns short of the +0.05 ns that the release keeps. The flow read +0.094 ns at that corner. This layout was not repaired further and no whole sign-off run, flat timing, scan bench, equivalence proof or IR analysis was run on it.
