Partition routing and sign-off
==============================

``electrode`` taken from placement through scan stitching, clock tree, global and detailed routing, fill and GDS, then the whole sign-off run. Figures are the sign-off command's unless marked as the flow's own extraction.

Scan chain end
--------------

The chain was first stitched with the falling-edge capture flip-flops last. ``scan_out`` then left a falling-edge register and shift mode missed setup at placement::

    Startpoint: u_capture.entry[5][2]$_DFFE_NP0P_ (rising edge-triggered flip-flop clocked by CORE_CLK')
    Endpoint: scan_out (output port clocked by CORE_CLK)
    -7.509   slack (VIOLATED)

A lockup latch after the last falling-edge flip-flop makes ``scan_out`` change on the rising edge: −7.509 ns became +4.377 ns. The latch first took ``core_clk`` and so made a functional crossing from ADC_DCO in the crossings check. It now takes the clock of the group it follows (the test clock multiplexer's output).

Hold into the tap banks
-----------------------

Without clock offsets the first routed run missed hold into the tap banks on extracted wires (B_DIN into ``u_taps.g_bank[3]``, library hold 1.015 ns), although global route had read +0.190 ns. The SRAM clock pins now hang on buffers of their own, fed from the tree net whose arrival lies about 1.0 ns ahead of the registers' mean, and hold into the macros is repaired with 0.3 ns of extra margin.

.. list-table:: the flow's own extraction, slow corner
   :header-rows: 1

   * - run
     - setup WNS
     - hold WNS
   * - no SRAM clock offset
     - +0.427 ns
     - −0.535 ns
   * - SRAM clock pins 1.0 ns early
     - +1.009 ns
     - −0.022 ns

Global route
------------

Metal2's global-route adjustment of 0.65 cut its capacity by two thirds and carried most of the overflow. At 0.5 the total edge overflow fell from 31 to 14 and the congested gcell edges from 19 to 7, each one track over, at the pin edge of tap bank 3 where it meets the east column. Detailed routing ends with no violation in both cases. Lowering Metal3 did not help and was taken back.

Sign-off
--------

The fourth whole run of ``signoff run signoff/electrode.toml`` passed 28 checks, among them every timing, layout, decks and logic check, and failed ``mutants`` (24 of 30 caught, bar 85%) and ``record`` (no row in ``runs/signoff.csv`` yet)::

    PASS  drc          3 of 3 items passed, 923 s
    PASS  lvs          11 of 11 items passed, 287 s
    PASS  ir           2 of 2 items passed, 283 s
    figures: ... power_mw=63.953 period_ns=6.666 setup_slack_ns=0.33359 hold_slack_ns=0.11327   (run 2)

.. list-table:: run 4
   :header-rows: 1

   * - figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup slack
     - 0.539 ns
     - 1.200 ns
     - 2.895 ns
     - 5.184 ns
   * - hold slack
     - 0.286 ns
     - 0.113 ns
     - 0.286 ns
     - 0.113 ns

Clock latency 1.530 ns, skew 0.139 ns, port skew 0.072 ns, clock slew 54 ps, hold buffers 1.16% of the standard-cell area (5,899 um2), utilization 65.8% of the area left by macros and halos, power 64.2 mW, IR drop 0.19%, router violations, DRC, LVS and antennas clean.

Not met or not checked: the capture registers sit on the third level of the ADC_DCO tree behind the test clock multiplexer (0.83 to 0.91 ns at the slow corner, against the plan's 0.25 ns), and hold repair covers finding R6 instead (ADC data hold +0.217 ns at the fast corner). The density rules are not part of the partition's decks. Seven gcell edges stay one track over at global route.
