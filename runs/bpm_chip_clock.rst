Top clock tree, hold buffers, channels and scan chain 4
=======================================================

``bpm_chip`` built again from synthesis to GDS on the partition's routed views, with the changes below, then measured with the project's own checks and with sign-off's timing and crossings groups. The partition was rebuilt through the changed common scripts, and its DEF, netlist and views came out byte for byte as before.

Early branches at the top
-------------------------

The top's SRAMs had no early branch, so hold into them took 232 of the 512 hold buffers (2,243 um²). Its ``cts_repair`` now sources the partition's ``sram_clock.tcl``, which feeds the three SRAM clock pins from the tree 1.0 ns ahead of the registers' mean. The same script now also takes registers by name, and the OUT_CLK divider register gets a branch of its own with the same target.

The divider's lead is what puts ``res_clk`` in the middle of the beat without a late register. The result data registers sit behind the divider and the test clock multiplexer, 1.25 ns after the divider's clock pin, so before this the ``res_clk`` register was delayed by three delay cells to 6.302 ns to follow them, over the insertion limit and 1.24 ns off the mean. With the divider early the data registers arrive at 5.05 ns and the ``res_clk`` register needs no delay cell::

    sram_clock: u_core.u_transmitter.u_out_divider.clk_out$_DFF_PP1_/CLK arrival 2.011 ns, offset 1.271 ns
    forwarded clock: 0 delay cells, register at 3.0753 ns, data registers at 3.044 ns (slow, late)

The first routed run showed two traps. The chain had put the ``res_clk`` register right after the divider, and the divider's output is OUT_CLK's source, on which repair adds no cell, so that shift path kept −0.754 ns of hold. The scan flip-flop after the divider now reads it through a buffer of its own. The SRAMs' extra hold margin had also gone onto the divider's pin, where its own toggle loop could never meet it, and the stuck endpoint made hold repair insert 114 cells at global route. The margin is now kept to the macros' pins. The skew schedule lists the divider with a 1.0 ns target, the clock-tree check leaves scheduled registers out of the skew, and sign-off lists the divider as an offset register (it is the first flip-flop of chain 4).

Channels
--------

``place_macro`` snaps the partitions up to the 0.48 um site grid, and the old positions, 930 um apart from x = 380, gave channels of 30.24, 29.76 and 30.24 um. Each partition is now placed from the east edge of the one before it with a channel of 62 sites (29.76 um). The ADC pad groups follow at 929.76 um to the nearest micrometre, so group 3 moves 1 um west, and every group is within 0.44 um of centred under its partition. The pin order document is written again.

Scan chain 4 and flat timing
----------------------------

Chain 4 had its falling-edge SPI group first, so one falling-edge flip-flop passed its bit on within a cycle and the chain shifted 1,804 stages. The top now uses the partition's ``scan_stitch.tcl``, which takes the pad pins as chain ends and a clock from an input pad as the port's clock::

    scan_stitch: 1805 flip-flops on one chain (pad_core_clk rise: 1658, _12075_ rise: 103, _13699_ rise: 11, _12075_ fall: 33)

The lockup latch at the end is listed under ``[[allow]]`` and its path to ``scan_out4`` joins the scan-only crossing entry. The flat check now holds ``scan_en`` and ``test_mode`` at 0 in the functional mode, as sign-off does, and the flow's constraints are unchanged.

Results
-------

.. list-table:: own checks, before and after
   :header-rows: 1

   * - check
     - before
     - after
   * - hold-buffers, top
     - 2.47% (512 cells, 5,939 um²)
     - 1.35% (238 cells, 3,217 um²)
   * - channels
     - 30.24, 29.76, 30.24 um
     - 29.76 um each
   * - flat-timing, func slow setup
     - −2.397 ns (``scan_en``)
     - −1.698 ns (``spi_miso``)
   * - clock-tree, slow insertion and skew
     - 6.302 ns, 1.398 ns
     - 5.566 ns, 0.397 ns
   * - clock-tree, fast insertion and skew
     - 2.672 ns, 0.601 ns
     - 2.339 ns, 0.167 ns
   * - skew-schedule, top SRAM offsets (slow)
     - 0.031 to 0.067 ns
     - 1.096 to 1.380 ns
   * - scan-shift, chain 4
     - 1,804 stages for 1,805 flip-flops
     - 1,805 stages, all five chains pass

Of the 238 hold cells, about 115 (1,678 um²) sit in the ``scan_en`` tree, which the functional SDC times against ``core_clk`` with no input delay, 45 (699 um²) on SRAM inputs and 29 on shift paths (was 204, 232 and 12).

.. list-table:: sign-off timing (``--only timing,crossings``), worst slack in ns
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - func
     - +0.376
     - +0.303
     - +1.272
     - +0.094
   * - shift
     - +3.655
     - +0.303
     - +8.302
     - +0.094

Every item of slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics and crossings passed, and ``make equiv LEVEL=bpm_chip`` proved the routed netlist equal to the RTL.

Open
----

The flat check still fails at the slow corner on ``spi_miso`` (−1.698 ns). The flow's SPEF gives each pad's board-side net 1.62 pF, most of it on the pad's own pin, while sign-off's parasitics annotate no such net, which is the flow's open setup item. The flow's own check now reads −2.234 ns (TNS −71.4 ns) on ``scan_en`` into the partitions' ADC capture, which sign-off does not time in either mode. The top SRAMs' offsets reach 1.38 ns at the slow corner, 0.12 ns inside the limit, because extraction puts their branch earlier than the flow's estimate. A run aimed at 0.8 ns brought them to 0.93 to 1.03 ns, but its divider branch reached the clock pin with a 238 ps edge at the typical corner (limit 150 ps, here 87 ps), and hold cells rose to 1.53%, so the 1.0 ns aim stays. Whole sign-off, IR drop and DRC of this layout were not run.
