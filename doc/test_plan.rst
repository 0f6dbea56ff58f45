Test plan
=========

The bunch separator is verified by one testbench of the whole chip (``tb/bpm_chip_tb.sv``), which drives the pins from a list of timed commands and checks every result frame and every register read against the reference model (``model/bpm_model.py``). ``tests/cases/gen_cases.py`` writes each run's commands, ADC data and expected frames and reads (``tests/cases/*.hex``) from the model. Where the model cannot place an event in one slot, it gives up to four candidate outcomes, and the testbench keeps those that every check so far has matched. Two more benches check the chip alone: ``tb/reset_xprop_tb.sv`` starts it from unknown values (``make reset-xprop``), and ``tb/scan_shift_tb.sv`` shifts the five scan chains of the final netlists (``make scan-shift``). ``tb/restart_spacing_tb.sv`` drives one partition at its own ports (``make restart-spacing``, section Assertions).

Runs
----

The runs of the chip's testbench are listed in ``designs/bpm_chip.json`` and selected by ``+test=NAME``. The partition's sign-off runs the same testbench with every run but ``marker`` (``designs/electrode.json``). Sign-off's gate-level check repeats every run on the synthesized and the final netlist, from three random start states and from all ones. Sign-off takes at most twelve runs of a bench, so the tap writes that were the run ``tapwrite`` up to release 1.4 are the second epoch of ``access``.

Every run sets STROBE_PHASE and PAIR_SHIFT as the start-up procedure of the integration notes does, with the partition's ADC domain held by CTRL.ADC_RESTART, because a CTRL write while the domain runs leaves both fields. After each ``rst_n`` the testbench reads U_LARGER in a beam-A-only bucket and takes as found the PAIR_SHIFT that pairs the stimulus correctly. It writes bit 3 of every partition CTRL against that value and reads it back so, which makes the model's PAIR_SHIFT 0 for the correct pairing and 1 for the boundary one DCO period off.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - every kind of gate word over 3,400 slots of beam traffic, two averaging runs of 2 and 4 turns over sums holding junk, a marker armed again to restart the count at bucket 5 during a run, baseline updates, a baseline read between two updates of its bucket, tap read-back
   * - ``taps``
     - TAPS = 24, consecutive adapting slots on one set and set changes between them, six fast pairs that leave partition 2 reading at a level of six, tap read-back
   * - ``access``
     - tap reads and writes over SPI while FIR D adapts in every slot, at four places, and a baseline that takes the corrected sample to 2048 and beyond, then after a reset two tap writes while FIR D adapts in every slot, with the check that each written value takes every later step
   * - ``registers``
     - every register and memory written and read, unmapped addresses, reserved bits, PEAK and TURN_SYNC, writes whose ``spi_csn`` rises 1, 2 and 21 ns after the last SCK edge and stays high for 40 ns, frames abandoned after 30 and 47 edges, then after a reset: underflow and overflow of every FIFO, write 1 to clear, LAST_BUCKET = 0 and averaging over 2^7 and 2^12 turns
   * - ``restart``
     - each partition's ADC domain restarted alone in mid-traffic, then all four, the release write with ``spi_csn`` high for the minimum 40 ns and a read right after it, the top's READING bits during each restart and after it
   * - ``resets``
     - ``rst_n`` alone in mid-traffic, then random register traffic, all four ADC_RESTART bits set, a frame abandoned, ``spi_csn`` high for 40 ns and ``rst_n`` low for 100 ns together, then ``test_mode`` high for 16 slots with ``scan_en`` low, after which every partition must report OVERFLOW (each ADC domain runs on CORE_CLK in test mode, three pairs a slot)
   * - ``limits``
     - taps saturating in both filters, U_LARGER with \|d\| of 1024 and more, sixteen pairs between two strobes that overfill the FIFO and set every FIFO_FAULT bit of the top, then after a reset the divider's overrange and rounding cases
   * - ``alignment``
     - one electrode writing each pair 20 ns ahead with a strobe between, PEAK, READ_DELAY with a restart of two consecutive writes, TURN_OFFSET and TURN_SYNC, then PEAK read twice with smaller samples between and twice with a larger peak, a tie and zeros between, so that a read that clears PEAK fails
   * - ``marker``
     - twelve marker edges 2.5 to 5.5 CORE_CLK periods into a slot, markers two slots late and early, TURN_SLIP and its clearing, a new TURN_OFFSET armed by TURN_SYNC, BUCKET reads, then LAST_BUCKET raised to 16 by writes held from one cycle before to five cycles after the first cycle of a slot of bucket 15, and GAIN2 writes held from chip cycle 6n + 27 to 6n + 31 for a slot n with beam A, which place X and Y on either side of the write
   * - ``recovery``
     - partition 1 through an ADC restart with four pairs queued, an underflow and an overflow, with the check that each start gives the latency of the start rule, the top's FIFO_FAULT1 after the underflow, after the overflow and after both are cleared
   * - ``partial``
     - partition 2 restarted during a 16-turn averaging run, AVG_PARTIAL, no adaptation without an output, a clean run after arming again, then the full bucket range: all 256 gate words written, LAST_BUCKET = 255, every baseline set by one update with BASE_SHIFT = 0, beam-A-only and beam-B-only buckets from 64 up with baseline updates between them, a two-turn average and reads of sums and baselines above bucket 63
   * - ``guard``
     - REVISION and the address after it, CTRL writes of PAIR_SHIFT and STROBE_PHASE while the ADC domains run and while one is held, each read back, the start-up phase search on a DCO with a planted phase, and CTRL writes while ``rst_n`` is low and in the first frame after it (section CTRL writes and REVISION)

Every run also checks that the result bus sends a frame every slot with no gap and at the right cycle, that the frames of slots −8 to −1 after each reset are empty, and that ``spi_miso`` is low outside read data.

Assertions
----------

The RTL holds concurrent assertions for faults that no output shows. They run in every run of the testbench, in ``reset_xprop_tb`` and, for the partition's, in ``restart_spacing_tb``, and a run in which one fails does not pass. In four-state runs an enable, reset or read data that is still unknown passes, because every register is unknown until the first reset.

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - checks
   * - ``gated_edge_enabled``
     - ``clock_gate``
     - a rising edge of the gated clock comes with the enable high, as the gate's latch sampled it, in every mode but shift, where the test enable (``test_mode`` AND ``scan_en``) holds the gate open
   * - ``*_idle_in_reset``, one per gate
     - ``electrode``, ``electrode_baseline``, ``electrode_regs``, ``electrode_taps``
     - the enable of each of the partition's 28 gates is low at every falling clock edge while ``rst_n`` is low with ``test_mode`` low, so that no gated group loads in reset, since ``rst_n`` clears every enable. Checked at the falling edge, the rule holds from the first rising edge in reset, before which a random start state (sign-off's gate-level runs) leaves the enables undefined. A first version checked the gated clock's edges and failed at the first edge from random start states
   * - ``write_keeps_rdata``
     - the four SRAM wrappers (port B of the tap banks)
     - a write leaves the read data of the last read, so the wrappers never write through
   * - collision check
     - ``sram_2p_256x32``
     - port A and port B never address one word in one cycle
   * - ``ctrl_write_apart_from_restart``, ``g_restart_spacing[1..16]``
     - ``electrode``
     - at the partition's ports no CTRL write (``reg_req`` and ``reg_we`` with ``reg_addr`` = 0) comes within 16 CORE_CLK cycles before or after a change of ``adc_rst_n``, outside ``rst_n`` and test mode. The write counts at edge t, at which the pin register samples it, and a change at the first edge that samples the new level. The check fails for a change seen at edge t − 15 to t, that is up to 16 cycles before the write (``ctrl_write_apart_from_restart`` and ``ctrl_write_after_restart`` at distances 1 to 15, the instance at 16 checks nothing), and for one seen at edge t + 1 to t + 16, less than 16 cycles after it (``restart_after_ctrl_write`` at distances 1 to 16). A write accepted in the cycles after a release, while ``u_adc_running`` still reads 0, would reach the DCO side's PAIR_SHIFT synchronizer after the domain left reset (specification, section Restart boundary). The top keeps the rule, since ADC_RESTART and a partition's CTRL come in different frames at least 680 ns apart, so only a forced input fails it

Each of the following was applied by hand to a copy of the RTL and run in the partition's eleven runs of release 1.2 (sign-off's bench build, repeated from its command files). Sign-off's mutant runs read the RTL without its assertions, so these faults count there only where an output changes (section Surviving mutants).

.. list-table::
   :header-rows: 1

   * - fault
     - failing runs
     - first failed assertion
   * - test pin inverted at the SCE pin of ``u_taps.g_delay[1].g_stage[1].u_gate``
     - all
     - ``gated_edge_enabled`` of that gate at the first clock edge
   * - ``u_taps.tag`` never reset
     - ``resets``
     - ``stage_idle_in_reset`` of ``g_delay[0].g_stage[0]`` at the first falling edge after the first mid-traffic ``rst_n`` (439.083 us), then FIR U's other stages and candidate sums in all four partitions
   * - the baseline bank's ``~we`` stuck at 1 (``sram_1p_256x32``)
     - ``access``, ``partial``, ``registers``, ``workload``
     - ``write_keeps_rdata`` of ``u_electrode2.u_baseline.u_bank`` (``access``), of the top's ``u_intensity_sums`` (``registers``, ``workload``)
   * - a tap bank's ``~b_we`` stuck at 1 (``sram_2p_256x32``)
     - all but ``alignment``
     - ``write_keeps_rdata`` of ``u_taps.g_bank[0].u_bank``
   * - enable stuck at 1 at ``u_taps.g_delay[0].g_stage[2].u_gate`` or at ``u_slot_gate``
     - all
     - ``stage_idle_in_reset`` or ``slot_idle_in_reset`` in every reset (run with the first version of the check)

The tags carry a slot's adapt bits whatever CTRL.ADAPT_U and ADAPT_D say, so the first reset of ``resets`` finds FIR U's bits in flight although adaptation is switched off before it. Its later resets come with every ADC domain restarted and no output, and no adapt bit is in flight. The tag fault is therefore caught at one reset of one run. The simulator of sign-off's bench starts every register at zero, so the top's reset synchronizer holds the partition in reset from the first edge, and a gate that is open then fails at once.

The restart spacing has a bad input in the testbench, compiled only with the define ``RESTART_SPACING_BAD``. It forces a CTRL write onto partition 1's ports for one cycle, five cycles after the second rise of its ``adc_rst_n``. In ``guard`` the check fails there, at ``g_restart_spacing[5].ctrl_write_after_restart`` of ``u_electrode1`` at 172,532.745 ns, and every other check of the run passes. The normal runs never define it. With the distances given in the table above, a four-state run of ``guard`` with the define (seed 1, 8 s) fails at the same assertion and time, with every frame and read matched, and ``guard`` and ``restart`` without it pass (8 s and 6 s).

The partition's own bench drives one ``electrode`` at its ports from the rule of the specification (section Restart boundary), with CORE_CLK at 6.666 ns, a running ADC_DCO and ``rst_n`` low for 100 ns. Its good writes lie just outside the spacing and its bad input just inside it.

.. list-table::
   :header-rows: 1

   * - case
     - change of ``adc_rst_n``
     - write sampled at
     - distance
   * - write after a fall, write after a rise
     - 2 ns after edge e0
     - e0 + 17
     - 111.3 ns
   * - write before a fall, write before a rise
     - 2 ns after edge w + 16
     - w
     - 108.7 ns
   * - bad input, write after a rise
     - 0.5 ns after edge e0
     - e0 + 16
     - 106.2 ns

Every write must be answered, and a read of CTRL after it must show the fields that the guard lets through (specification, section Register writes that change the data path). The bad input is compiled only with the define ``RESTART_SPACING_INSIDE_BAD``. ``make restart-spacing`` runs the bench with TAPS = 8 and 24 and passes only if every run passes. ``make restart-spacing-bad`` runs the bad input at both sizes and passes only if each run stops at ``g_restart_spacing[15].ctrl_write_after_restart`` and at no check before it. Both pass, the bad input failing at 2,696.397 ns, and each run takes under a second. On the RTL of commit 7754b77 the good cases fail at ``g_restart_spacing[16].ctrl_write_after_restart``, at 569.943 ns (the write after the fall) and at 1,036.563 ns (after the rise), with TAPS = 8 and 24 alike. In Verilator the bench passes and fails at the same assertions. A read-back with the guard's fields left out of the expected value was seen to fail the bench.

CTRL writes and REVISION
------------------------

The run ``guard`` checks release 1.5's change from the specification (section Register writes that change the data path) and the interface manual's REVISION register. It holds three epochs.

In the first, after the start-up of every run, REVISION is read, written and read again, and the address after it is read. CTRL of all four partitions is then written with READ_DELAY set, PAIR_SHIFT inverted and a STROBE_PHASE that would take that partition's pairs one slot away, while every ADC domain runs. The read-back must show READ_DELAY and the old PAIR_SHIFT and STROBE_PHASE, STATUS must show READING and U_LARGER, and every frame must stay as the model gives it. Partition 1 is then held and written with the moving STROBE_PHASE, and partition 2 is written in the same hold while its own domain runs. After the release the frames show partition 1's pairs one slot away. A second hold moves partition 1's pair boundary by one DCO period, with a constant input of u = 600 and d = 60, so that U_LARGER reads 0, and a third returns the boot's values.

In the second epoch the DCO of partition 2 sends every odd pair 3.33 ns early, so that alternate pairs fall either side of one strobe's counting edge (the planted phase). The phase search of the integration notes runs on partition 2: for each step from 0 to 5 ADC_RESTART is set, STROBE_PHASE written and the restart cleared, and STATUS is read once for READING and twice more for LEVEL, in slots of either parity. At the planted step LEVEL alternates between 4 and 5 from slot to slot, and the model leaves those reads unchecked; at every other step LEVEL must read 4. The testbench takes the one step at which LEVEL changed, writes the phase three steps away by the same three writes, and the read-back and later frames must match the model's phase. The planted step depends on the DCO's phase against the slot after that epoch's reset, and in the cases as generated it is step 1, so the search sets phase 4.

In the third, two frames are sent while ``rst_n`` is low (a CTRL write of partition 3 and a TOP_CTRL write), and the first frame that the interface manual allows after the rise, 100 ns later, writes partition 0's CTRL with every bit but ADAPT_D set (0xFD). The read-back must show ADAPT_U, BASE_UPDATE and READ_DELAY only (0x85), and partition 3's CTRL and TOP_CTRL must read 0. Partition 0 is then held and written, and its read-back shows every field.

Two edits of the generated commands showed that the frames check the values in force, and not the read-back alone. With partition 1's held write of the moving phase replaced by its old phase, the first frame error came at frame 11444, 1.6 us after the release. With the held write of the inverted pairing replaced by the correct pairing, it came at frame 11911, also 1.6 us after the release.

.. list-table::
   :header-rows: 1

   * - check in ``guard``
     - on release 1.4's RTL
   * - REVISION reads 1 after a write
     - fails, 0x00D reads 0
   * - 0x00E reads 0
     - passes
   * - CTRL writes while every domain runs: read-back, READING and U_LARGER, frames
     - fails: the read-back shows the new fields, partition 2's LEVEL reads 3, and the frames fail from 0.7 us after the first write to the end of the epoch
   * - partition 2 written while partition 1 is held
     - fails, the read-back shows the new fields
   * - partition 1 held: strobe, pairing and their return
     - its reads pass, and its frames fail with the rest of the epoch
   * - phase search with the planted phase
     - passes, the search finds step 1 and sets phase 4
   * - frames while ``rst_n`` is low are not taken
     - passes
   * - CTRL write in the first frame after ``rst_n``
     - fails, the read-back shows every field

The runs below were made on the RTL of commit 356250d with the cases as generated here. The simulator runs four-state, with the SRAM cores in two states and random contents. Without that, ``partial`` fails in its full bucket range on release 1.4's own RTL, bench and cases too, because baseline words above bucket 15 are never written before their first update with BASE_SHIFT = 0, and four-state arithmetic keeps them unknown where sign-off's two-state simulator finds 16 times the offset.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - all twelve runs, RTL
     - pass
   * - all twelve runs, RTL with the assertions of the restart spacing
     - pass, no assertion fails
   * - ``guard`` with the bad input ``RESTART_SPACING_BAD``, RTL with those assertions
     - fails: ``g_restart_spacing[5].ctrl_write_after_restart`` of ``u_electrode1`` at 172,532.745 ns. In sign-off's bench build (with ``guard`` and ``restart`` as its runs) both fail at the same assertion, at 237 ns
   * - all twelve runs, release 1.4's RTL (commit b22db25)
     - ``guard`` fails with 945 errors, the other eleven pass
   * - all twelve runs, the final netlists of both levels after the metal change, cells from Liberty at zero delay
     - pass
   * - ``guard``, release 1.4's final netlists of both levels
     - fails with the same 945 errors as release 1.4's RTL
   * - sign-off's bench and coverage checks, chip
     - pass, 20 of 20 and 3 of 3 items, 99.82% of lines and 99.53% of branches
   * - sign-off's bench and coverage checks, partition
     - pass, 15 of 15 and 3 of 3 items, 99.65% of lines and 99.02% of branches
   * - sign-off's design check, both levels
     - pass, 14 of 14 items, with twelve runs at the chip and eleven at the partition
   * - sign-off's mutant check, partition
     - open: 25 of 30 (83.3%, bar 85%) and 18 of 20 in control logic (90%), the survivors of section Surviving mutants

Among the errors of ``guard`` on release 1.4's RTL are these lines, one of each kind.

.. code-block:: text

   407649.469 ns: error: read 0 of 0x000d gave 0x00000000, expected 0x00000001 under mask 0xffffffff
   425489.389 ns: error: read 3 of 0x1000 gave 0x000000b8, expected 0x00000090 under mask 0xffffffff
   439769.389 ns: error: read 9 of 0x3003 gave 0x000000c3, expected 0x000000c4 under mask 0xffffffff
   454449.229 ns: error: read 12 of 0x3000 gave 0x00000008, expected 0x00000040 under mask 0xffffffff
   679996.427 ns: error: read 40 of 0x1000 gave 0x000000fd, expected 0x00000085 under mask 0xffffffff

The netlists were written from the final databases that the metal change's flow variant had written before commit 0587107, as the scan benches write them (physical cells left out), with flip-flops and latches from the slow corner's Liberty and the clock gate's model from ``tests/models``. On the netlists, starting from unknown values, the other eleven runs took 22 to 51 s each and ``guard`` 137 s under load. Sign-off's gate-level check, which repeats every run from random start states on the synthesized and final netlists, was not run.

Requirements
------------

Covered means that the run was read and seen to do what the row says, and that the testbench compares its outcome. Partly names what is left out.

.. list-table::
   :header-rows: 1
   :widths: 12 46 20 22

   * - section
     - requirement
     - runs
     - state
   * - Slots
     - a slot every six cycles from the first cycle after the core reset, never skipped
     - every run
     - covered
   * - Slots
     - the bucket count runs 0 to H − 1 and wraps
     - every run (H = 16), ``registers`` (H = 1), ``partial`` and ``marker`` (H = 256 and 17)
     - covered
   * - Slots
     - an armed marker edge gives the next slot TURN_OFFSET and disarms the marker, the core reset and TURN_SYNC arm it
     - ``marker``, ``workload``, ``alignment``
     - covered
   * - Slots
     - an edge while not armed only checks the count, TURN_SLIP when it is more than one off
     - ``marker``
     - covered
   * - Slots
     - an edge in the cycle of a TURN_SYNC write is judged by the state before it, and the marker stays armed
     - none
     - not covered
   * - Slots
     - ``turn_mark`` already high when the core reset ends counts as an edge
     - none
     - not covered
   * - Slots
     - an edge at least three CORE_CLK periods before the end of slot n is taken in slot n
     - ``marker``
     - covered
   * - Slots
     - with LAST_BUCKET lowered below the count, the count runs on to 255 before it wraps
     - none, ``registers`` lowers it only where the count stays below
     - not covered
   * - Slots
     - TURN_OFFSET above LAST_BUCKET
     - none
     - not defined by the specification, not tested
   * - Slots
     - the gate word of bucket b gives the slot's fill, set, published beam and averaging
     - ``workload``, ``taps``, ``partial``
     - covered
   * - Slots
     - latency of eight slots, frames of slots −8 to −1 empty
     - every run
     - covered
   * - Capture and FIFO
     - one 12-bit word a DCO period, high half at the rising edge, u and d paired, the pair written at the falling edge
     - every run
     - covered
   * - Capture and FIFO
     - a pair counts in the level at a strobe when written more than 2P + 1 ns before it, and not when less than 2P − 1 ns
     - every run
     - partly: every pair is kept at least 1.5 ns from the threshold, the 2 ns window itself is not exercised
   * - Capture and FIFO
     - CTRL.RUN = 0 or the ADC domain in reset: no read, the FIFO counts as empty
     - every run (start-up), ``restart``, ``recovery``
     - covered
   * - Capture and FIFO
     - reading starts at a level of 4 + READ_DELAY
     - ``recovery`` (latency checked at each start), ``alignment``
     - covered
   * - Capture and FIFO
     - underflow sets UNDERFLOW and stops reading
     - ``registers``, ``recovery``
     - covered
   * - Capture and FIFO
     - a level of 7 sets OVERFLOW, stops reading and moves the read pointer to the write pointer
     - ``registers``, ``recovery``, ``limits``
     - covered
   * - Capture and FIFO
     - the write side drops a pair that finds the FIFO full
     - ``limits``
     - covered
   * - Capture and FIFO
     - after a restart, underflow or overflow no old pair is read and the delay from the pins is the same
     - ``recovery``
     - covered
   * - Capture and FIFO
     - READ_DELAY delays an early electrode by one slot, PEAK shows the bucket of a lone bunch
     - ``alignment``
     - covered
   * - Capture and FIFO
     - STROBE_PHASE sets the strobe, 6 and 7 act as 5
     - ``restart`` (0, 2, 5, 7), every other run (1, 3, 4, 6 and others)
     - covered
   * - Capture and FIFO
     - the pair read at the strobe of slot n is the sample of slot n+1
     - every run
     - covered
   * - Capture and FIFO
     - PEAK holds the largest magnitude and the first bucket to reach it, a write clears it
     - ``alignment``, ``registers``, ``recovery``
     - covered
   * - Capture and FIFO
     - a slot compared in the cycle of the PEAK write counts as after it
     - none
     - not covered
   * - Baseline
     - corrected sample c = x − (B >>> 4)
     - every run, ``access`` (B of −1100 LSB)
     - covered
   * - Baseline
     - update in empty slots with BASE_UPDATE and a sample, by BASE_SHIFT, written back in the slot
     - ``workload``, ``partial``
     - covered
   * - Crosstalk filters
     - FIR U and FIR D over TAPS = 24 taps of the slot's set, exact sums
     - ``workload``, ``taps``, ``access``
     - covered
   * - Crosstalk filters
     - sat16 of the filter outputs
     - none
     - not covered: a count of the model's saturations over all twelve runs finds none
   * - Crosstalk filters
     - an output only with TAPS consecutive samples, a slot without one empties the history
     - ``recovery``, ``partial``, ``restart``
     - covered
   * - Crosstalk filters
     - no output while the ADC domain is in reset, the slots in flight dropped but adapting
     - ``partial``
     - covered
   * - Adaptation
     - FIR D adapts in beam-A-only slots with ADAPT_D, FIR U in beam-B-only slots with ADAPT_U, by the sign of the error
     - ``taps``, ``workload``, ``access``
     - covered
   * - Adaptation
     - a slot adapts only if it gives an output and no register access to the filter is pending
     - ``partial``, ``access``
     - covered
   * - Adaptation
     - a slot adapts only with CTRL.RUN = 1
     - none: no run gives an output from a slot taken with RUN = 0, and sign-off's mutant check left the partition's RUN term of the adaptation (``context_run``) inverted as a survivor
     - not covered
   * - Adaptation
     - taps saturate at each step, steps applied in slot order, the update one slot late
     - ``taps``, ``limits``
     - covered
   * - Adaptation
     - port A and port B never address one word in one cycle
     - every run, by the tap bank wrapper's assertion
     - covered
   * - Combiner
     - E_K from the gains, sums and differences, the published beam by fill and PUBLISH_B
     - ``workload`` (random gains), ``limits``
     - covered
   * - Combiner
     - a position only when all four electrodes give an output
     - ``restart``, ``partial``
     - covered
   * - Divider
     - Σ ≤ 0 or \|Δ\| ≥ Σ saturates to ±1023, VALID = 0, counted
     - ``limits``
     - covered
   * - Divider
     - q = floor(\|Δ\|·1024 / Σ) with the sign of Δ
     - ``limits``, ``workload``
     - covered
   * - Result frame
     - empty, overrange and valid frames, beat format
     - ``limits``, ``workload``, ``partial``
     - covered
   * - Result frame
     - data at the pins 1.0 ns after and 5.0 ns before the ``res_clk`` edge
     - every run at zero delay, sign-off's timing at every corner
     - covered by the timing, the testbench sees no pad delay
   * - Averager
     - AVG_ARM sets AVG_BUSY and clears AVG_DONE, the run starts at the next bucket 0 and lasts 2^m turns, the first turn writes
     - ``workload``, ``registers``
     - covered
   * - Averager
     - TURNS_LOG2 above 12 acts as 12
     - ``registers`` (13)
     - covered
   * - Averager
     - only buckets with AVERAGE are summed, empty frames add zero
     - ``workload``
     - covered
   * - Averager
     - AVG_PARTIAL for a slot lacking an electrode's output
     - ``partial``
     - covered
   * - Averager
     - a marker that restarts the count does not end a turn
     - ``workload``
     - covered
   * - Averager
     - arming while a run is busy
     - none
     - not covered
   * - SPI
     - frames, read data timing, ``spi_miso`` low outside read data
     - every run, ``registers``
     - covered
   * - SPI
     - ``spi_csn`` clears only the bit counter and shift register, the held command completes
     - ``registers``
     - covered
   * - SPI
     - a frame abandoned before its issuing edge issues nothing
     - ``registers``, ``resets``
     - covered for write frames, not for read frames
   * - SPI
     - a read abandoned after its issuing edge is still carried out
     - none
     - not covered
   * - SPI
     - the dummy cycles cover the slowest access
     - ``access``
     - covered
   * - Resets
     - ``rst_n`` asserts every reset, each domain releases through its own synchronizer, the partitions one cycle after the core
     - every run, ``resets``, ``reset_xprop_tb``
     - covered
   * - Resets
     - ADC_RESTART bit K resets ADC domain K
     - ``restart``, ``recovery``, ``partial``, ``alignment``
     - covered
   * - Test
     - with ``test_mode`` = 1 every flip-flop on CORE_CLK and every reset from ``rst_n``, five chains shift
     - ``scan_shift_tb`` on the final netlists (``make scan-shift``)
     - covered
   * - Test
     - in capture every domain runs on CORE_CLK, each gate follows its enable, and each register loads what the RTL's register loads
     - the capture proof of each level (``make equiv-capture``, section Equivalence), the scan bench's capture cycles (section Scan)
     - partly: the capture proof shows each register loading what the RTL's loads, and the scan bench's capture cycles check the gates against the specification (all 28 of the partition's gates and 15 of the top's 19 seen with their enable low and high in the release 1.3 run)
   * - Test
     - in test mode ``spi_csn`` held high does not clear the SPI's bit counter and shift registers
     - ``scan_shift_tb``, whose chain 4 passes through them with ``spi_csn`` = 1
     - covered
   * - Test
     - the tester's window for ``scan_in``, ``scan_en`` and ``rst_n``, and CORE_CLK at 40 ns with a high time of 20 ns within 1 ns
     - sign-off's timing in shift and capture at both levels, ``make flat-timing``
     - partly: the timing takes a high time of exactly 20 ns, and the benches see no pad delay
   * - Test
     - the shortest ``rst_n`` pulse in test mode, one capture cycle
     - none
     - not covered
   * - Interface
     - reserved bits read 0, unmapped addresses read 0, access types
     - ``registers``
     - covered
   * - Interface
     - reset values
     - ``reset_xprop_tb`` (ID, BASE_SHIFT, the pins in reset), ``resets`` (GAIN1)
     - partly: every other register is written at start-up before it is read
   * - Interface
     - STATUS bits 15:8 show each partition's READING and UNDERFLOW or OVERFLOW, four or five slots after its own STATUS
     - ``restart``, ``partial`` (READING at 0), ``recovery``, ``limits`` (FIFO_FAULT at 1), every STATUS read
     - partly: a read is checked against the model over a window of slots, so the slot in which each bit follows is not checked
   * - Interface
     - write 1 to clear of every sticky bit
     - ``registers``, ``marker``, ``limits``
     - covered
   * - Interface
     - an event in the cycle of its clearing write wins
     - none
     - not covered
   * - Interface
     - OVERRANGE_COUNT saturates at 0xFFFF
     - none
     - not covered
   * - Interface
     - a tap access during adaptation cancels the update and its value persists
     - ``access``
     - covered
   * - Interface
     - a baseline read between the read and the update of its bucket
     - ``workload``
     - covered
   * - Interface
     - a baseline write between the read and the update of its bucket is overwritten
     - none
     - not covered
   * - Interface
     - a write to the gate table acts from the second slot after it
     - ``partial``, ``registers``
     - partly: the model takes such a write in a window of slots, so the exact slot is not checked
   * - Interface
     - a write to a sum during an averaging run
     - none
     - not covered
   * - Interface
     - a CTRL write while the partition's ADC domain runs leaves PAIR_SHIFT and STROBE_PHASE and writes the other fields, and a read shows the values in force
     - ``guard``, all four partitions, and partition 2 while partition 1 is held
     - covered
   * - Interface
     - a CTRL write while the domain is held takes both fields, and they act from the release
     - ``guard`` (the strobe by the frames, the pairing by U_LARGER and the frames), every run's start-up
     - covered
   * - Interface
     - REVISION reads METAL_REVISION = 1 and ignores writes, 0x00E reads 0
     - ``guard``
     - covered
   * - Interface
     - at the partition's ports a CTRL write keeps 16 CORE_CLK cycles from every change of ``adc_rst_n``
     - every run, by the assertions of the restart spacing
     - covered for the top's register bus, which keeps frames at least 680 ns apart in every run

Reset rules
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - rule
     - reset
     - runs and state
   * - alone in mid-traffic
     - ``rst_n``
     - ``resets``, first reset, with beam traffic running and the filters' adaptation switched off just before it. Covered. ``rst_n`` during an adapting slot is not covered, and sign-off's mutant check left a baseline access pending over a reset (``access_pending`` never reset) as a survivor.
   * - alone in mid-traffic
     - ADC_RESTART
     - ``restart`` (each partition alone, then all four), ``recovery`` (four pairs queued), ``partial`` (during an averaging run). Covered.
   * - alone in mid-traffic
     - ``spi_csn``
     - ``registers``, write frames abandoned after 30 and 47 edges while the slots run. Covered for write frames, not for read frames.
   * - alone in mid-traffic
     - core reset, partition release
     - they follow ``rst_n`` and cannot be applied alone
   * - an access in the first cycle after it ends
     - ``rst_n``
     - every run starts its first frame 100 ns after ``rst_n`` rises, the earliest the interface allows, and ``reset_xprop_tb`` reads the top and every partition then. Slot 0 and its frame are checked from the release cycle. In ``guard`` that first frame writes a partition's CTRL with every bit set but ADAPT_D, after two frames sent while ``rst_n`` was low, and the read-back shows the fields that a write takes while the ADC domain runs. Covered.
   * - an access in the first cycle after it ends
     - ADC_RESTART
     - ``restart``, the release written with ``spi_csn`` high for 40 ns, then a STATUS read. The first pairs after the release are zero in every run, because the model cannot say whether they are taken. Partly covered.
   * - an access in the first cycle after it ends
     - ``spi_csn``
     - ``registers``, a read 40 ns after the quick writes. Covered.
   * - minimum length, alone
     - ``rst_n``, 100 ns
     - every reset of every run is 100 ns, and ``reset_xprop_tb`` applies exactly 100 ns. Covered.
   * - minimum length, alone
     - ``spi_csn``, 40 ns
     - ``registers``, ``restart``. Covered.
   * - minimum length, alone
     - ADC_RESTART, one write to set and the next to clear
     - ``alignment``, two consecutive write frames. Covered.
   * - minimum length, together
     - all three
     - ``resets``, ADC_RESTART set in all four partitions, then a frame abandoned, ``spi_csn`` high for 40 ns and ``rst_n`` low for 100 ns. Covered.
   * - from a random start state
     - ``rst_n``
     - sign-off's gate-level check runs every run from three random start states and from all ones, on the synthesized and the final netlist, and passed in the top's whole sign-off run. ``reset_xprop_tb`` starts from unknown values and sees no unknown control output after a 100 ns reset (``make reset-xprop``, passing on the frozen RTL). Covered.
   * - in each cycle of a transfer between clocks
     - every reset
     - no run moves a reset across the cycles of a crossing: the SPI request toggle and its synchronizer, the read data handed to SCK, the FIFO's Gray pointers, ADC_RESTART into the DCO domain and the partition release. The restarts of ``restart``, ``recovery`` and ``partial`` each fall in one cycle. Not covered.

Equivalence
-----------

The equivalence checker proves the netlist of each level equal to its RTL, with the partitions and the SRAMs compared at their pins. The netlist is written from the database of the stage that ``CHECK_STAGE`` names, the final stage unless another is given. Each level is proved in two modes.

.. list-table::
   :header-rows: 1

   * - target
     - mode
     - inputs held
     - clocks
   * - ``make equiv``
     - functional
     - ``test_mode`` = 0, ``scan_en`` = 0
     - every clock of the design file
   * - ``make equiv-capture``
     - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - CORE_CLK

In capture every domain runs on CORE_CLK through its test clock multiplexer, the falling-edge registers included, and every asynchronous reset comes from ``rst_n`` through its reset bypass. The DCO and SCK pins are free inputs there, so a register that still follows one of them is found. No reset is named and the registers may start in any state, so the proof holds from every state that shift can load. The chip's proof takes the partition as a box, and ``make equiv-capture LEVEL=bpm_chip`` proves the partition first. Only a proof of equality passes, and an undecided proof fails. Glitches on clocks and resets are not looked for, and capture timing is not checked.

``make equiv-bad`` patches one operator in a copy of the RTL, which must be found unequal to the netlist. ``make equiv-capture-bad`` writes each level's netlist with one clock gate's test pin tied to ``test_mode``, as release 1.2 built every gate (``tests/cases/gate_test_tied.tcl``). The tied gate is the slot gate in the partition and the slot timer's slot gate at the top. The functional proof of that netlist must pass, because ``test_mode`` is 0 there, and the capture proof must find it unequal. A tap delay stage's gate would make no bad input. The words that the stage takes with its gate held open are never written back (section Surviving mutants), and a proof by hand with ``rst_n`` named as the reset found that netlist equal in capture.

The runs below were made at 4 threads on the layouts of commit 9bf5593, with ``make equiv-bad`` at each level and ``make equiv-capture`` and ``make equiv-capture-bad`` at ``LEVEL=bpm_chip``. Times are the checker's wall-clock seconds alone.

.. list-table::
   :header-rows: 1

   * - proof
     - ``electrode``
     - ``bpm_chip``
   * - functional, final netlist
     - equal, 2 s
     - equal, 2 s
   * - functional, patched RTL
     - unequal, 28 s
     - unequal, 14 s
   * - capture, final netlist
     - equal, 1 s
     - equal, 2 s
   * - functional, slot gate tied
     - equal, 2 s
     - equal, 2 s
   * - capture, slot gate tied
     - unequal, 4 s
     - unequal, 4 s

Scan
----

The scan bench (``tb/scan_shift_tb.sv``) runs on the final netlists of both levels with ``test_mode`` = 1, ``spi_csn`` = 1 and the other functional inputs at 0. ``make scan-shift`` shifts patterns through the five chains, measures each chain's length at ``scan_out`` and compares every bit that leaves it. ``make scan-shift-bad`` cuts one flip-flop out of the partition's chain, and the four partition chains must then fail.

The capture bench (``tb/scan_capture_tb.sv``, ``make scan-capture``) runs on the same netlists. It shifts a planned load into all five chains, lowers ``scan_en``, applies one falling and one rising CORE_CLK edge, raises ``scan_en`` and shifts the result out while the next load goes in. ``rst_n`` stays high and every functional input idle. Probes bound into every scan flip-flop and clock gate find, before the first load, which flip-flops each gate clocks, and record D, Q, the clock pin and the gate's enable around each capture edge. The expected result follows the specification's rule, not the RTL: a flip-flop behind a gate whose enable is low keeps its bit and gets no clock pulse, and every other flip-flop loads D and gets one pulse. It is checked on each flip-flop's output and clock pin and on every bit shifted out. The logic in front of D is left to the capture proof. The first load is captured twice, with ``scan_en`` changing at the early edge of its window (6 ns after the rising edge) and then at the late one (12 ns), and every flip-flop that saw the same inputs must capture the same value. Later loads use the mixed pairs. Loads after the first are planned to set the enable values that no capture has shown yet. Where a flip-flop decides a wanted value alone, the plan fixes its bit; the other bits are filled at random, four fills a load, and while a wanted value is still missed more fills are drawn, up to 64, and the fill that reaches the most wanted values is loaded. A value that depends on SRAM read data, which shift leaves unknown, is expected unknown and not compared.

``make scan-capture-bad`` writes the partition's netlist with one gate's test pin tied to ``test_mode``, as release 1.2 built every gate (``u_taps.g_delay[1].g_stage[0].u_gate``), and requires every copy of that gate, and no other, to fail, with wrong bits shifted out.

In the release 1.3 run (``runs/release13_signoff.txt``) the bench captured three loads four times, 21,082 flip-flops each, with none captured or clocked wrongly and no wrong bit in any chain. It saw all 28 of the partition's gates and 15 of the top's 19 with their enable both low and high. The four not seen high are the top's GAIN2, GAIN3 and SLOT_CFG write gates and the slot timer's candidate gate, each of which opens only for one register address or one slot phase. On the same layouts ``make scan-capture-bad`` failed all four copies of the tied gate and no other, with 55 to 59 wrong bits in each partition chain.

After release 1.3 the bench plans six loads by default (``SCAN_CAPTURE_LOADS``), since each of the top's register-write gates needs its own address, and it fails unless every gate of both levels is seen with its enable low and high. On the release 1.3 layouts (rebuilt unchanged, the same DEF at both levels) ``make scan-capture`` captured seven times with none wrong and saw all 28 partition gates and all 19 top gates both ways, and ``make scan-capture-bad`` failed all four copies of the tied gate and no other, with wrong bits in three unloads. Each run took about two minutes at four threads on an otherwise idle machine.

Spare cells
-----------

``make spare-cells`` reads each level's final database. It fails unless every standard cell lies within 150 um (partition) or 250 um (top) of a spare group, unless every group holds its cells, ties and diodes with the masters that the flow's settings give, each where the insertion placed it, and unless every spare input is on a tie of its own group, the flip-flop's clock goes back to CORE_CLK through no gate, its scan pins are on the scan enable and the chain, and every gate output and diode is open. It prints the count, the area and the farthest cell. Two bad inputs, made from the partition's database by ``tests/cases/spare_bad.tcl``, must be rejected: one group removed, and one spare input left floating (``make layout-checks-bad``). On the layouts of commit a6c628f it passes at both levels (implementation plan, section Spare cells). On these layouts ``make scan-shift`` passes with the new chain lengths (4,872 at each partition, 1,855 on chain 4), and both functional equivalence proofs (``make equiv``) pass with the spare flip-flops in the netlists. ``make scan-capture`` failed there: it saw all 28 partition gates with their enables low and high, but at the top ``u_core.u_register_bus.u_read_gate`` was never seen high in its six loads (18 of 19 gates). That gate's enable is an OR of two AND terms (a read outside the units at the start of a request, or a landed answer to a read while waiting), and no single flip-flop decides it high, so the planner asked for it without fixing any bit and only a fill that happened to set a whole term could reach it. With release 1.3's chains one of the four fills of a load did; with the new chain lengths none of the 20 did. Since commit 8bae4c3 the planner draws more fills while an asked value is still missed, up to 64 a load. On the partition of a6c628f and the top of c5ec37b ``make scan-capture`` passes: the read gate was missed in all 64 fills of the second load and reached in the twelfth fill of the third, and all 28 partition gates and all 19 top gates are seen both ways. ``make scan-capture-bad`` still fails all four copies of the tied gate and no other, with wrong bits in seven unloads. On the same layouts ``make -k checks`` (equivalence in both modes, reset X-propagation, scan shift and capture, and the layout checks: hold buffers, channels, utilization, spare cells, flat timing in three modes, clock tree, skew schedule, IR drop) and ``make -k checks-bad`` passed. In the release 1.4 run (``runs/release14_signoff.txt``, commit b22db25, the same layouts) every own check passed again, the capture bench with the same loads and all 47 gates seen both ways; ``make -k checks-bad`` is not part of that run and was last run on the layouts named above.

Not covered
-----------

No run checks the following.

- A marker edge in the cycle of a TURN_SYNC write, and ``turn_mark`` high when the core reset ends
- The count running on to 255 after LAST_BUCKET is lowered below it
- Pairs within 1.5 ns of the strobe's counting threshold
- PEAK's rule for a slot compared in the cycle of its clearing write, and an event in the cycle of a sticky bit's clearing write
- Saturation of the filter outputs
- The RUN term of the adaptation
- Arming the averager while a run is busy, and a register write to a sum during a run
- A read frame abandoned before or after its issuing edge
- A baseline write between the read and the update of its bucket, and the exact slot at which a gate table write acts
- The phase search on a DCO whose pointer change falls in the synchronizer window at no step or at two, and with LEVEL read more or less than three times a step
- OVERRANGE_COUNT at 0xFFFF
- Reset values other than those of ID, BASE_SHIFT, GAIN1 and the pins
- ``rst_n`` during an adapting slot or a pending register access
- A reset in each cycle of a transfer between clocks
- The shortest ``rst_n`` pulse in test mode, and a CORE_CLK high time other than 20 ns in the test modes
- Test patterns in capture, since no ATPG patterns exist
- The surviving mutants listed below, and the assertions' faults in sign-off's mutant runs, which leave assertions out

Run time
--------

Sign-off's bench check reports ``rtl_simulation_s``, the simulator's CPU time summed over the runs without the build, and the ``seconds`` entry of each design file states it. The check runs the runs in parallel. Release 1.0 took 13.1 s for the partition's 11 runs and 13.0 s for the chip's 12. With the 46 gated clocks of release 1.1 the partition's runs took 35.7 s in the release 1.1 run. Release 1.2 adds the assertions, most of the cost in ``gated_edge_enabled`` (18% on four runs taken one at a time, best of three), and the full bucket range, which doubles the simulated time of ``partial`` to 1.32 ms. On an idle machine (``signoff run --only bench`` at each level, one after the other) the runs took 43.3 s at the partition and 39.4 s at the chip in release 1.2. Release 1.5 adds ``guard`` (0.77 ms simulated) and folds ``tapwrite`` into ``access``. In sign-off's bench and coverage checks at each level, one after the other on a machine with a load average of 4 to 8 from other work, the runs took 35.1 s at the partition and 43.8 s at the chip, the figures that the design files state now. The same checks took 57.1 s and 61.9 s at a load average near 25, so the figures follow the machine's load more than the runs. Sign-off notes that more than 40 s makes its gate-level and mutant checks slow. Both of those run without the assertions.

Surviving mutants
-----------------

Sign-off draws 30 mutants at each level, and 20 more in control logic. Its mutant runs simulate the RTL as synthesis reads it, without the assertions, so only a run that fails at the chip's pins catches a mutant. In the runs of release 1.2 (``signoff run --only design,bench,coverage,mutants`` at each level, before the release run), the partition catches 25 of 30 (83.3%, bar 85%) and 19 of 20 in control logic (95%), and the chip 29 of 30 (96.7%) and 17 of 20 (85%). Coverage is 99.65% of lines and 99.01% of branches at the partition, 99.82% and 99.52% at the chip.

The survivors below change nothing at the pins in any run that the specification allows. Those of release 1.0 were each applied by hand to a copy of the RTL, and every run passed on each copy. The rest were read from sign-off's mutant runs. None is proven equivalent: sign-off's bounded proof, with the macros cut out, finds a difference for some and stops undecided at eight cycles for ``u_taps.tag`` and ``address_word == 5``. A keep entry of sign-off's mutant check names a whole module, and every module below also holds mutants that the bench catches, so none is kept.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run at the pins sees it
   * - the FIFO read side's reset synchronizer, first stage never reset (partition)
     - the read side leaves reset one CORE_CLK edge early, which shows only if the write pointer moves within two CORE_CLK periods of the release. The write side needs three and a half DCO periods for its first write, so this needs a DCO period under about 3.8 ns, against the specification's 20 ns.
   * - ``address_word == 5`` stuck at 0 (partition), and the adaptation's ``context_run[1]`` inverted (partition 2 at the chip, control draw)
     - both hold a value that is loaded again at the next window, six cycles later. The slot timer never skips a slot, so the loaded value always arrives in time. The branch at ``address_word == 5`` is also the one that coverage never reaches.
   * - the write enable of the baseline bank (``~we``, partition) and of a tap bank's port B (``~b_we``, both levels) stuck at 1
     - these give write-through, which changes only the read data in a write cycle. The registers behind the banks sample read data one edge after a read, before a later write, so no output takes a write-through value. The assertion ``write_keeps_rdata`` fails every run that writes the bank (section Assertions).
   * - the test pin of one tap delay stage's clock gate inverted (``u_taps.g_delay[1].g_stage[1]``, partition)
     - the gate is then open in functional mode, and the stage loads in every cycle as in release 1.0. The words it takes in slots that may not adapt its filter are never written back. ``gated_edge_enabled`` fails every run with it.
   * - the tap tags never reset (``u_taps.tag``, partition)
     - after a reset in mid-traffic a stale tag can open delay-stage gates for up to ten cycles, but the adapt decisions and access flags are reset, so none of those words is written back. ``stage_idle_in_reset`` fails ``resets`` with it.
   * - the PAIR_SHIFT synchronizer, first stage never reset (partition 2 at the chip, control draw)
     - with the DCO running through the 100 ns minimum reset (five DCO periods) the stage takes the cleared value, as the design does. With the DCO stopped through reset it applies PAIR_SHIFT one DCO period early, which the pairing rule of the interface manual allows, so a run that follows the specification cannot fail it.
   * - the baseline's ``access_pending`` never reset (partition 2 at the chip, control draw)
     - it clears at the first CORE_CLK edge in reset. With the clock stopped in reset it gives one read of baseline word 0 and an acknowledge that the register bus ignores, since no request can come before 100 ns and 16 SCK cycles after the release.
   * - ``test_mode`` inverted in ``test_mode & scan_en``, the partition's gate test pin (partition, control draw of release 1.3)
     - every testbench run is in the functional mode with ``scan_en`` at 0, so the gates' test pin stays 0 with the mutant as without it. Only the tester raises ``scan_en``, and the scan bench and the capture proof, which exercise that logic, read the netlist and not sign-off's mutated RTL.

The test pin of release 1.3 left the partition's draw of 30 as it was in release 1.2: sign-off's mutant run on the RTL of commit 9bf5593 caught the same 25 and left the same five survivors. Its control draw gained the last row above.

Release 1.5's bench leaves the draw as it was: sign-off's mutant run on the RTL of commit 356250d, with ``guard`` among the partition's eleven runs, caught 25 of 30 and 18 of 20 in control logic, with the same five survivors and the control draw's ``test_mode`` and ``~b_we`` rows above. No mutant of the draw falls on the guard's condition. Release 1.4's RTL, which takes both fields at every write, is the guard's removal, and ``guard`` fails on it (section CTRL writes and REVISION).

With five such survivors in the partition's draw of 30, the best the partition's testbench can reach is 25 of 30, one short of the bar. The partition's mutant check stands open in the pending list, and with it the chip's ``levels`` check.

Release 1.2 catches the other survivors of release 1.1, each with a test written from the specification or the interface manual and seen to fail on its mutant applied by hand.

.. list-table::
   :header-rows: 1

   * - mutant
     - run that fails
     - first error
   * - ``slot_bucket_held`` bit 6 stuck at 0 (partition)
     - ``partial``, full bucket range
     - frame 28482 (slot 28474): X 189 Y 49, expected X 150 Y 26
   * - ``u_regs.write`` stuck at 1 in ``peak_clear`` (partition, control draw)
     - ``alignment``, PEAK reads
     - the second read of 0x1004 gave 0x00020d09, expected 0x0002bc06
   * - the clock pin of GAIN2's clock gate inverted (chip)
     - ``marker``, GAIN2 writes from 6n + 27 to 6n + 31
     - frame 12162 (slot 12154): X 190, expected 56
   * - the slot timer's ``candidate_load`` stuck at 1 (chip)
     - ``marker``, SLOT_CFG writes around chip cycle 6n
     - frame 11567 (slot 11559): VALID 0, expected VALID 1
   * - the partition's ``smp_status`` update stuck off (release 1.0)
     - ``workload``, ``registers``, ``restart``, ``limits``, ``marker``, ``recovery``, ``partial``
     - a STATUS read without the partition's READING and FIFO_FAULT bits

The GAIN2 result is from the RTL with the combiner's products loaded in phase 4, the others from the RTL before that change, which does not touch their paths.
