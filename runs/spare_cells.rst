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

Hold into the partitions
------------------------

On the layouts of commit a6c628f the top's hold at the fast corner, +0.043 ns from ``u_core.u_register_bus.bus_wdata[16]`` into ``u_electrode0/reg_wdata[16]`` in every mode, was 0.007 ns short of the +0.05 ns that the release keeps, while the flow's final report read +0.094 ns on the same path. Sign-off times the fast corner with minimum RC and the flow with one extraction. The launch clock of the register bus's command registers runs through ``u_command_gate``, which a gate tap feeds over a long wire, and sign-off read that branch early against the capture clock at the partition's pin::

    sign-off  launch 1.2499 ns at bus_wdata[16]/CLK, capture 0.8982 ns at u_electrode0/core_clk, pessimism 0.0566, slack +0.043
    flow      launch 1.426 ns, capture 1.037 ns, pessimism 0.067, slack +0.094

Only the bus paths into ``u_electrode0``, the partition nearest the register bus, lay below +0.10 ns at sign-off (six of them, +0.043 to +0.099 ns); every other hold end of the top kept +0.103 ns or more.

A first try gave the top's repair on the routed wires 0.08 ns more margin at the partitions' clock pins. It inserted no buffer on these paths and ended with RSZ-0064: the nets into the partitions carry an antenna diode and are dont_touch from global routing on, so that no repair buffer separates the diode from the pin. The margin therefore went into the repair after the clock tree, where those nets are still free: ``PARTITION_HOLD_MARGIN`` of 0.05 ns at the partitions' clock pins, in all three modes (``flow/bpm_chip/cts_repair.tcl``, commit c5ec37b). The partition is unchanged.

The margin also lengthened the scan enable's trunk into the partitions, whose hold it covers too. Sign-off read that bound (``scan_en`` into ``u_electrode3/scan_en``, one period) at +0.567 ns against +0.834 ns before, and the flow at +0.235 ns; it is not the worst setup path of any mode at sign-off. The top's output setup check on ``res_frame`` at the slow corner fell from +0.874 ns (release 1.3) and +0.788 ns (a6c628f) to +0.515 ns: its driver is now a size-1 inverter from repair on 81 fF of wire to the pad (0.62 ns). The output still keeps more than the 0.3 ns that the repairs hold in hand, and it was not repaired further.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 layout (commit a6c628f)
     - top with the partition hold margin (commit c5ec37b)
   * - setup, func, slow, electrode / bpm_chip
     - +0.406 / +0.437 ns
     - +0.489 / +0.541 ns
     - +0.489 / +0.508 ns
   * - hold, fast, electrode / bpm_chip
     - +0.114 / +0.090 ns
     - +0.110 / +0.043 ns
     - +0.110 / +0.072 ns
   * - output setup, func, slow, bpm_chip (``res_frame``)
     - +0.874 ns
     - +0.788 ns
     - +0.515 ns
   * - flat timing, worst hold of the three modes (fast)
     - +0.102 ns
     - not run
     - +0.097 ns
   * - top mean CORE_CLK arrival, slow (flow)
     - 3.64 ns
     - 3.84 ns
     - 3.84 ns
   * - hold buffers without spares, electrode / bpm_chip
     - 1.51% / 1.56%
     - 1.55% / 1.83%
     - 1.55% / 1.65%
   * - spare groups, electrode / bpm_chip
     - none
     - 57 / 42, 11,997 / 8,203 um², farthest cell 141.8 / 237.2 um
     - the same; 3.50% of the top's other standard cells

The electrode column of commit c5ec37b is the layout of a6c628f, which that commit does not change. Sign-off figures are from ``signoff run --only slack,electrical``, the others from ``make -k checks`` and ``make -k checks-bad`` (``LEVEL=bpm_chip``), which all passed on these layouts, the capture bench with the fill search of commit 8bae4c3 (test plan, section Spare cells).

Setup against release 1.3
-------------------------

Every setup item of sign-off's slack check on the layouts of commit 77c4082 (partition as built at a6c628f, top at c5ec37b; whole runs ``signoff run signoff/LEVEL.toml --record``) was compared with release 1.3's release run. The functional register paths gained at both levels (slow corner: partition +0.406 to +0.489 ns, top +0.437 to +0.508 ns). Three items fell by more than 0.05 ns:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - item
     - release 1.3
     - release 1.4
     - cause, read from both runs' paths
   * - ``electrode`` setup, shift and capture, slow (``adc_d`` into the falling-edge capture registers)
     - +3.087 ns
     - +2.500 ns
     - The ADC data are timed in the test modes too, with the functional input delay against CORE_CLK's falling edge. The port buffer of ``adc_d[4]`` is now a size-1 buffer on 133 fF (0.58 ns), where release 1.3's worst bit had a size-2 buffer on 35 fF (0.18 ns), and the bit still passes four delay cells. The fast and typical corners fell by 0.15 and 0.29 ns. The functional mode, in which these data are used, kept +0.79 ns on the partition's outputs and +0.49 ns inside.
   * - ``bpm_chip`` output setup, shift and capture, slow (``spi_miso``)
     - +3.700 ns
     - +3.558 ns
     - The SPI output register's clock, CORE_CLK through the test clock multiplexer in the test modes, arrives 0.12 ns later (24.045 against 23.925 ns), since the top's tree now balances the spare flip-flops too and its mean arrival moved from 3.64 to 3.84 ns at the slow corner; its output wire adds 0.02 ns.
   * - ``bpm_chip`` output setup, func, slow (``res_frame`` against the forwarded ``res_clk``)
     - +0.874 ns
     - +0.515 ns
     - The frame register's clock arrives 0.44 ns later (3.834 against 3.399 ns), its output drives 146 against 63 fF (0.68 against 0.53 ns), and the size-1 inverter to the pad drives 81 fF as before (0.62 against 0.49 ns). The forwarded clock's register took the same two delay cells, and its clock and pad moved only 0.31 and 0.37 ns later. The typical and fast corners fell by 0.18 and 0.10 ns. The interface still keeps more than the 0.3 ns that the top's repairs hold in hand.

None of the three was repaired further; each still lies above every margin that the flow keeps.

Power of the spares
-------------------

Sign-off's power check (``signoff run --only power``) on the same layouts, typical corner, the testbench's workload, lists each instance's power. Summed over the instances named ``spare_``:

.. list-table::
   :header-rows: 1

   * - level
     - spare cells
     - their power
     - of the level's power
   * - ``electrode``
     - 1,026 (57 flip-flops)
     - 0.380 mW, all but 0.1 uW in the flip-flops' clock pins
     - 0.88% of 43.24 mW
   * - ``bpm_chip``, the top's own cells
     - 738 (33 flip-flops)
     - 0.214 mW
     - 0.81% of 26.44 mW
   * - the chip (four partitions and the top)
     - 
     - 1.73 mW
     - 

The gates, ties and diodes draw only leakage. The clock tree buffers that now also drive the spare flip-flops are not named ``spare_`` and are not in these sums. The partition's power rose from 41.74 mW in release 1.3 to 43.24 mW, 1.50 mW, of which the spare cells' own share is 0.38 mW; the rest is the layout's other changes, the tree that reaches 57 more flip-flops among them, and was not broken down further.
