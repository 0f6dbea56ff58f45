Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets, and reported only faults that they could show with a failing case. Every finding below is fixed in the specification, the interface manual or the implementation plan. A bench run named in the last column is a run of the chip's testbench, selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every bucket uses set 0 with beam A only, so FIR D adapts in every slot. With one cycle for each step the first write of slot n lands in cycle 12, in which slot n+2 reads word 0, so the two-port macro reads and writes one word in one cycle.
     - serious
     - Six cycles from the slot's last read to its first write, with the sum and error in one stage, so word w is written in cycle 11 + w. When slots n and n+1 adapt one set, slot n+1's write also applies slot n's step (specification, section Adaptation).
     - Bench run ``taps`` at TAPS = 24, with consecutive adapting slots on one set and set changes between them. The tap bank wrapper's assertion that port A never reads the word that port B writes, in every run.
   * - R2
     - Beam A only in every bucket keeps port A of banks 2 and 3 reading in every cycle and port B writing six words in every slot, so a register read of a b tap never finds a free port and returns stale data after its dummy cycles.
     - serious
     - A pending access cancels that filter's update in the next slot, which counts as not adapting, and takes its port B cycles. The dummy cycles are sized from that wait (interface manual, section Register access timing).
     - Bench run ``access``, which reads and writes taps over SPI while FIR D adapts in every slot.
   * - R3
     - At 25 MHz the master raises ``spi_csn`` 20 ns after the last rising SCK edge. The core sees the request up to 26.7 ns later, after ``spi_csn`` has cleared the request, address and data, so the write is lost or writes 0 to address 0.
     - serious
     - Command, address, data and a toggle request are held in registers that only ``rst_n`` clears. ``spi_csn`` clears only the bit counter and shift register, a write completes with no acknowledge, and ``spi_csn`` stays high for at least 40 ns.
     - Bench run ``registers``, with writes whose ``spi_csn`` rises right after the last SCK edge and stays high for 40 ns, each read back.
   * - R4
     - ADC domains leave reset on their own DCO edges. An electrode released one DCO period later pairs (d, u) of different bunches or starts a bunch later, and which electrode leads changes from reset to reset.
     - serious
     - The pairing flip-flop is cleared only by ``rst_n``, and CTRL.PAIR_SHIFT moves the pair boundary. Each partition starts reading at its own first strobe that sees four pairs. CTRL.STROBE_PHASE sets the strobe, and STATUS.LEVEL and STATUS.U_LARGER show the FIFO level and the larger channel.
     - Bench run ``restart``, which restarts one ADC domain alone in mid-traffic with each DCO at its own phase, then all four. Bench run ``resets``.
   * - R5
     - In shift mode a 1 passing through a restart register bit resets an ADC domain on chain 2, and a 0 passing through a reset synchronizer clears its domain, so the chains unload corrupted data.
     - serious
     - With ``test_mode`` = 1 every asynchronous reset comes straight from the ``rst_n`` pad, and ``rst_n`` is held high during shift.
     - The scan shift simulation (``make scan-shift``) through every chain on the routed netlists, with patterns that set every reset-control flip-flop. All five chains shift intact on the routed netlists, chain 4 with the partition's stitching order (``runs/bpm_chip_clock.rst``).
   * - R6
     - The input pad rises in 0.13 ns but falls in 0.68 to 1.18 ns as the board edge goes from 0.12 to 1.2 ns at the slow corner. A data bit rising while the DCO falls leaves 0.40 to −0.10 ns of the 1.0 ns minimum for the DCO tree.
     - serious
     - The constraints set the board's edge on the ADC pins, the capture registers hang on the first level of the DCO tree, and each data bit into the falling-edge capture passes two delay cells paid from the setup margin (implementation plan, section ADC clocks and capture).
     - Setup and hold on every ADC port at both corners and both edges in each routed run of the top, electrode 3 included (``runs/bpm_chip_routing.rst``), and ADC data hold in the partition's own run (+0.217 ns at the fast corner, ``runs/electrode_routing.rst``).
   * - R7
     - The platform's 40 um halo around five macros in a 900 x 1,420 um partition leaves 0.50 to 0.65 mm² of rows, so 0.45 mm² of cells is at 69% to 90% instead of 65%.
     - serious
     - 15 um halos, with banks 1 and 2 back to back. The first outline of 900 x 1,421.28 um held the planned cells at 58%. At RTL freeze its height was set from the measured cell area to 1,451.52 um, 65.0%.
     - The floorplan check (``make check-floorplan``) on the first placed partition and on each later one.
   * - R8
     - Electrode groups are 720 um wide under 900 um partitions, and adc3 with the result pads needs 17 signal slots (1,360 um) east of x = 2,790 um, where the core has 1,170 um left.
     - minor
     - Each electrode group is centred under its partition, and the die is widened east to 5,280 um for the result group. The pin order document gives each pad's position, and the top routes each ADC bus with its DCO matched in the channel below the partitions.
     - The top's floorplan check (``make check-floorplan LEVEL=bpm_chip``), which holds the south row to the board's order and each ADC group to its partition. The pin order table and document, written from the final layout by ``flow/bpm_chip/pin_order.py`` and compared with it in CI (``make pin-order-check``). The ADC port timing of R6.
   * - R9
     - E = (30, −10, −10, 30) gives Σ = 40 and ΔX = 80, so X = 2, which an 11-bit fraction wraps to a plausible value marked valid.
     - minor
     - Where Σ ≤ 0 or \|Δ\| ≥ Σ the quotient saturates to ±1023, the frame is sent with VALID = 0, and OVERRANGE_COUNT and STATUS.OVERRANGE count it.
     - Bench run ``limits``, whose second part takes both conditions, checked against the model.

Second review
-------------

A second reading of the plan and the requirements, with nothing run, gave five cases. Each was checked against the design as it then stood by a directed bench run. The last column names the run, and the fix column says whether the design was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - outcome
     - fix
     - covered by
   * - C1
     - Electrode 0 writes each pair 20 ns before electrode 1 and a strobe falls between the two writes of one bunch. Electrode 0 sees four pairs one strobe earlier and reads every bunch one slot ahead of electrode 1, so every sum and difference mixes two bunches while both FIFO levels look normal.
     - fixed
     - CTRL.READ_DELAY of the partition raises its start level from 4 to 5, one slot later. PEAK shows the bucket in which each partition sees a lone bunch, and the interface manual gives the alignment procedure (section Electrode alignment).
     - Bench run ``alignment``.
   * - C2
     - A turn marker near a slot boundary is taken in slot s in one turn and s + 1 in the next, because its synchronizer can resolve either way. Reloading the count at every marker shifts every bucket number of such a turn by one.
     - fixed
     - The marker loads TURN_OFFSET only when armed, by the core reset or TURN_SYNC. Later markers only check the count, and STATUS.TURN_SLIP is set when one lands more than one slot from its expected place.
     - Bench run ``marker``.
   * - C3
     - A pending tap write cancels the update of slot 1 and is written in slot 1's port B cycles, after slot 2 has read the old word. Slot 2 then writes back the old word plus its step, so the acknowledged write is lost.
     - already handled
     - The access takes the cycle of its own word in the cancelled update, which never meets a port A read of that word, and the written word replaces the next slot's copy in flight, as that slot's own updates are forwarded (implementation plan, section Tap loop). The written value persists and later steps add to it.
     - The tap write epoch of bench run ``access``.
   * - C4
     - An ADC restart resets only the write pointer, so the read side sees old pairs as new ones, and after an overflow the full FIFO is read again at once with a latency of eight.
     - already handled
     - The read side and its pointer synchronizer are reset with the ADC domain, an overflow moves the read pointer to the write pointer, and an underflow stops reading, so each restart waits for new pairs by the start rule. Samples that follow a gap give no output until the filter history is full again (case C5).
     - Bench run ``recovery``.
   * - C5
     - With electrode 1 restarted and the others running, a centred beam gives X = +0.33 and Y = −0.33, published as valid and averaged, and the partitions may adapt on a history that spans the gap.
     - fixed in part
     - Frames were already sent with VALID = 0 unless all four partitions give an output. A slot without a sample now empties the filter history, and a partition gives no output and adapts no filter until TAPS samples have entered it again. The averager adds zeros for such a slot, as for an empty one, and sets STATUS.AVG_PARTIAL. Baseline updates use only the slot's own sample and were left as they are.
     - Bench run ``partial``.

Clock gating
------------

The clock gating of release 1.1 (implementation plan, section Clock gating) was reviewed by a reviewer who had no part in it, with the requirements, the plan section, the partition's gated RTL and its first routed layout. The reviewer worked test mode and shift, each reset alone and in mid-traffic, ADC restarts, enables against clock domains, gate setup and hold at both corners on that layout, the tree through the gates and the adapt tag of the tap delay lines. No case broke the adapt tag: a CTRL write or a pending access before the decision can only clear an update, windows are never shorter than six cycles, the bypass into stage 3 loads under the next slot's tag, and with TAPS below 24 the extra words pass the stages but are never written. Skew over the partition's 4,580 CORE_CLK registers was 0.192 ns, no SRAM clock pin hung below a gate, and the port B paths into the banks kept +2.04 ns of setup and +0.16 ns of hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The FIFO pair's gate had the enable ``strobe && take_pair``, and ``take_pair`` follows registers that ``adc_rst_n`` clears asynchronously through the read side's reset. An ADC restart in a strobe cycle could change the enable within the cycle and cut the gated clock pulse short, where the load enable of release 1.0 could only load a wrong value.
     - minor
     - ``pair`` keeps its load enable and is not gated (24 flip-flops, 0.15 mW).
     - Bench run ``restart``. Sign-off's crossings check, which takes ``pair`` as qualified by the pointer synchronizers.
   * - G2
     - A gate held open on the delay stages, the candidate sums, the port B write data or the slot, sample and baseline groups changes only what the group holds between loads. No output shows it, and the mutant that inverts the test pin of one delay stage's gate survives.
     - minor
     - The plan states which gates are pure power enables. Such faults are seen in the power of each group, not at the pins.
     - The per-group power of the release 1.1 power run in the power record (``runs/power.rst``). From release 1.2 the assertions ``gated_edge_enabled`` (every gate) and ``*_idle_in_reset`` (the partition's 28 gates) fail any run in which a gate passes an edge that its enable or the reset forbids (test plan, section Assertions). They catch the inverted test pin in every run. The proposed count of each gate's edges in the workload is not written.
   * - G3
     - The plan said that every enable was a register output or a few gates after it, with the gate 1 ns ahead. The largest peak's enable is about 20 cells deep and the port B enable about 9, and the gates lead their registers by 0.4 to 0.87 ns (setup slack about +0.96 ns at the slow corner).
     - note
     - The plan names the deepest enables and the measured lead.
     - Sign-off's slack check (setup and hold at every gate's enable, both modes, both corners).
   * - G4
     - ``filtered_u`` and ``filtered_d`` (32 flip-flops) load once a slot and met the rule, but were neither gated nor listed.
     - minor
     - They are gated by ``output_word``.
     - Bench runs ``workload`` and ``taps``.
   * - G5
     - The plan left the FIFO entries ungated because the kit's gate passes rising edges only. The gate passes the whole clock pulse, so a falling-edge register behind it works if the enable settles before the rising edge.
     - note
     - The reason is the saving below 1% of the partition, and the half-period enable path.
     -
   * - G6
     - With ``test_mode`` = 1 and ``scan_en`` = 0 every gate is open, so every gated group loads in every cycle: the peak register clears, the access registers follow the bus and the history shifts. Capture cannot test the gates' enables.
     - note
     - The integration notes state that the chip does not work as specified in test mode with ``scan_en`` = 0. A test pin from ``scan_en`` would change the specification's rule that test mode opens every gate, and is not made.
     - Not covered: scan capture is untimed and has no patterns (integration notes, open items).

Release 1.2
-----------

The release 1.1 sign-off run, the test plan's list of surviving mutants and the top's timing reports of that run gave the findings below. Each was answered by a test written from the specification and the interface manual, or by a layout run, and each test was seen to fail on the fault it targets, applied by hand to a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No run left the first 16 buckets, so bit 6 and 7 of the partition's bucket could be stuck and every run would pass (``slot_bucket_held[6]`` stuck at 0 survived).
     - minor
     - A phase with LAST_BUCKET = 255, both fill patterns, baseline updates and averages in buckets 64 and up.
     - Bench run ``partial`` (fails with bit 6 stuck at 0).
   * - R2
     - No run read PEAK twice, so a read that cleared PEAK like a write passed every run.
     - minor
     - The interface manual states that a read leaves PEAK unchanged. Four reads with smaller, larger and no samples between.
     - Bench run ``alignment`` (fails with ``write`` stuck at 1 in ``peak_clear``).
   * - R3
     - The interface manual did not say in which cycle a GAIN write decides a slot's gain. A write first held in chip cycle 6n + 29 gave slot n an X from the old gain and a Y from the new one, since the divider takes Y one cycle after X from products that were computed in every cycle. The manual says that a slot is never split between an old and a new value.
     - major
     - The combiner's products load once a slot, in phase 4, through a clock gate of their own. The manual gives the landing cycle of a top register write and the deciding cycle 6n + 28.
     - Bench run ``marker``, writes held from 6n + 27 to 6n + 31 (failed at 6n + 29 before the fix; fails with GAIN2's gate on the inverted clock).
   * - R4
     - No SLOT_CFG write landed in mid-slot, so loading the next bucket's candidates in every cycle survived.
     - minor
     - The manual gives chip cycle 6n as the one that decides slot n + 1's bucket.
     - Bench run ``marker``, writes held from one cycle before to five after (fails with ``candidate_load`` stuck at 1).
   * - R5
     - A gate held open or opened in reset changes only what its group holds between loads (review finding G2). The inverted test pin of a delay stage's gate and tap tags that are never reset survived.
     - minor
     - Assertions at every gate and at the partition's gates in reset.
     - Every run (test plan, section Assertions). The tag fault fails ``resets``.
   * - R6
     - The SRAM wrappers' write enables were tested only through outputs, and write-through in a write cycle reaches no output (``~we`` and ``~b_we`` stuck at 1 survived).
     - minor
     - An assertion in each wrapper that a write leaves the read data unchanged, as the macros' datasheet gives for a write without read enable.
     - Runs ``access``, ``partial``, ``registers``, ``workload`` (baseline bank) and all but ``alignment`` (tap banks).
   * - R7
     - The partition drove ``smp_status`` and the chip left it open, so no test saw its logic, although the plan sends the FIFO status to the top with the samples.
     - minor
     - The top takes it with the samples and shows READING and FIFO_FAULT of each partition in STATUS bits 15:8.
     - Bench runs ``restart``, ``recovery`` and ``limits``; every STATUS read checks the bits.
   * - R8
     - The top's sign-off setup fell from +0.375 ns in release 1.0 to +0.036 ns, and flat CORE_CLK skew at the slow corner rose from 0.491 to 0.700 ns. The worst path was the register bus's command registers, behind a gate, into the intensity sums SRAM. The tree builder had left every gated group 0.06 to 0.24 ns after the free registers, and one register far from its gate's group on a branch of its own.
     - minor
     - Lone gated registers are moved to their group before the tree, each gate is fed from the tree net that puts its group on the free registers' mean, and the top's setup repairs keep 0.3 ns in hand against sign-off's slow-corner wires (``runs/top_margin.rst``).
     - Sign-off's slack and clocks checks and the own clock tree and skew schedule checks of the release 1.2 run.

Test modes
----------

The plan for the test modes of release 1.3 was reviewed by two reviewers who had no part in it and got only the requirements and the plan (implementation plan, section Test modes, specification, section Test, and the interface manual). They worked five cases through it: a gated register in capture, ``scan_en`` falling before and rising after the capture edge at the falling-edge FIFO and SPI registers, a reset in test mode, a path between former domains at the fast corner, and the top timing the partitions in capture. Findings P1 to P5 came from a first reading of the plan and R1 to R12 from the reviewers' cases, one finding where both found the same fault. Finding G6 of the clock gating review, that capture could not test the gates' enables, is answered by P3 and R3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A capture proof of the chip alone takes the four partitions as boxes, so their gates, DCO multiplexer, reset bypass and falling-edge FIFO registers go unproved in test mode.
     - serious
     - A capture proof of the partition beside the chip's. ``make equiv-capture`` proves the partition, then the chip.
     - ``make equiv-capture LEVEL=bpm_chip``, and ``make equiv-capture-bad``, which ties the slot gate's test pin to ``test_mode``. The functional proof of that netlist passes, and the capture proof finds it unequal (exit 1).
   * - P2
     - No mode times a change of ``scan_en``, which the functional mode holds at 0 and shift at 1. A late fall leaves the 214 falling-edge FIFO registers of each partition and the 33 SPI registers shifting in the capture cycle.
     - serious
     - The tester's window in the specification (section Test), and ``scan_en`` timed as an input in capture at both levels.
     - Sign-off's slack check in capture at both levels (setup and hold, slow and fast corners), and the flat capture timing (``make flat-timing``).
   * - P3
     - A test pin driven straight from ``scan_en`` changes the functional timing. The gates' clock pins lead their registers by 0.40 to 0.87 ns, so the partition's timing views would ask for ``scan_en`` earlier.
     - serious
     - The test pin is ``test_mode`` AND ``scan_en``, formed once at each level and constant 0 in the functional mode. This finding is the reason for the RTL change after the RTL freeze.
     - Sign-off's functional timing at both levels, the functional proof (``make equiv``), and the testbench, whose runs pass unchanged.
   * - P4
     - The crossings check fails in capture. The reset entries of the crossings list name no modes, and the reset bypass fails them.
     - minor
     - The reset entries hold in the functional mode only, and the test modes have entries of their own.
     - Sign-off's crossings check at both levels.
   * - P5
     - The documents' gate count is stale. Release 1.2 added the combiner's product gate, which makes 19 gates at the top by a count of the RTL.
     - minor
     - Counts are taken from the netlist and used in every document, and the product gate is checked in its chain.
     - ``make scan-capture``, whose capture cycles take the gates from the netlist.
   * - R1
     - The tester's input windows opened before the clock reached the registers at the slow corner. With ``scan_in`` changing 0 to 8 ns after the edge, hold at each chain's first flip-flop in the partitions is about −3.3 ns at the slow corner and −1.6 ns at the fast corner. ``scan_en`` and ``rst_n`` at 4.0 ns lay below the slow corner's insertion of 4.29 ns. The flow had padded each partition's ``scan_in`` with delay cells for this (14 on chain 3).
     - serious
     - The earliest change is 6 ns for all three: ``scan_in`` 6 to 8 ns, ``scan_en`` 6 to 12 ns and ``rst_n`` 6 to 8 ns after the rising edge at the pin.
     - Sign-off's shift and capture hold at both levels and both corners, and ``make flat-timing``.
   * - R2
     - In the test modes the top reads the partitions through their functional timing views. ``scan_out[0:3]`` is launched by ``adc_dco`` in the view and unclocked at the top, the gates' test pins have no arcs in the view, and the partition's capture budgets are never compared with what the top delivers.
     - serious
     - The flat timing over both levels' netlists in shift and capture at the slow and fast corners times these paths (``scan_out``, ``scan_en`` and the resets into the partitions, the ADC domain). Views for each test mode are not built (integration notes, section Known weaknesses and open items).
     - ``make flat-timing`` (capture and shift, slow and fast corners), and the timing closure record.
   * - R3
     - Nothing checks that a gated register follows its enable in capture. With release 1.2's wiring in the RTL and the netlist alike, the capture proof would pass.
     - serious
     - Capture cycles in the gate-level scan bench, with expected values from the specification (enable low keeps, enable high loads), and a bad input that ties a gate's test pin to ``test_mode``.
     - ``make scan-capture`` and ``make scan-capture-bad``.
   * - R4
     - The test clock's waveform is not given. A short high time makes the falling-edge registers shift or capture twice.
     - minor
     - The interface manual gives CORE_CLK in test mode as 40 ns, high for 20 ns within 1 ns. The constraints time a high time of 20 ns, and the paths between the two clock edges keep 3.300 ns of setup slack at the slow corner (flat capture timing of the release 1.3 run).
     - Sign-off's capture setup at the slow corner, on the paths between the two clock edges.
   * - R5
     - The partition's budget for ``scan_en`` and ``rst_n`` (0.1 to 10 ns) did not bound what the top delivers. ``scan_en``'s pad stands at the east edge, with up to 3.3 ns of pad and wire to partition 0, and the plan took the latest register's insertion instead of the partition's mean.
     - minor
     - The budgets are recomputed from the partition's mean arrival at each corner: ``scan_en`` 1.0 to 12.5 ns, the resets 1.0 to 10.0 ns (implementation plan, section Tester window).
     - Sign-off's capture timing of the partition, and the flat capture timing.
   * - R6
     - ``rst_n`` falling in a capture cycle reaches the data of falling-edge registers through the registers that it clears, and no check timed that, because paths through clears are off by default. With ``rst_n`` falling at 12 ns the FIFO entries missed by 1.26 ns (flat, slow corner). The documents disagreed on which registers the reset clears.
     - minor
     - ``rst_n``'s window is 6 to 8 ns, and the flat capture timing times paths through clears. The specification says that ``rst_n`` clears every register that has a reset and lists those without one (section Resets).
     - ``make flat-timing``, capture at the slow and fast corners with paths through clears.
   * - R7
     - In the test modes the SRAM clocks run and their inputs come from scan flip-flops, so shift writes and reads them. The registers behind their read data capture values that depend on the shift history.
     - minor
     - The specification, the integration notes and the test plan list these registers as unknown sources that patterns mask. No SRAM bypass is built (integration notes, section Known weaknesses and open items).
     - The masks of the scan bench's capture cycles.
   * - R8
     - The lockup latch's phase is not given, so the strobe at which ``scan_out`` shows each position is ambiguous.
     - minor
     - The interface manual says that the lockup latch after the falling-edge flip-flops is transparent while CORE_CLK is high, so ``scan_out`` changes after the rising edge, and gives the strobe (section Pin states by mode).
     - ``make scan-shift``, which measures each chain's length at ``scan_out``.
   * - R9
     - It is not stated that the SPI's ``spi_csn`` clear is bypassed in test mode. With ``spi_csn`` held at 1, the SPI's bit counter and shift registers would be held clear.
     - minor
     - The specification says that in test mode their clear comes from ``rst_n`` alone, as the RTL's frame reset does with ``test_mode`` = 1.
     - ``make scan-shift``, whose chain 4 passes through these registers with ``spi_csn`` = 1. The capture proof leaves ``spi_csn`` free and shows only that the netlist keeps the RTL's bypass.
   * - R10
     - Where each test multiplexer takes CORE_CLK is not stated, and the hold cells for the paths between former domains are not budgeted.
     - minor
     - The implementation plan states the multiplexers' test inputs and the arrivals of the SCK, OUT_CLK and ADC domains against the core in capture (section Test clock multiplexers). Hold repair sees all three modes, and the hold buffer check counts every cell that it inserts.
     - The flat capture hold at the fast corner, and ``make hold-buffers``.
   * - R11
     - The chain lengths and the load time were understated.
     - minor
     - The lengths are taken from the netlists.
     - ``make scan-shift``, which measures them.
   * - R12
     - The shortest ``rst_n`` pulse in test mode is not defined.
     - minor
     - The specification gives one capture cycle, ``rst_n`` low across at least one rising edge and changed within its window at both ends.
     - Not covered (test plan, section Not covered).

The other cases worked out. A gated register in capture keeps its bit with its enable low and loads with it high. ``scan_en`` at the end of its window leaves 11.7 ns to the falling edge at the falling-edge registers at the slow corner, by the plan's estimate of that edge. A reset released in capture has its recovery and removal timed. In test mode the OUT_CLK result registers lead the core by about 0.4 ns, which eases hold on the paths from the core into them.

Spare cells
-----------

The plan for the spare cells of release 1.4 (implementation plan, section Spare cells) was reviewed before the flow was written, with the requirements and the plan. Findings S1 to S5 each give a case that the first plan failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The chains are stitched right after global placement, so spares inserted later are on no chain, and the floorplan check and the capture bench's probe of every scan flip-flop fail.
     - major
     - The groups are inserted in the same step, before the chain is stitched, and the chain takes their flip-flops by place.
     - The stitch step's count (4,872 flip-flops on the partition's chain, 4,815 in release 1.3 plus 57 spares); the scan shift and capture benches of the release 1.4 sign-off run.
   * - S2
     - A tied clock or an always-off gate for the spare flip-flops fails the capture bench, which needs every gate seen with its enable high and every ungated flip-flop to load. Hooking a tied-clock spare onto the tree later adds a ninth sink to a leaf clustered at eight, against the Liberty fanout limit.
     - major
     - The spare flip-flops hang on the CORE_CLK root before the tree is built, and no group holds a clock gate.
     - ``make spare-cells``, which fails unless each spare flip-flop's clock goes back to CORE_CLK through no gate; sign-off's electrical check (fanout) and the capture bench of the release 1.4 run.
   * - S3
     - Antenna repair in a metal-only change inserts diodes, which the frozen base layers count as added cells. A partition output moved onto a spare at the top misses the diode that the top's global route places, and sign-off's antenna check does not see it.
     - major
     - Two unconnected diodes in each group, and the strict antenna deck of the sign-off notes run in the change (integration notes, section Metal-only changes).
     - ``make spare-cells``, which fails unless both diodes of every group are present and unconnected. The change itself belongs to the next release.
   * - S4
     - An exception for spares in the frozen check would hide base-layer changes: a moved or resized spare, or re-placed fill, would still pass.
     - major
     - No exception for spares. The change's stage runs no placement, filler removal, resizing or buffering (integration notes, section Metal-only changes).
     - The next release's frozen check. ``make spare-cells`` checks that every spare stands where the insertion placed it.
   * - S5
     - The hold buffer check counts spares in its denominator, and spare delay cells used for hold are not counted.
     - minor
     - Spares are left out of the denominator and their area is printed. The change's hold spares are counted from the patch's list.
     - ``make hold-buffers``, and its bad input ``hold-buffers-spares-bad``, which reads 2.10% without spares and 1.91% with them and must fail.

Metal-only change
-----------------

The plan for release 1.5's change in the metal layers alone (implementation plan, section Release 1.5, and integration notes, section Metal-only changes) was reviewed before the change's stage was written, with the requirements and the plan. Findings E1 to E5 each give a case that the first plan failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The frozen check passes only if what ``[frozen]`` names is unchanged. With ``layers`` set to the masks that the patch changes (Metal2, Metal3 and their vias), it fails at both levels, and Metal4 and above, which must not change, are checked nowhere.
     - serious
     - ``layers`` names the masks that must stay: Via3 to TopMetal1 in the partition and Via3 to TopMetal2 at the top, with ports, clock tree, placement, base layers, pins, pin order and outline kept and no exception. The changed masks come from the GDS comparison (E2). The top's table now names as exceptions only what the ring corrections after release 1.5 change: the four moved IOVDD pads and their bond pads, the fillers placed again and the VSS net (integration notes, section Pad ring and core ring corrections).
     - Sign-off's frozen check at both levels in the release 1.5 run (13 and 15 items, 0 cells added, removed, resized or moved).
   * - E2
     - The top's fill (Metal1 to Metal5, Activ and GatPoly) is added to the merged GDS after the database is written, so the frozen check cannot see it, and a rerun that changed the Activ or GatPoly fill would pass every named check.
     - serious
     - The fill runs again for the changed metal layers only, over the partitions too, and every other layer's fill is copied from the base GDS. A per-layer XOR of the base and patched GDS of both levels lists the changed masks and fails on any difference in a base layer or from Via3 up; at the top, on any such difference outside the areas that the ring corrections list.
     - ``make gds-compare`` at both levels (changed masks Via1, Metal2, Via2 and Metal3), and ``make gds-compare-bad``, in which one changed Activ fill shape must fail, and at the top ``make gds-compare-areas-bad``, in which a TopMetal2 square outside the corrected areas must fail.
   * - E3
     - The start-up search stepped STROBE_PHASE with the ADCs running. With the guard every such write is ignored, so it measures phase 0 six times and picks a wrong phase, and the alternative of setting and clearing the restart after the change becomes a silent no-op. Holding the restart alone does not help, since LEVEL reads 0 while the domain is held.
     - serious
     - Each step sets the restart, writes, clears it, waits for READING and reads LEVEL, and the alternative is removed (integration notes, section Start-up after reset). A rejected write leaves both fields at their old values (specification, section Register writes that change the data path), and REVISION tells software which procedure applies.
     - Bench run ``guard``, whose phase search with a jittered DCO finds the planted step and sets the phase three steps away.
   * - E4
     - The partition's registers are reached only through SPI frames at least 680 ns apart, so a write in the first cycles after ``adc_rst_n`` changes, where the guard is weak, cannot be driven. Writes while the domain is held give the same result on release 1.4's RTL, so those tests cannot fail there.
     - serious
     - The specification gives the minimum spacing at the partition's ports, 16 CORE_CLK cycles on either side of an ``adc_rst_n`` change (section Restart boundary), the top's register bus keeps it by the frame spacing, and assertions at the partition's ports check it. Only the tests of changed behaviour must fail on release 1.4.
     - The restart spacing assertions in every testbench run, seen to fail in a bench build that breaks the spacing. Bench run ``guard`` on release 1.4's RTL and base netlists, where it fails on the writes while running and on REVISION (test plan, section CTRL writes and REVISION).
   * - E5
     - The spare check requires every spare input on its tie and every output open, so every pin that the patch uses fails it, and its coverage counts used groups as free.
     - serious
     - The check reads the patch table. The tie and open-output rules hold for every pin the table does not list, a used pin missing from the table fails, and reach is reported for the spares left free.
     - ``make spare-cells`` on the patched layouts, and ``make spare-cells-bad``, in which a used pin left out of the table, a row naming another net and the unpatched base must each fail.
