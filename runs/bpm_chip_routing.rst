Top-level routing and sign-off
==============================

``bpm_chip`` taken from placement through scan chain 4, clock tree, routing, fill and GDS, then the whole sign-off run, on a copy of the routed partition's views made by hand (the partition's own views step still wrote an abstract that closed its pins, see below).

Clock tree against placed views
-------------------------------

The partition's placed views gave ``core_clk`` a pin capacitance of 12.6 pF, since the partition had no tree yet, and the tree builder put a chain of 98 buffer levels ahead of the top's registers::

    CTS-0901 Latency 5138.9 - 12175.6 ps, skew 7036.7 ps, largest slew at a register 5276.8 ps
    cts func slow: wns -8.125 ns, hold wns -11.653 ns, 3044 hold buffers

With views from the routed partition (``core_clk`` 8 fF, internal latency 0.88 ns at the slow corner) the top's registers arrive at 2.91 to 3.28 ns and the partitions' clock pins at 1.68 to 2.07 ns.

Partition abstract
------------------

The abstract written with ``write_abstract_lef -bloat_occupied_layers`` blocks Metal1 to TopMetal1 over the whole partition and 0.63 um past its edges::

    [ERROR DRT-0073] No access point for u_electrode3/reg_ack (electrode).

572 pins had none. An abstract with ``-edge_detail 3`` routes.

Forwarded clock
---------------

``res_clk`` toggles in a CORE_CLK register, while ``res_d`` and ``res_frame`` leave registers behind the divider and the test clock multiplexer, so the data are clocked later than the forwarded clock. Three delay cells ahead of the ``res_clk`` register's clock pin put it at 4.19 ns against 4.07 ns for the data registers (slow corner); the register is listed under ``[[timing.offset]]``.

.. list-table:: result bus at the slow corner
   :header-rows: 1

   * - run
     - setup
     - hold
   * - tree without balancing
     - −0.188 ns
     - +5.71 ns
   * - balanced, sign-off extraction
     - +0.95 ns
     - +4.1 ns

Scan chain 4 and antennas
-------------------------

With the falling-edge SPI registers last, ``scan_out[4]`` missed setup in shift mode by 1.787 ns; with the falling-edge groups first it meets with +3.9 ns. Two pad-driven partition inputs broke the cumulative antenna ratio on TopMetal1 (207.71 against 200); the 24 pad-driven partition inputs are now held to Metal2 to Metal5, and 540 diodes stand beside the other partition inputs. check_antennas finds no net.

Sign-off
--------

.. list-table:: the whole run on the hand-made partition views
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - +0.120 ns
     - +0.235 ns
   * - func
     - fast
     - +1.307 ns
     - +0.077 ns
   * - shift
     - slow
     - +3.925 ns
     - +0.235 ns
   * - shift
     - fast
     - +8.382 ns
     - +0.077 ns

TNS is 0 everywhere. Hold buffers take 2.05% of the standard-cell area (407 cells, 4,868 um2), over the 2% target. Global route leaves 9 gcell edges over; the router ends with no violation. Failing: ``crossings`` (901 crossings with no entry), ``lvs`` (no partition run covers the copied GDS), ``drc`` (M2.b 4,139, metal1_pin_Offgrid 2,048 and NW.b 16 markers, all at the same places in each partition, from the copied partition GDS). The density rules had not finished; no fill is drawn for Activ and GatPoly and the die has no seal ring. The flow's own extraction reads func slow −1.6 ns where sign-off reads +0.120 ns, mostly bond-pad capacitance on the port nets.

On the partition's own views
----------------------------

The partition's views step now writes the abstract with ``-edge_detail 3`` and the timing views from extracted wires, and the top builds from them with plain make (100 s from synthesis to GDS on 6 threads). Global route reaches every partition pin, and detailed routing ends with no violation.

.. list-table:: sign-off's extraction, before and after
   :header-rows: 1

   * - mode, corner
     - setup, hand-made views
     - setup, own views
     - hold, hand-made views
     - hold, own views
   * - func, slow
     - +0.120 ns
     - +0.127 ns
     - +0.235 ns
     - +0.239 ns
   * - func, fast
     - +1.307 ns
     - +1.189 ns
     - +0.077 ns
     - +0.057 ns
   * - shift, slow
     - +3.925 ns
     - +3.906 ns
     - +0.235 ns
     - +0.239 ns

Hold buffers rose from 407 to 512 cells, 2.47% of the standard-cell area. The whole sign-off run on this layout (started 23:17) passed 26 checks, crossings among them once the top's ten crossing entries were written. It failed the static IR drop::

    FAIL  ir           0 of 2 items passed, 334 s
            fail drop/VDD: 6.4821 % (at most 2), 77.8 mV at u_electrode1 (1896.97, 1103.56)
            fail drop/VSS: 4.0348 % (at most 2), 48.4 mV at u_electrode2 (2824.31, 1099.62)

The run on the hand-made views had counted the partitions at 0 W. Each now draws its own run's 64.2 mW, and reaches the four core supply pads only over 2.2 um TopMetal2 straps at a 75.6 um pitch, so the partitions' supply points sit at 1.122 to 1.142 V while the ring stays at 1.164 to 1.198 V. Wider or denser TopMetal2 straps over the partitions, and more core supply pads, are the fix still to try. DRC's main rules report one M2.b and three NW.b1 markers inside the kit's two-port SRAM cells at the west edge of partitions 1 to 3, and the kit's bond-pad markers; the 4,139 M2.b and 2,048 off-grid markers of the hand-made views are gone. The density rules had not finished when this record was written.
