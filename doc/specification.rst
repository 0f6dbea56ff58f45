Specification
=============

The bunch separator takes the eight ports of one four-stripline beam position monitor, in which two counter-rotating beams pass. Beam A induces its signal mainly at the upstream ports (u) and beam B at the downstream ports (d). The finite directivity of a stripline leaks each beam into the other port. For every 40 ns bunch slot the chip subtracts a per-bucket baseline from each sample, cancels the leakage with two adaptive FIR filters per electrode, combines the four electrodes into sums and differences per beam, divides to a normalized X and Y, sends one beam's X and Y on the result bus and keeps per-bucket averages over turns. SPI registers configure and read everything. Pins, registers and frames are in the interface manual.

The design has two levels. The partition ``electrode`` (DDR capture, FIFO, baseline, both FIRs and their adaptation, four tap banks, one baseline bank) is hardened once and placed four times as ``u_electrode0`` to ``u_electrode3``. The top ``bpm_chip`` holds the pad ring, slot timer and gate table, combiner, divider, averager, result transmitter, SPI, reset and test control and three SRAMs.

Slots
-----

CORE_CLK runs at 150.0 MHz, six times the slot rate. The slot timer issues a slot every six cycles, from the first cycle after the core reset, and never skips one. Each slot carries a bucket number b. The bucket number counts 0 to H−1 (H = SLOT_CFG.LAST_BUCKET + 1) and wraps. A rising edge of ``turn_mark`` is synchronized by two CORE_CLK flip-flops. A ``turn_mark`` already high when the core reset ends counts as an edge.

The marker sets the count only when it is armed. The core reset and a write of 1 to TURN_SYNC arm it. If an edge is taken during slot n while the marker is armed, slot n+1 gets bucket TURN_OFFSET instead of the next count, and the marker is disarmed. After that the count wraps at H by itself, and an edge taken during slot n only checks the count: if slot n+1's bucket differs from TURN_OFFSET by more than one, modulo H, STATUS.TURN_SLIP is set. The synchronizer can take an edge near a slot boundary in either of two slots, so a marker that loaded the count at every turn would shift the bucket numbers of some turns by one against the bunches. An edge taken in the cycle of a TURN_SYNC write is judged by the state before the write, and the marker stays armed. TURN_OFFSET must not exceed LAST_BUCKET: with a larger value the bucket numbers and TURN_SLIP are not defined. The count wraps only from LAST_BUCKET itself: if LAST_BUCKET is lowered below the current count, the count runs on to 255 before it wraps to 0, and the gate table and baselines of those buckets are read. Software therefore lowers LAST_BUCKET together with a write to TURN_SYNC, so that the next marker loads the count.

At each slot the gate table is read at b, and the slot's fill, tap set, published beam and averaging enable come from that word.

A slot is empty when neither FILL_A nor FILL_B is set, beam-A-only when only FILL_A is set, and beam-B-only when only FILL_B is set.

Chip cycle 0 is the CORE_CLK cycle that begins at the edge releasing the core reset, and slot n occupies chip cycles 6n to 6n+5. A ``turn_mark`` edge that reaches the pin at least three CORE_CLK periods before the end of slot n is taken during slot n.

The pipeline from the slot timer to the result bus has a fixed latency of eight slots: beat 0 of the frame of slot n is launched by the OUT_CLK edge at the start of chip cycle 6(n+8). The frames of slots −8 to −1, sent after the reset, are empty.

Capture and FIFO
----------------

Each DCO period delivers one 12-bit word (interface manual, ADC bus). Two words form a pair (u, d), 24 bits, which is written into an 8-deep asynchronous FIFO with Gray-coded pointers on the DCO edge that completes it.

A pair is written at the falling DCO edge that delivers the low half of its d word, and the Gray write pointer changes at that edge. The read side of partition K takes at most one pair per slot, at its strobe, the CORE_CLK rising edge S that ends chip cycle 6n + 2 + STROBE_PHASE of slot n. The level seen at a strobe is the write pointer, passed through two CORE_CLK flip-flops, minus the read pointer. A pair written at time t counts in the level at strobe S if t < S − 2P − 1 ns and does not if t > S − 2P + 1 ns, P being the CORE_CLK period. The rules at each strobe are:

- CTRL.RUN = 0, or the ADC domain is in reset: no read, READING = 0, the read pointer follows the write pointer (the FIFO counts as empty).
- Not reading and level ≥ 4 + READ_DELAY (CTRL.READ_DELAY of the partition, 0 or 1): reading starts, and this strobe reads a pair.
- Reading and level = 0: UNDERFLOW is set, reading stops, no pair is read.
- Reading and level ≥ 7: OVERFLOW is set, reading stops, the read pointer jumps to the write pointer.
- Reading otherwise: one pair is read.

The write side drops a pair that finds the FIFO full. Each partition starts at its own first strobe that sees 4 + READ_DELAY pairs, so after every restart, and after every underflow or overflow, the delay from its pins to the read is the same as long as its DCO phase to CORE_CLK stays the same. A restart, underflow or overflow leaves no old pair to be read: the read side is reset with the ADC domain, and after an underflow or overflow it waits for new pairs.

The write side leaves reset after the second rising DCO edge after ``adc_rst_n`` and ``rst_n`` are both high. The first word taken is the one whose high half comes at the third rising edge, or the fourth where the synchronizer settles late, and the first pair is the first u word from then on with its d word.

Between electrodes the delay can differ by one slot. The four ADCs sample one bunch at nearly the same time, but their DCO phases differ, and when a strobe falls between two electrodes' writes of that bunch, the early electrode sees four pairs one strobe before the other and reads each bunch one slot earlier. Every sum and difference would then mix two bunches. READ_DELAY = 1 delays an early electrode by one slot. The PEAK register shows in which bucket each electrode sees a lone bunch, and the interface manual gives the alignment procedure.

STROBE_PHASE is set so that the pointer's change does not fall within a CORE_CLK cycle of the strobe's first synchronizer stage.

The pair read at the strobe of slot n, by slot n's CTRL.RUN, is the sample of slot n+1, with that slot's bucket, fill, set and RUN. A slot whose partition read no pair has no sample in that partition.

PEAK holds the largest of \|c_u\| and \|c_d\| (corrected samples, see Baseline) over the slots with a sample since PEAK was last written, and the bucket of the first slot that reached it. Writing PEAK clears both to 0, and a slot compared in the cycle of the write counts as after it.

Baseline
--------

The baseline bank holds, for each bucket b, the u and d baselines B (16-bit signed, units of 1/16 LSB). For a sample x (12-bit signed) of bucket b:

- corrected sample c = x − (B >>> 4), a 13-bit signed value (>>> is an arithmetic shift, rounding toward minus infinity);
- in an empty slot with CTRL.BASE_UPDATE = 1 and a sample present, B becomes B + ((16·x − B) >>> k), with k = BASE_SHIFT, computed in 18 bits and stored in 16 (it cannot overflow).

Both channels use the same rule with their own baseline. The updated word is written back in the same slot.

Crosstalk filters
-----------------

With T = TAPS taps per filter (the partition's parameter, 24 as built), and corrected samples c_u(n), c_d(n) of slot n:

- FIR U: y_u(n) = sat16((2^15·c_u(n) − Σ_k a_k·c_d(n−k)) >>> 13)
- FIR D: y_d(n) = sat16((2^15·c_d(n) − Σ_k b_k·c_u(n−k)) >>> 13)

for k = 0 to T−1, with taps a_k and b_k of the slot's set, signed Q1.15. The sums are exact (34 bits suffice). sat16 saturates to −32768 and 32767. The outputs are in units of 1/4 LSB.

A slot gives an output (``smp_valid`` = 1) only when it and the T−1 slots before it all have a sample, so c(n−k) is always the sample of slot n−k. A slot without a sample gives no output and empties the history: the next T−1 slots with a sample enter the history but give no output, and the T-th gives the first. After the core reset, an ADC restart, an underflow or an overflow, a partition's first T−1 samples therefore give no output. While its ADC domain is in reset a partition sends no output at all, so the up to three slots still in its pipeline when the reset begins are dropped at the output, but they still adapt, because their samples were read before the reset.

Adaptation
----------

Sign-error LMS with a step of 2^−m, m = MU:

- FIR D adapts in beam-A-only slots with CTRL.ADAPT_D = 1, with error e = y_d(n);
- FIR U adapts in beam-B-only slots with CTRL.ADAPT_U = 1, with error e = y_u(n);
- a slot adapts only if it gives an output, its own CTRL.RUN = 1 and no register access to the filter's banks is pending (see the interface manual).

For every tap k of the slot's set, the update is

- b_k ← sat16(b_k + s·(c_u(n−k) >>> m)) for FIR D, a_k ← sat16(a_k + s·(c_d(n−k) >>> m)) for FIR U,

with s = +1 if e > 0, −1 if e < 0 and 0 if e = 0.

The update is delayed by exactly one slot: slot n+1 filters with the taps from before slot n's update, and slot n+2 with taps that include it. Updates are applied in slot order, each saturated, so when slots n and n+1 both adapt one set, the taps after slot n+1 are sat16(sat16(t + Δn) + Δn+1).

The loop schedule that gives this is the plan's: slot n reads tap word w at cycle w (cycles counted from the start of the slot's filter window), the read data is registered at cycle 6, the two multiplier stages take cycles 7 and 8, the slot sum and the error take cycle 9, the new tap is registered at cycle 10, and word w is written at cycle 11+w. Slot n+2 reads word 0 at cycle 12. Port A of a tap bank reads and port B writes, and they never address one word in one cycle.

Combiner
--------

For each electrode K with an output, E_K = (y·GAINK) >>> 14 (18-bit signed), from y_u for beam A and y_d for beam B. The electrodes stand at 45° (E0, upper right), 135° (E1, upper left), 225° (E2, lower left) and 315° (E3, lower right), seen along beam A's direction. For each beam:

- Σ = E0 + E1 + E2 + E3
- ΔX = (E0 + E3) − (E1 + E2)
- ΔY = (E0 + E1) − (E2 + E3)

each a 20-bit signed value. The published beam is A in a beam-A-only slot, B in a beam-B-only slot, and chosen by PUBLISH_B with both beams. A slot is published as a position only when all four electrodes give an output.

Divider
-------

One pipelined divider gives X = ΔX/Σ and Y = ΔY/Σ of the published beam, two divisions a slot. For each, with Δ the difference:

- if Σ ≤ 0 or \|Δ\| ≥ Σ, the quotient is overrange and saturates to +1023 when Δ ≥ 0 and −1023 when Δ < 0;
- otherwise q = floor(\|Δ\|·1024 / Σ), with the sign of Δ (rounding toward zero).

X and Y are 11-bit signed Q1.10. A frame with either quotient overrange is sent with VALID = 0 and counted in OVERRANGE_COUNT and STATUS.OVERRANGE.

Result frame
------------

Every slot sends one frame (interface manual, result bus):

- empty slot, or a slot in which some electrode gives no output: VALID = 0, BEAM = 0, X = Y = 0;
- overrange: VALID = 0, BEAM, saturated X and Y;
- otherwise VALID = 1, BEAM, X, Y.

Averager
--------

Writing AVG_ARM sets AVG_BUSY and clears AVG_DONE. The averager starts at the next slot with bucket 0 and runs for 2^m turns (m = TURNS_LOG2, at most 12), a turn being the slots from one bucket 0 to the slot before the next bucket 0. In each slot of those turns whose gate word has AVERAGE set, it adds the frame's X and Y (sign-extended, as sent, zero for an empty frame) to POS_SUM[b] and the published Σ (zero for an empty frame or a slot without all four outputs) to INT_SUM[b], each a 32-bit signed sum. In the first turn it writes the values instead of adding them. The sums have no count of their own, so a slot that is not empty but lacks an electrode's output adds zeros that bias its bucket's averages toward zero: such a slot in the run sets STATUS.AVG_PARTIAL, and software discards or repeats that run. After the last turn it sets AVG_DONE and clears AVG_BUSY, and the sums stay until it is armed again. A turn marker that restarts the bucket count does not end a turn: the count of turns follows bucket 0.

SPI and the register bus
------------------------

The SPI shift register and bit counter run on SCK and are cleared by ``spi_csn`` high. At the issuing edge of a frame (interface manual, SPI frame) the command, address and write data are copied into held registers that only ``rst_n`` clears, and a toggle request flips. The core takes the request through a two-stage synchronizer and drives the register bus. Read data is written into a CORE_CLK register that the SPI loads into its shift register at the falling edge that follows the 25th rising edge. Bit 31 is driven from the next falling edge. The ten dummy cycles are sized as follows, at 25 MHz SCK: synchronizer and decode 4 CORE_CLK cycles, transport to the partition and back 4, the partition's answer at most 24 (four slots, interface manual, Register access timing), read data register 2, in all 34 cycles (227 ns), against 380 ns from the issuing edge to the falling edge that loads the data.

Resets
------

``rst_n`` asserts every reset of the chip asynchronously. Each domain releases through its own two-stage reset synchronizer: CORE_CLK in the top, each ADC_DCO in its partition. The partitions' ``rst_n`` is released one CORE_CLK cycle after the core reset, from a register for each partition, so a partition misses the ``slot_start`` of slot 0, in which nothing is processed because CTRL.RUN is 0 after the reset. ADC_RESTART bit K asserts the ADC domain reset of partition K (``adc_rst_n``) from a CORE_CLK register. The reset and test behaviour at the pins is in the interface manual.

Every register of the partition has a reset. At the top the data path registers and read data registers below have none. They keep loading on their clocks while ``rst_n`` is low, and they hold no defined value until the data path loads them.

.. list-table::
   :header-rows: 1

   * - instance
     - registers without a reset
     - flip-flops
   * - ``u_core.u_combiner``
     - every register: ``sample``, ``product_high``, ``product_low``, ``electrode``, ``sum_03``, ``sum_12``, ``sum_01``, ``sum_23``, ``sigma``, ``delta_x``, ``delta_y``
     - 432
   * - ``u_core.u_divider``
     - every register
     - 570
   * - ``u_core.u_frame_builder``
     - ``x_quotient``, ``x_overrange``
     - 12
   * - ``u_core.u_slot_timer.u_gate_table``
     - ``count_word``, ``offset_word`` (gate words), ``rdata`` (register read data)
     - 34
   * - ``u_core.u_averager``
     - ``pos_old``, ``int_old``
     - 96
   * - total
     -
     - 1,144 of the top's 1,822

Register writes that change the data path
-----------------------------------------

PAIR_SHIFT and STROBE_PHASE (the partition's CTRL bits 3 and 6:4) set the pair boundary and the strobe. A change of either while the FIFO is read can lose one pair or read one twice, which moves the partition's delay from its pins by one slot. The partition therefore takes both fields only while its ADC domain is held in restart. The guard is ``u_adc_running``, a two-stage CORE_CLK synchronizer of ``adc_rst_n``. A CTRL write in a cycle in which it reads 0 loads every field of CTRL. A write in a cycle in which it reads 1 loads ADAPT_U, ADAPT_D, BASE_UPDATE and READ_DELAY and leaves PAIR_SHIFT and STROBE_PHASE at their old values, and a read of CTRL returns the values in force. How the other fields act within a slot is given in the interface manual (section Register writes that change the data path).

Release 1.4's silicon has no guard and takes both fields at every write. The top's REVISION register tells the two apart (interface manual, section Top registers).

Restart boundary
~~~~~~~~~~~~~~~~

The guard and the ADC domain leave the restart through different synchronizers. ``u_adc_running`` reads 1 from the second CORE_CLK edge after ``adc_rst_n`` rises. The FIFO's write side is released later, by a two-stage synchronizer on the DCO, and PAIR_SHIFT reaches the pairing logic through a two-stage synchronizer of its own on the DCO, which is not reset by the restart. A write accepted close to the release can therefore reach the pairing logic after the write side has started, and pairs of the old pairing then enter the FIFO.

At the partition's ports a CTRL write must not fall within 16 CORE_CLK cycles (106.7 ns at 150.0 MHz) before or after a change of ``adc_rst_n``. The write is counted at the CORE_CLK edge at which the partition's pin register samples its ``reg_req``. The spacing that each case needs is derived below at the DCO's 20.0 ns period.

.. list-table::
   :header-rows: 1

   * - case
     - path
     - spacing needed
   * - write after a rise
     - ``u_adc_running``'s first stage takes the rise at the first CORE_CLK edge after it, or at the second where that stage settles late, and the synchronizer reads 1 one edge later. The CTRL register loads one edge after the pin register, so a write sampled up to the second edge after the rise can still be accepted.
     - 3 cycles
   * - write before a rise
     - The change reaches the CTRL register one cycle after the pin register samples the write and crosses to the DCO side within the 6.0 ns bound between CORE_CLK and ADC_DCO. The PAIR_SHIFT synchronizer then takes up to three DCO periods: one to its first edge, one more where its first stage settles late, and one for the second stage. That is 6.7 + 6.0 + 3 × 20.0 = 72.7 ns. The write side's own release, at least one DCO period after the rise, is not counted.
     - 72.7 ns, 11 cycles
   * - write around a fall
     - The write side is reset at once, so no change can meet a pair. A write before the fall is rejected, and a write sampled up to the second edge after the fall can be rejected too, because ``u_adc_running`` still reads 1.
     - none for the data path, 3 cycles for the write to be taken

The worst case leaves 34.0 ns of the 16 cycles, more than one DCO period. STROBE_PHASE acts on CORE_CLK alone and is in force one cycle after the write, and after a release the FIFO reads nothing before it holds four pairs, so it adds no case of its own.

The top's register bus keeps the rule, because ADC_RESTART and a partition's CTRL are written by different SPI frames, which are issued at least 680 ns apart (interface manual, section Register access timing). The partition's pin register samples a CTRL write at the fourth CORE_CLK edge after its issuing SCK edge, and the top's register that drives ``adc_rst_n`` loads at the fifth. Either can come one edge later where the request synchronizer settles late, and the top times the reset into the partition's pin within one CORE_CLK cycle, against the setup arc of the partition's timing view. The spacing at the partition's ports is therefore at least 680 − 4 × 6.7 = 653 ns. A testbench assertion at the partition's ports checks the rule (test plan, section Assertions).

Test
----

Two pins select the test logic. ``test_mode`` = 1 selects the test clock multiplexers, which clock the ADC_DCO domain of each partition and the SCK and OUT_CLK domains of the top from CORE_CLK, and the reset bypass, which takes each asynchronous reset straight from ``rst_n``. The top then drives the partitions' ``rst_n`` and ``adc_rst_n`` from ``rst_n`` as well. The SPI's bit counter, shift registers and ``spi_miso`` register are then cleared by ``rst_n`` alone, because the tester holds ``spi_csn`` high, which would otherwise hold them clear. ``test_mode`` opens no clock gate by itself. ``scan_en`` = 1 selects the scan input of each scan flip-flop. The test enable of each clock gate is ``test_mode`` AND ``scan_en``, which gives three modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock gates
     - clocks
   * - functional
     - 0
     - 0
     - follow their enables
     - each domain its own
   * - shift
     - 1
     - 1
     - open
     - CORE_CLK for every domain, 25 MHz
   * - capture
     - 1
     - 0
     - follow their enables
     - CORE_CLK for every domain, 25 MHz

In the functional mode ``scan_en`` has no effect on the gates. It still selects the scan path, so it must be 0 in normal operation. In shift five chains shift on CORE_CLK, chain K (0 to 3) through ``u_electrodeK`` and chain 4 through the top. Each chain ends in a lockup latch after its falling-edge flip-flops, so that ``scan_out`` changes only after a rising edge (interface manual, section Pin states by mode). In capture the logic of all domains runs on CORE_CLK, and a gated register loads only when its enable is true, as in the functional mode. The CORE_CLK waveform in both test modes is given in the interface manual, section Pin timing.

The tester changes its inputs only in the windows below, counted from a rising CORE_CLK edge at the pin. The functional inputs are held at their idle levels in shift and capture (interface manual, section Pin states by mode).

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
   * - ``scan_in``
     - 6 to 8 ns after the edge
     - 6 to 8 ns after the edge
   * - ``scan_en``
     - held 1
     - 6 to 12 ns after the edge
   * - ``rst_n``
     - held 1
     - 6 to 8 ns after the edge

A capture cycle begins when ``scan_en`` falls in its window after the last rising shift edge. The falling-edge registers (the FIFO write side and pairing flip-flop of each partition, and the SPI's transmit registers) capture at the following falling edge, and the rising-edge registers at the rising edge after it. ``scan_en`` then rises in its window, and the next falling and rising edges shift. In capture every path is timed on CORE_CLK at the 40 ns period, so any number of capture cycles may follow each other.

In both test modes ``rst_n`` low clears every register that has a reset, in every domain, asynchronously through the bypass and with no synchronizer. The registers without a reset (section Resets) go on loading while ``rst_n`` is low. In shift the tester holds ``rst_n`` high. In capture it may pulse ``rst_n`` low to test the clears. The shortest pulse is one capture cycle, in which ``rst_n`` falls in its window after one rising edge, stays low across at least the next rising edge, and rises in its window after a later one. Its assertion and release are timed against CORE_CLK, and so are the paths from the clears into registers that capture in the same cycle.

The SRAMs are clocked by CORE_CLK in every mode, and in test mode their inputs come from scan flip-flops, so shift writes and reads them at random. Their contents after a test are not defined, and in capture the registers that take their read data capture values that depend on the shift history. Patterns must treat these registers as unknown. No SRAM bypass is built.

.. list-table::
   :header-rows: 1

   * - level
     - instance
     - registers behind SRAM read data
   * - partition
     - ``u_taps``
     - ``read_word`` (port A of the tap banks), ``port_b_rdata_held`` (port B)
   * - partition
     - ``u_baseline``
     - ``read_data``
   * - top
     - ``u_core.u_slot_timer.u_gate_table``
     - ``count_word``, ``offset_word``, ``rdata``
   * - top
     - ``u_core.u_averager``
     - ``pos_old``, ``int_old``
