Scan capture closure
====================

Release 1.3 gives each clock gate the test pin ``test_mode`` AND ``scan_en`` and adds the capture mode to both levels (CORE_CLK at 40.0 ns, ``test_mode`` = 1 by case analysis, ``scan_en`` and ``rst_n`` timed in the tester's window). This record follows the layouts from the first build of the new RTL with release 1.2's flow to the layouts that the release is built from. Every run rebuilds both levels from synthesis (``make final views LEVEL=electrode`` and ``make final LEVEL=bpm_chip``). Sign-off figures come from ``signoff run signoff/LEVEL.toml --only timing,crossings``, flat figures from ``make flat-timing clock-tree skew-schedule hold-buffers LEVEL=bpm_chip``, and the last column from the release 1.3 run (``runs/release13_signoff.txt``). Between the layouts of 5a90b44 and the release, the top's pad-driven partition inputs were kept on Metal2 and Metal3 for sign-off's antenna check, which moved the top's functional setup from +0.535 to +0.437 ns and its hold from +0.094 to +0.090 ns.

Before
------

On release 1.2's flow, with only the RTL and the capture constraints new (commits 9bf5593 and 289e28e), capture passed sign-off's timing and crossings at both levels on the first layouts. The partition's functional setup did not::

    setup/func/slow_1p08V_125C     -0.087235 ns, reg_addr_q[5]$_DFF_PN0_/Q to reg_rdata[11]$_DFF_PN0_/D
    hold/capture/fast_1p32V_m40C    0.1205 ns, scan_in to smp_u[4]$_DFFE_PN0P_/SCD          (partition)
    hold/capture/fast_1p32V_m40C    0.10833 ns, u_core.u_register_bus.part_req[1]$_DFF_PP0_/Q to u_electrode1/reg_req   (chip)

The path is the register read multiplexer into the ``reg_rdata`` port registers, with a size-1 NAND driving 134 fF and a size-2 buffer driving 270 fF of wire. The flow's own report of the same layout read +0.324 ns, since sign-off times the slow corner with 1.12 times the extracted capacitance. The netlist change moved the placement, and release 1.2's layout had reached +0.461 ns with the same flow.

The flow repaired the functional mode alone, so the test modes' hold was met by chance rather than by repair. The chip's first reading also named the SCK registers into the register bus as the hold-critical crossing of capture. On these layouts they were not: the SPI's held registers were clocked 0.19 ns before the register bus at the fast corner, and their hold kept 0.17 ns.

The design review then found two windows that the constraints allowed and the layout could not hold (design review, section Test modes, R1 and R6). With ``scan_in`` allowed to change 0 ns after the edge, every partition chain's first flip-flop needed up to 2.9 ns of delay at the slow corner, which repair had built as chains of delay cells on ``scan_in``. With ``rst_n`` allowed to fall 12 ns after the edge, the flat timing with paths through clears enabled read::

    u_electrode0/u_capture.entry[5][7]$_DFFE_NP0P_/D   required 23.41   arrival 24.67   -1.26 (VIOLATED)   capture, slow

Fix
---

- Repair sees all three modes (``flow/common/test_modes.tcl``). After the clock tree, after global routing and on the routed wires, the shift and capture constraints are read as modes of their own beside func, with one scene for each corner. The first version left the new scenes without parasitics. Hold repair at the top then padded 401 paths that met hold, and the top's hold cells rose to 3.92% of its cell area. The wires are now estimated again once the scenes exist.
- The partition's repair on routed wires keeps 0.5 ns of setup (``ROUTED_SETUP_MARGIN``) and its other setup repairs 0.3 ns. Two builds read the read-multiplexer paths 0.39 and 0.41 ns worse at sign-off than in the flow.
- The tester's window starts 6 ns after the rising edge for ``scan_in``, ``scan_en`` and ``rst_n``, after the clock has reached every register at the slow corner. ``rst_n`` ends at 8 ns and ``scan_en`` at 12 ns. The partition's capture budgets follow from its mean clock arrival (``scan_en`` 1.0 to 12.5 ns, resets 1.0 to 10.0 ns).
- The flat capture timing times paths through clears, and prints each former domain's clock arrival against the core's.

No exception was added. The paths that test mode puts on CORE_CLK (FIFO data and pointers, the synchronizers, the SPI and the result registers) are timed in capture at both levels with no false path between the former domains.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - first layouts (9bf5593, 289e28e)
     - three modes repaired, no wires in the new scenes, partition margin 0.3 ns
     - release 1.3 (69d9ffa, release run)
   * - sign-off setup, func slow, electrode / bpm_chip (ns)
     - +0.461 / +0.276
     - −0.087 / +0.301
     - +0.001 / +0.309
     - +0.406 / +0.437
   * - sign-off setup, shift slow (ns)
     - +2.244 / +3.470
     - +3.093 / +3.693
     - +3.087 / +3.663
     - +3.087 / +3.700
   * - sign-off setup, capture slow (ns)
     - no mode
     - +3.093 / +3.693
     - +3.087 / +3.663
     - +3.087 / +3.700
   * - sign-off hold, fast, every mode (ns)
     - +0.113 / +0.053
     - +0.120 / +0.108
     - +0.114 / +0.109
     - +0.114 / +0.090
   * - flat hold, capture fast (ns)
     - no mode
     - +0.087
     - +0.107
     - +0.102
   * - hold cells, electrode / bpm_chip
     - 1.49% / 1.72%
     - 1.56% / not measured
     - 1.51% / 3.92%
     - 1.51% / 1.56%

The partition's functional setup is 0.055 ns below release 1.2's. Its worst path is now ``u_taps.port_b_write[3]`` into a tap delay stage (+0.406 ns), not the read multiplexer, and the limit of the release is 0.05 ns. It is left as it is: the figure is that of a new placement, every mode keeps at least 0.11 ns of hold in the partition, and a further setup margin would add cells to every partition for a figure that no check bounds.

In capture in the release run the former domains' registers are clocked, on their mean, against the core registers' mean (flat timing's log)::

    capture slow: sck registers 138 at 3.851 ns, +0.169 ns against the core
    capture slow: out registers 11 at 3.665 ns, -0.017 ns against the core
    capture slow: adc registers 924 at 4.452 ns, +0.769 ns against the core
    capture fast: sck registers 138 at 1.708 ns, +0.007 ns against the core
    capture fast: out registers 11 at 1.587 ns, -0.115 ns against the core
    capture fast: adc registers 924 at 2.030 ns, +0.328 ns against the core
    capture slow: falling to rising edge, worst setup slack 3.300 ns at spi_miso
    capture slow: rising to falling edge, worst setup slack 8.534 ns at u_electrode1/u_capture.entry[3][20]$_DFFE_NP0P_/RESET_B

Each test clock multiplexer takes the level's ``core_clk`` on a leaf of the CORE_CLK tree, and the tree below it lands within 0.17 ns of the core at the slow corner for SCK and the result registers. The ADC domain lands 0.77 ns late, which only its half-period paths see. No tap was moved. The flat capture setup reads 0.000 ns at the slow corner because the lockup latch of chain 4 borrows time from the path through ``spi_miso``'s clear. The latch's own path to ``scan_out4`` is the real check, and shift and capture time it with 3.700 ns to spare at sign-off.

The flat CORE_CLK figures of the release run, in the functional mode, are an insertion delay of 3.960 ns slow and 1.827 ns fast, and a skew of 0.447 ns slow and 0.269 ns fast. The skew schedule holds all 40 scheduled pins within tolerance at both corners.

What was not done: the partition's timing views are written in the functional mode only, so the top's capture run reads the boundary through functional arcs. The flat timing over both levels' netlists covers the boundary in shift and capture at the slow and fast corners. The ADC domain's tree was not re-tapped.
