Timing closure: pad nets, via resistance and the SRAM clock schedule
====================================================================

The flow's own timing and the flat check disagreed with sign-off in two ways. The top read −2.057 ns at the ``spi_miso`` port, and the partition read +0.339 ns where sign-off found +0.064 ns. Both came from the extraction that the flow's sessions ran, not from the layout.

Bond pads
---------

The flow extracted 1.622 pF on every net that reaches a bond pad, the same figure on all 57 of them. Re-extracting the final top database showed that the figure appears only when a Liberty file is loaded in the session: without one the same nets carry 0.039 pF, and only these 57 nets change. Taking the bond pad instance out of the session drops ``spi_miso`` from 1.622 to 0.040 pF, so the 1.58 pF is the bond pad's pin, six stacked 70 x 70 um plates from Metal2 to TopMetal2, each extracted as a wire over the substrate.

The kit's own figures give far less. Only the Metal2 plate faces the substrate: 4,900 um² at 18.1 aF/um² is 88.7 fF. Counting the 280 um edge of all six plates at their edge capacitance (44.7, 44.8, 45.0, 43.7, 50.8 and 41.8 aF/um) adds 75.8 fF, an upper bound since the plates above Metal2 are partly shielded by it. The bond pad is therefore taken as 0.165 pF (implementation plan, section Bond pads). The final stage now extracts the routed database in a session without Liberty and sets each bond pad node of the SPEF to 0.165 pF (``scripts/bond_pad_spef.py``); the flat check, the flow's reports and the CI checks read that SPEF. The ``spi_miso`` net went from 1.622 to 0.204 pF.

Via resistance
--------------

Sign-off extracts with 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. The platform's settings, sourced in every session of the flow, left the extractor 0.002 ohm a cut, and the kit's typical figures are 9, 2.2 and 1.1 ohm. On the partition's worst net (``u_taps.access_address_held[8]``) this was 652 against 1,212 ohm of wire and via resistance. Every stage of both levels now takes sign-off's figures (``flow/common/layer_rc.tcl``, as the flow's layer parasitics file), so repair works on the delays that sign-off times.

Partition SRAM clocks
---------------------

The partition's tree is 1.4 ns deep and its first buffer stages are inverters, so no buffer of the tree was early enough for the schedule's offsets. The SRAM clock step now also offers the clock port's own net as a branch point. Each SRAM's clock buffer then hangs on ``core_clk`` ahead of the tree's root, and the offsets at the partition rose from 0.40 to 0.98 to 1.14 ns (extracted, slow corner).

Scan enable into the partitions
-------------------------------

Sign-off times ``scan_en`` in the functional mode as a CORE_CLK input into each partition's ADC domain, bounded to one period. With the via resistance in the flow, a first top layout missed it by 0.210 ns at ``u_electrode1/scan_en``: two size-1 inverters drove 260 and 73 fF at 1.2 ns each, and the diodes at the partition edges froze those nets before the routed repair could resize them. The global-route step now makes every size-1 and size-2 buffer and inverter within four stages of a partition input size 4 (301 cells), up to the first hold buffer.

The flow's reports and CI checks time each mode with its own constraints, scan_en free in func as sign-off times it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit abd0f6e layouts)
     - after
   * - ``spi_miso`` net capacitance, flow's extraction
     - 1.622 pF
     - 0.204 pF
   * - flat timing, func slow, setup
     - −2.057 ns at ``spi_miso``
     - +0.465 ns at ``res_d[1]`` (hold +0.116 ns at the fast corner)
   * - flow's top timing, func slow, setup
     - −2.057 ns, TNS −211 ns
     - +0.335 ns, TNS 0
   * - partition setup, func slow, sign-off
     - +0.064 ns
     - +0.148 ns
   * - top setup, func slow, sign-off
     - +0.499 ns
     - +0.375 ns
   * - top hold buffers
     - 1.32%
     - 1.77%
   * - partition setup, func slow, flow's report
     - +0.339 ns
     - +0.155 ns
   * - partition SRAM clock offsets, slow (flat)
     - 0.353 to 0.415 ns
     - 0.945 to 1.216 ns
   * - top SRAM clock offsets, slow (flat)
     - 0.803 to 0.825 ns
     - 1.189 to 1.236 ns
   * - skew schedule check
     - fixed 1.0 ns target, 0.35 ns short
     - derived targets, all 40 pins within tolerance at both corners

Worst setup paths
-----------------

The 20 worst setup endpoints of each level at the slow corner in func, from the flow's final reports (``make final``) and classed by ``scripts/path_classes.py``:

Partition (``electrode``), classes: SRAM read 2, SRAM write 1, boundary 10, other 1, tap loop 6::

    0.155  boundary    adc_d[0] -> u_capture.entry[4][0]$_DFFE_NP0P_
    0.161  boundary    adc_d[0] -> u_capture.entry[2][0]$_DFFE_NP0P_
    0.181  boundary    adc_d[0] -> u_capture.entry[3][0]$_DFFE_NP0P_
    0.182  boundary    adc_d[0] -> u_capture.entry[7][0]$_DFFE_NP0P_
    0.188  boundary    adc_d[0] -> u_capture.entry[0][0]$_DFFE_NP0P_
    0.188  boundary    adc_d[0] -> u_capture.entry[6][0]$_DFFE_NP0P_
    0.193  boundary    adc_d[0] -> u_capture.entry[1][0]$_DFFE_NP0P_
    0.193  boundary    adc_d[0] -> u_capture.entry[5][0]$_DFFE_NP0P_
    0.206  boundary    adc_d[1] -> u_capture.entry[2][1]$_DFFE_NP0P_
    0.489  SRAM read   u_taps.g_bank[1].u_bank.u_macro -> u_taps.port_b_rdata_held[1][24]$_DFF_PN0_
    0.499  tap loop    u_taps.port_b_write[3]$_DFF_PN0_ -> u_taps.tap_delay[1][3][63]$_DFF_PN0_
    0.515  SRAM write  slot_start_q$_DFF_PN0_ -> u_baseline.u_bank.u_macro
    0.565  tap loop    u_taps.port_b_write[3]$_DFF_PN0_ -> u_taps.tap_delay[1][3][47]$_DFF_PN0_
    0.567  SRAM read   u_taps.g_bank[1].u_bank.u_macro -> u_taps.port_b_rdata_held[1][21]$_DFF_PN0_
    0.583  tap loop    u_taps.port_b_write[3]$_DFF_PN0_ -> u_taps.tap_delay[1][3][46]$_DFF_PN0_
    0.585  other       reg_addr_q[11]$_DFF_PN0_ -> reg_rdata[5]$_DFF_PN0_
    0.592  tap loop    u_taps.port_b_write[3]$_DFF_PN0_ -> u_taps.tap_delay[1][3][55]$_DFF_PN0_
    0.595  tap loop    u_taps.port_b_write[3]$_DFF_PN0_ -> u_taps.tap_delay[1][3][52]$_DFF_PN0_
    0.598  tap loop    u_taps.port_b_write[3]$_DFF_PN0_ -> u_taps.tap_delay[1][3][62]$_DFF_PN0_
    0.784  boundary    scan_lockup -> scan_out

Top (``bpm_chip``, partition pins count as boundary), classes: boundary 8, other 12::

    0.465  boundary    u_core.u_transmitter.res_d[1]$_DFF_PP0_ -> res_d[1]
    0.595  boundary    scan_en -> u_electrode0
    0.631  boundary    scan_en -> u_electrode2
    0.640  boundary    u_core.u_transmitter.res_frame$_DFF_PP1_ -> res_frame
    0.656  other       u_core.u_divider.remainder[59]$_DFF_P_ -> u_core.u_divider.g_step[2].bits[0]$_DFF_P_
    0.681  boundary    scan_en -> u_electrode3
    0.683  boundary    u_core.u_transmitter.res_d[2]$_DFF_PP0_ -> res_d[2]
    0.694  boundary    u_core.u_transmitter.res_d[0]$_DFF_PP0_ -> res_d[0]
    0.706  other       u_core.u_divider.remainder[59]$_DFF_P_ -> u_core.u_divider.remainder[79]$_DFF_P_
    0.716  other       u_core.u_registers.gain[2]$_DFFE_PP0P_ -> u_core.u_combiner.product_low[0][15]$_DFF_P_
    0.720  other       u_core.u_combiner.sum_03[0]$_DFF_P_ -> u_core.u_combiner.delta_x[19]$_DFF_P_
    0.720  other       u_core.u_divider.remainder[99]$_DFF_P_ -> u_core.u_divider.remainder[119]$_DFF_P_
    0.721  other       u_core.u_combiner.sum_03[0]$_DFF_P_ -> u_core.u_combiner.delta_x[18]$_DFF_P_
    0.721  other       u_core.u_divider.remainder[99]$_DFF_P_ -> u_core.u_divider.g_step[4].bits[0]$_DFF_P_
    0.721  boundary    u_electrode0 -> u_core.u_register_bus.answer_data_landed[0]$_DFF_PP0_
    0.732  other       u_core.u_divider.remainder[79]$_DFF_P_ -> u_core.u_divider.remainder[99]$_DFF_P_
    0.744  other       u_core.u_registers.gain[2]$_DFFE_PP0P_ -> u_core.u_combiner.product_low[0][14]$_DFF_P_
    0.767  other       u_core.u_divider.remainder[79]$_DFF_P_ -> u_core.u_divider.g_step[3].bits[0]$_DFF_P_
    0.769  other       u_core.u_combiner.product_high[3][1]$_DFF_P_ -> u_core.u_combiner.electrode[3][17]$_DFF_P_
    0.773  other       u_core.u_registers.gain[20]$_DFFE_PP0P_ -> u_core.u_combiner.product_low[1][15]$_DFF_P_

The partition's margin went to the ADC data bit 0, which hold repair at the fast corner gave six delay cells. The partition's CORE_CLK paths keep 0.49 ns in the flow's view. At sign-off its register read path (``reg_addr_q[11]`` to ``reg_rdata[5]``) ties the ADC bit at 0.148 ns, and the SRAM write and tap loop paths keep 0.30 and 0.32 ns. At the top the result bus outputs and the reads of partition answers lead.

Flow against sign-off
---------------------

With the same via resistance the two extractions still differ. Sign-off scales the nominal rules' capacitance by 1.12 at the slow corner (its note on corners), which the flow does not. The remaining difference by class of path on the partition, flow's report against sign-off's (``signoff run --only timing``), both on the same layout:

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - flow (ns)
     - sign-off (ns)
   * - boundary (ADC data into the capture)
     - ``adc_d[0]`` to ``u_capture.entry[4][0]``
     - +0.155
     - +0.148
   * - SRAM write
     - ``slot_start_q`` to the baseline bank
     - +0.515
     - +0.297
   * - tap loop
     - ``u_taps.port_b_write[3]`` to ``u_taps.tap_delay[1][3][63]``
     - +0.499
     - +0.322
   * - other (register read)
     - ``reg_addr_q[11]`` to ``reg_rdata[5]``
     - +0.585
     - +0.148

Paths through pad cells and short wires agree within 10 ps. Paths with long wires read 0.2 to 0.4 ns worse at sign-off, which is the capacitance factor on their wire load. At the top, ``u_electrode0`` to ``u_core.u_register_bus.answer_data_landed[0]`` reads +0.721 ns in the flow and +0.375 ns at sign-off, ``res_d[1]`` at its port +0.465 and +0.412 ns, and the gain to ``product_low[0][15]`` path +0.716 and +0.655 ns.

The skew schedule and the flat figures above come from ``make -k layout-checks LEVEL=bpm_chip`` on the layouts of commit 3945128; the sign-off figures from ``signoff run --only timing`` on the same layouts.
