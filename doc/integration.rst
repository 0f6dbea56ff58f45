Integration notes
=================

The bunch separator is delivered as one chip, ``bpm_chip``, with its pad ring. Its partition ``electrode`` is hardened once and placed four times. The Makefile builds the views of both levels from a clean checkout. Pins, registers and frames are in the interface manual, the places of the pads in the pin order document, and floorplan, clocks and power in the implementation plan. These notes give what a board and a test team need beyond them.

Hand-off views
--------------

``make handoff`` collects the delivered views of both levels in ``build/handoff/``. It takes the final layouts that ``make final`` builds and the partition's views from ``make views``, and writes the rest from each level's final database. ``HANDOFF_LEVELS=electrode`` limits it to the partition. The folder ends with ``manifest.csv``, which gives each file's size, SHA-256 and generator and the commit it was built from, with ``dirty`` where the work tree held uncommitted changes. ``make signoff`` runs ``make handoff`` after each level's final stage and before that level's sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - how it is made
   * - layout
     - ``electrode.gds``, ``bpm_chip.gds``
     - The final GDS, the chip's with its seal ring and chip fill. The dates are cleared and the elements of each structure sorted, so that the same layout always gives the same file.
   * - abstract
     - ``electrode.lef``, ``bpm_chip.lef``
     - The partition's from ``make views``, with shapes kept within 3 um of its edges. The chip's is written from its final database.
   * - timing models
     - ``electrode_slow.lib``, ``_typ.lib``, ``_fast.lib``, and ``bpm_chip_MODE_CORNER.lib``
     - One corner a session, so that the fast model keeps its own clock to output. The partition's come from ``make views`` in the functional mode. The chip's are written at its pads for each mode from that mode's hand-off SDC, with the board's driving cells taken out.
   * - netlist for simulation
     - ``electrode.v``, ``bpm_chip.v``
     - Every cell that carries logic. Bond pads, corners, I/O fillers, supply pads, fill cells and antenna diodes are left out, as in the flow's final netlist.
   * - netlist for LVS
     - ``electrode_lvs.v``, ``bpm_chip_lvs.v``
     - Every cell, with its supply pins.
   * - parasitics
     - ``LEVEL_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - The typical file is the nominal extraction with coupling capacitances by the platform's rules, which hold a single nominal model. The slow and fast files are copies of it with every capacitance scaled as sign-off scales it (see below).
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - Each mode's SDC read on the final database with propagated clocks and extracted wires, then written out whole. It sources no file, and is read back in a fresh session that must give no warning and write the same file again.
   * - pin order table
     - ``bpm_chip_pins.csv``
     - ``make pin-order LEVEL=bpm_chip``, copied unchanged.
   * - skew schedule
     - ``schedule.csv``
     - ``make skew-schedule LEVEL=bpm_chip``, copied unchanged.

The pin order table and the skew schedule are taken from the paths in ``PIN_ORDER_CSV`` and ``SKEW_SCHEDULE_CSV``, after their make targets have run. Where either file is missing, ``make handoff`` fails.

Sign-off extracts the nominal rules once and takes max RC at the slow corner and min RC at the fast corner as their capacitance times 1.12 and 0.88. Its three SPEF files of a level differ only in the unit line (``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF``), so ground and coupling capacitances and each net's total are scaled alike and resistances are not. The hand-off gives the same three corners with the values themselves scaled and the unit kept at 1 PF.

.. list-table::
   :header-rows: 1

   * - file
     - capacitance
     - resistance
     - sign-off corner
   * - ``LEVEL_slow.spef``
     - nominal times 1.12
     - nominal
     - slow, max RC
   * - ``LEVEL_typ.spef``
     - nominal
     - nominal
     - typical, nominal RC
   * - ``LEVEL_fast.spef``
     - nominal times 0.88
     - nominal
     - fast, min RC

``scripts/spef_scale.py`` writes the slow and fast files from the typical one. Every line but the capacitance values is copied byte for byte, and each value is written to six significant digits. The copy is read back, and the numbers of nets, capacitances and resistances must be unchanged and the total capacitance scaled within that rounding. A file that the script cannot read, such as one with an unknown ``*C_UNIT``, a unit that is already scaled or a malformed ``*CAP`` line, gives no output, and ``make spef-scale-bad`` shows it rejecting one. The manifest names the scale of each SPEF in its generator column.

The nominal extraction is the router's own, while sign-off extracts the layout again with the same rules. The two differ net by net. On the release's partition, sign-off's typical corner holds 286.00 pF over all 28,336 nets against the hand-off's 291.07 pF, and on nets above 1 fF sign-off's total lies between 0.62 and 1.08 times the hand-off's (median 0.94). The chip gives 204.38 against 214.75 pF on the 15,125 nets that both hold. The hand-off's 57 further nets are the board side of the signal pads, which sign-off does not annotate. These figures compare the release's ``build/handoff/`` with the parasitics of its ``signoff run --release`` at each level. The slow and fast files therefore carry sign-off's scaling, though not its value for each net.

The hand-off SDC of a mode differs from the flow's final SDC. It has no source latency on the forwarded clock, which the functional constraints give only before the clock tree, and none of the hold margins and false paths that the flow adds for its own repair. The partition's port delays are given against the register whose clock arrival stays nearest the mean over all three corners.

The timing models of all three corners are written on the nominal extraction, without sign-off's scaling of the wire capacitance. Sign-off's slow corner therefore has 12% more wire capacitance than the slow model, and its fast corner 12% less than the fast model. The effect on the models' delays was not measured.

The timing models of both levels leave out path exceptions given with ``-to`` or ``-through``, such as the chip's 40 ns bound on ``scan_out`` and the hold false paths between clocks, and the writer warns of it. Where such an exception relaxes a path, the model is tighter than the constraints.

The LEF, the three Liberty files and the SDC file of each mode of the partition, the chip's SDC file of each mode and its pin order table are committed under ``views/``. ``make views-commit`` copies them there from ``build/handoff/``, all or none, and sign-off's rebuilt check compares every committed file with the one just built. ``make handoff-bad`` shows each of the hand-off's own checks rejecting a bad input.

Supplies
--------

The core runs from VDD and VSS at 1.2 V (1.08 to 1.32 V over the corners), the pad ring from IOVDD and IOVSS at 3.3 V (3.0 to 3.6 V). Every pad is a cell of the kit's I/O library. The pin order document gives each pad's place, and the implementation plan (section Supply pads) derives the core supply count from the static IR drop.

.. list-table::
   :header-rows: 1

   * - edge
     - VDD (``sg13g2_IOPadVdd``)
     - VSS (``sg13g2_IOPadVss``)
     - IOVDD (``sg13g2_IOPadIOVdd``)
     - IOVSS (``sg13g2_IOPadIOVss``)
     - signal pads
   * - south
     - 3
     - 3
     - 5
     - 5
     - 28 ADC inputs, 10 result outputs
   * - west
     - 3
     - 3
     - 1
     - 1
     - ``rst_n``, SPI
   * - north
     - 3
     - 3
     - 1
     - 1
     - ``core_clk``, ``turn_mark``
   * - east
     - 1
     - 1
     - 1
     - 1
     - test pins, scan outputs
   * - chip
     - 10
     - 10
     - 8
     - 8
     - 41 inputs, 16 outputs

Each ADC group on the south edge sits between its own IOVDD and IOVSS pads, the IOVDD pad 10 um off the group's first signal pad, and the result group has its own pair. The I/O supply ring is continuous through the corners. All ten VDD pads are one net, and so are all ten VSS pads. The final netlist holds the same pads as the pin order document. The release's sign-off run (``runs/release_signoff.txt``) gives 290.8 mW for the chip in the testbench's workload, 65.2 mW of it in each partition, and a static IR drop of 1.59% on VDD and 1.06% on VSS at the top, 1.79% and 1.20% with the partition's own drop added at its supply pins.

Board loads and input edges
---------------------------

The timing of every mode takes the board as in the tables below. A board that differs from them is outside what was timed.

.. list-table::
   :header-rows: 1

   * - pins
     - drive or load
   * - ``adcK_dco``, ``adcK_d[5:0]``
     - edges of 1.2 ns (10 to 90%)
   * - ``core_clk``, ``turn_mark``, ``rst_n``, ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``test_mode``, ``scan_en``, ``scan_in[4:0]``
     - driven as by an ``sg13g2_buf_4`` cell, about 0.3 to 0.4 ns into the pad at the slow corner
   * - every output
     - 5 pF

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - budget at the pins
   * - ``adcK_d[5:0]``
     - both edges of ``adcK_dco``
     - changes 1.0 to 4.5 ns after each edge
   * - ``spi_mosi``, ``spi_csn``
     - falling edge of ``spi_sck``
     - changes 0 to 12.0 ns after it, 8 ns before the rising edge at 25 MHz
   * - ``spi_miso``
     - falling edge of ``spi_sck``
     - settles within 8.0 ns
   * - ``res_d[7:0]``, ``res_frame``
     - rising edge of ``res_clk`` at the pin
     - settled 5.0 ns before it, held 1.0 ns after it
   * - ``scan_in[4:0]``, ``scan_out[4:0]``, shift and capture modes
     - rising edge of ``core_clk`` at 25 MHz
     - ``scan_in`` changes 6.0 to 8.0 ns after it, ``scan_out`` settles 8.0 ns before the next
   * - ``scan_en``, capture mode
     - rising edge of ``core_clk`` at 25 MHz
     - changes 6.0 to 12.0 ns after it
   * - ``rst_n``, capture mode
     - rising edge of ``core_clk`` at 25 MHz
     - changes 6.0 to 8.0 ns after it
   * - ``scan_en``, ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - held static by the board, the scan outputs timed to 40 ns only
   * - ``turn_mark``
     - asynchronous
     - high for at least 20 ns, bounded to one CORE_CLK period into its synchronizer
   * - ``rst_n``, functional mode
     - asynchronous
     - its assertion reaches every reset within 20 ns

In shift and capture the tester holds ``spi_csn`` high and ``turn_mark``, ``spi_sck``, ``spi_mosi`` and the ADC pins low. The functional outputs are timed to 8 ns against ``core_clk`` in both test modes. They toggle during shift and carry nothing the tester reads there, and in capture they show the state of their registers.

The output pads are loaded beyond their Liberty limit. From the kit's tables the interface manual (section Pin timing) derives that the output timing holds up to 12.2 pF on every pin and that at 5 pF the edges at the board are 2.1 ns at the slow corner. The result bus needs the same load on ``res_clk`` as on its data pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - frequency
     - relation
   * - ``core_clk``
     - CORE_CLK
     - 150.0 MHz
     - main clock, six cycles a 40 ns slot
   * - ``adc0_dco`` to ``adc3_dco``
     - ADC_DCO0 to ADC_DCO3
     - 50.0 MHz, both edges
     - locked in frequency to CORE_CLK (three CORE_CLK periods), at any phase, each its own
   * - ``spi_sck``
     - SCK
     - up to 25 MHz
     - asynchronous, may stop between frames
   * - ``res_clk`` (output)
     - OUT_CLK_FWD
     - 75.0 MHz
     - CORE_CLK divided by 2, one CORE_CLK period after the result data, so it rises in the middle of each beat

The DCOs and ``core_clk`` must come from one reference, as the machine's RF provides, because each partition's FIFO absorbs only a fixed phase between its DCO and CORE_CLK. A DCO that drifts against CORE_CLK moves its pairs against the strobe until the FIFO underflows or overflows, after which the partition reads again by the start rule, possibly a slot off from the others, and the strobe phase and the electrode alignment have to be set again. The testbench runs every DCO at exactly three CORE_CLK periods.

OUT_CLK, the internal result clock, is CORE_CLK divided by 2 and clocks the result registers. A DCO must run for its ADC domain to leave reset. An ADC whose DCO is stopped keeps its partition's ``smp_valid`` at 0, and every frame is then sent with VALID = 0, because a position needs the samples of all four electrodes. The top's STATUS shows each partition's READING bit and a FIFO fault bit (bits 11:8 and 15:12, interface manual, section Top registers), so one read tells which electrode stopped.

Resets and power-up
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - released
   * - ``rst_n`` low
     - 100 ns
     - the core at the second CORE_CLK rising edge after ``rst_n`` rises, the partitions at the third, each ADC domain after two edges of its own DCO
   * - CTRL.ADC_RESTART bit K
     - one SPI write to set it, the next to clear it
     - by the write that clears it, through the partition's own synchronizers
   * - ``spi_csn`` high
     - 40 ns between frames
     - at its falling edge

``rst_n`` must be held low for at least 100 ns with ``core_clk`` running, and the DCOs must run for the ADC domains to leave reset. An SPI frame may start 100 ns after ``rst_n`` rises. From the first slot after the core reset the result bus sends a frame every slot, and the first eight frames after the reset are empty. The interface manual (section Resets) gives what each reset clears and what a reset in mid-traffic can leave behind.

The memories have no reset value and keep their contents through every reset. Before CTRL.RUN is set, software must write the following.

.. list-table::
   :header-rows: 1

   * - memory
     - what to write
   * - gate table
     - GATE[b] for every bucket 0 to LAST_BUCKET, reserved bits 0
   * - tap banks
     - words 0 to 5 of banks 0 to 3 of every tap set that the gate table names, in every partition, with the expected leakage in a(0) and b(0) and 0 in the other taps. Any start is allowed, but from zero taps, with bunch signals of one sign, the sign-error updates spread the correction over every tap and can take many turns to settle.
   * - baseline banks
     - BASE[b] for every bucket, or 0 with CTRL.BASE_UPDATE set so that the baselines settle in empty slots. They settle only in buckets that the gate table calls empty, so a bucket that the operating table fills never settles. An all-empty table before the beams come settles every bucket.

The position and intensity sums need no clearing, because the averager writes instead of adding in its first turn.

Start-up after reset
--------------------

The pairing flip-flops are cleared only by ``rst_n``, so the pair boundary of every ADC is set again after each chip reset. The strobe phase depends on the DCO's phase against CORE_CLK and is set again when that phase changes. A partition takes STROBE_PHASE and PAIR_SHIFT only while its ADC domain is held in restart (interface manual, section Register writes that change the data path). Each change below is therefore made by three writes: set the partition's bit of the top's CTRL.ADC_RESTART, write the partition's CTRL, and clear the bit again. The partition's ADAPT_U, ADAPT_D and BASE_UPDATE are 0 around each of these restarts (section Known weaknesses and open items): a partition that has any of them set clears them by a CTRL write before the three writes, keeps them 0 in the second write, and sets them again by a CTRL write after the third. Every write of the top's CTRL repeats the RUN and the other ADC_RESTART bits in force. Separate SPI frames keep the spacing that the partition's ports require around a restart, so no wait is needed between the three writes.

1. Write the registers of the top and of each partition and the memories above, then set CTRL.RUN. Each partition starts reading at its own first strobe that sees four pairs (five with READ_DELAY), and gives its first output once TAPS samples have entered its filter history.
2. Strobe phase, for each partition. For each step of CTRL.STROBE_PHASE from 0 to 5, set the step by the three writes, read STATUS until READING is 1, and then read STATUS.LEVEL several times. A step at which LEVEL changes between reads has the FIFO's pointer change inside the synchronizer window. Set the step three away from it, half a slot, by the same three writes, wait for READING again, and clear STATUS.UNDERFLOW and STATUS.OVERFLOW by writing 1 to them. Holding the restart through the search does not serve, because LEVEL reads 0 while the domain is held.
3. Pairing, for each partition. With beam A alone in every bucket of the ring, and the gate table alike, read STATUS.U_LARGER. A 1 then shows the u and d words correctly paired, and a 0 the boundary one DCO period off. After a 0, CTRL.PAIR_SHIFT is inverted by the three writes, the baselines are set again (written, or settled again in empty slots), and U_LARGER is read again once READING is 1 and a turn has passed. A partition whose PAIR_SHIFT was inverted then repeats step 2, because the inversion moves every pair write by one DCO period, three CORE_CLK cycles, onto the step chosen there.
4. Electrode alignment and bucket numbering, by the procedure of the interface manual (section Electrode alignment). STATUS.TURN_SLIP then watches the marker.

The top's REVISION register tells software which silicon it runs on (interface manual, section Top registers). It reads 1 on release 1.5's silicon, which needs the procedure above. It reads 0 on release 1.4's silicon, where the procedure of that release also applies: STROBE_PHASE is stepped with the ADC running, and the domain is restarted once after the chosen step and once after PAIR_SHIFT is inverted. On release 1.5's silicon every one of those writes leaves STROBE_PHASE as it was, so that search would measure phase 0 six times and choose a wrong step. The procedure above gives the same result on both.

A restart of one ADC domain (CTRL.ADC_RESTART bit K) keeps the pairing, the strobe phase, the baselines and the taps. Software holds the partition's ADAPT_U, ADAPT_D and BASE_UPDATE at 0 from before the restart until its release and clears UNDERFLOW and OVERFLOW after it (section Known weaknesses and open items). After the bit is cleared the partition reads again by the start rule, with the same latency from the pins as before while its DCO phase holds, and its frames are not valid until TAPS samples have entered its filter history. The averager flags a run that included such slots in STATUS.AVG_PARTIAL.

ADC buses
---------

Each ADC delivers one 12-bit word per DCO period, its high half at the rising and its low half at the falling edge, alternating between the u and d channels of its stripline (interface manual, section ADC bus). The board routes each bus with its DCO. Inside the chip each bus runs from its pads to its partition's pins matched to its DCO within 0.2 ns (implementation plan, section ADC clocks and capture). The DCO phases of the four ADCs may differ, so a bunch can reach one partition a slot before another, which the alignment procedure removes with READ_DELAY.

Result bus
----------

Every slot sends one frame of three beats on ``res_frame`` and ``res_d[7:0]`` (interface manual, section Result bus), with ``res_clk`` rising in the middle of each beat. Both the clock and the data leave through the same pad type from registers of one cluster, so the board should load and route them alike and sample ``res_d`` with the rising edge of ``res_clk``. In the top's sign-off run, with 5 pF on every pin, the data at the pins settled at least 1.51 ns before the required 5.0 ns ahead of each rising edge and changed at least 3.53 ns after the required 1.0 ns behind it, over all three corners. While the core is in reset ``res_frame`` is high, ``res_d`` is 0 and ``res_clk`` is low.

SPI
---

The SPI slave works in mode 0 at up to 25 MHz, and its frames are in the interface manual (section SPI frame). The master changes ``spi_mosi`` and ``spi_csn`` within 8 ns of a falling SCK edge and samples ``spi_miso`` at the rising edge. In the top's sign-off run ``spi_miso`` settled 6.50 ns after the falling edge at the slow corner into 5 pF, 1.305 ns inside its budget with the timing's 0.20 ns of uncertainty, and this is the output that limits the board load to 12.2 pF. ``spi_csn`` stays high for at least 40 ns between frames. SCK may stop between frames, and a write completes in the core with no further SCK edge. A faster SCK than 25 MHz is not supported, because the register bus relies on the frame rate to serve one access at a time.

Scan test
---------

With ``test_mode`` = 1 every flip-flop of every domain is clocked by ``core_clk`` through a test clock multiplexer, and every asynchronous reset comes from ``rst_n``. ``scan_en`` = 1 selects shift, in which every clock gate is open and five chains shift at 25 MHz with ``rst_n`` held high. ``scan_en`` = 0 selects capture, in which each clock gate follows its enable, as in the functional mode, and every domain's logic runs on ``core_clk`` (specification, section Test). Each chain ends in a lockup latch, so that its output changes after the rising edge (interface manual, section Pin states by mode).

.. list-table::
   :header-rows: 1

   * - chain
     - runs through
     - length
     - order
   * - 0 to 3
     - ``u_electrode0`` to ``u_electrode3``, in at ``scan_in[K]``, out at ``scan_out[K]``
     - 4,815 flip-flops each
     - 4,580 on ``core_clk`` (3,267 of them behind the partition's 28 clock gates, each gate's group in one run), 21 rising and 214 falling on the ADC domain's clock
   * - 4
     - the top, in at ``scan_in[4]``, out at ``scan_out[4]``
     - 1,822 flip-flops
     - 1,675 on ``core_clk`` (710 behind 17 clock gates), 103 rising on the SCK multiplexer (49 behind 2 clock gates), 11 on the OUT_CLK multiplexer, 33 falling on SCK

The lengths and gate counts are those of each level's final netlist, in which every flip-flop is a ``sg13g2_sdfrbpq`` and every clock gate a ``sg13g2_slgcp_1``. The top's netlist holds 19 clock gates, 17 on ``core_clk`` and 2 on the SCK multiplexer, besides the 28 of each partition. In the release 1.2 run the scan shift simulation (``make scan-shift``) measured the same five lengths and compared 19,285 bits of each partition chain and 22,278 of chain 4 with none wrong or unknown. In the release 1.3 run it measured the same lengths and again found no bit wrong or unknown. A full load takes 4,815 shift cycles, 192.6 us at 25 MHz. In normal operation ``test_mode`` and ``scan_en`` must be 0, and the scan inputs are tied.

The tester sees the three modes as below. The pin timing of each mode is in the interface manual, sections Pin timing and Pin states by mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``core_clk``
     - functional inputs
     - outputs show
   * - functional
     - 0
     - 0
     - chip reset, at least 100 ns
     - 150.0 MHz
     - driven by the board
     - result frames and SPI read data, ``scan_out`` not defined
   * - shift
     - 1
     - 1
     - held 1
     - 25 MHz, high for 20 ns within 1 ns
     - held at their idle levels
     - ``scan_out`` one chain bit a cycle, the functional outputs nothing
   * - capture
     - 1
     - 0 in the capture cycle, changed 6 to 12 ns after a rising edge
     - 1, or low for at least one capture cycle, changed 6 to 8 ns after a rising edge
     - 25 MHz, high for 20 ns within 1 ns
     - held at their idle levels
     - ``scan_out`` the last flip-flop of each chain, the functional outputs the state of their registers

The SRAMs are written and read during shift, so the registers behind their read data hold unknown values after a capture, and patterns must mask them. They are the tap banks' and the baseline bank's read registers in each partition and the gate table's and the averager's at the top, listed in the specification, section Test.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0
     - all of the table above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1, functional inputs at their idle levels
     - CORE_CLK at 25 MHz (40 ns), which clocks every flip-flop of every domain
   * - ``capture``
     - ``test_mode`` = 1, functional inputs at their idle levels, ``scan_en`` and ``rst_n`` timed in the tester's window
     - CORE_CLK at 25 MHz (40 ns), which clocks every flip-flop of every domain

Latencies
---------

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - slot timer to result bus
     - 8 slots. Beat 0 of slot n's frame is launched by the OUT_CLK edge at the start of chip cycle 6(n+8).
   * - partition input to output
     - ``smp_*`` of the slot whose ``slot_start`` was sampled at edge E change at edge E + 18 and hold for six cycles.
   * - FIFO
     - The pair read at the strobe of slot n is the sample of slot n+1. The delay from the pins is the same after every restart while the DCO phase holds, and READ_DELAY aligns the electrodes to one another.
   * - ``turn_mark``
     - An armed marker edge that reaches the pin at least three CORE_CLK periods before the end of slot n gives slot n+1 the bucket TURN_OFFSET. Later edges only check the count.
   * - SPI read
     - Issued at the 16th rising SCK edge, data sampled by the master at rising edges 27 to 58.
   * - register access to a tap bank
     - At most 4 slots from the request at the partition's pins to the answer.

Metal-only changes
------------------

From release 1.4 each level carries spare groups (implementation plan, section Spare cells), so that a functional change after tape-out can be made in the metal layers on the release's routed databases. The hand-off lists every spare of a level with its role, cell, group and place (``<level>_spares.csv``). A patch is synthesized from the new RTL. The fan-in cones of the changed registers are mapped onto spares of the nearest groups, the nets that the patch touches have their wires destroyed and are routed again incrementally, and the result is written as a stage of its own, judged by equivalence of the patched netlist to the new RTL and by sign-off's frozen check against the release's databases.

A patch may connect the inputs and outputs of spare gates, the ``D`` and ``Q`` of spare flip-flops and the spare diodes, and may cut and reconnect the design's own signal nets. It must not touch the base layers: no cell is added, removed, moved, resized or buffered, and neither the fill nor the filler cells are placed again. It must not change the scan chains, whose order and lengths are release 1.4's baseline, nor the clock tree. A spare flip-flop's clock and scan pins stay as placed, and its new data reaches ``D`` through a spare multiplexer where it must hold. Antennas on the rerouted nets are repaired by layer changes and the groups' own diodes, never by inserted diodes, and at the top the strict antenna deck of the sign-off notes is run on the patched GDS, since sign-off's antenna check does not see a partition's inputs. Every spare buffer or delay cell that the patch uses for hold is listed, and the hold buffer check counts them against the 2% limit.

Groups in the top's channels have no flip-flop, so a patch that needs a register there takes one from the strip or the column.

Release 1.5 is the first such change. Its function is that of its RTL, the guard on STROBE_PHASE and PAIR_SHIFT in the partition and the REVISION register at the top. Each level's patch is a table of the pins that move, ``flow/eco/electrode_patch.csv`` and ``flow/eco/bpm_chip_patch.csv``, in which a row gives the instance and pin, the net it takes and the net it leaves (implementation plan, section Release 1.5). The partition's table wires seven spare gates of groups 25, 27, 28 and 29 and moves onto them the data inputs of the PAIR_SHIFT register and of STROBE_PHASE bits 0 and 2, and the select of the multiplexer ahead of STROBE_PHASE bit 1. The top's table wires two spare gates of group 19 into bit 0 of the register read data. Neither uses a spare flip-flop, buffer, delay cell or diode.

The change is built by a flow variant of its own, which ``make final`` runs at each level. ``make base`` first builds release 1.4's final layouts of both levels again from commit b22db25, in a build folder of their own, and compares their eight final files by SHA-256 with release 1.4's checksum record (``runs/release14_checksums.txt``). Nothing is patched on a base that differs. The variant then reads the level's final database, moves every spare input that the table uses off its tie and connects the rows. Every net that a row touches loses its wires and is routed again incrementally on Metal2 and Metal3 alone, while the wires of every other net are held in place. No command places a cell, removes filler, resizes, buffers, inserts a diode or touches the clock tree. The variant writes the database, DEF, netlist, GDS and SPEF of each level and the partition's timing views. The top's fill lives only in the merged GDS, so it is drawn again for the metal layers that the change altered, and the fill of every other layer is taken from the base GDS. A comparison of the base and the patched GDS layer by layer (XOR) lists the masks that changed, and fails on a change in any base layer or in any layer from Via3 up, at the top outside the areas of the ring corrections that follow the patch (section Pad ring and core ring corrections).

On release 1.5's layouts the change moved 27 pins in the partition and 8 at the top, rerouted 21 and 7 nets, and changed the masks Via1, Metal2, Via2 and Metal3 at both levels, Metal1 and every layer from Via3 up as in release 1.4 (``runs/release15_eco.rst``). Sign-off's frozen check counts no cell added, removed, resized or moved, and no slack item moved by more than 0.006 ns. Two limits of the route bear on the next change. With every other wire held, an output pin under held Metal2 wires has no access point left, as the inverters, the multiplexer and the delay cell of partition group 27 beside the CTRL logic have, so the spares are chosen where their outputs are free. The top's database fill on Metal1 to Metal3 stands in the route as obstructions that keep new wires 0.42 um from it, the spacing of the kit's fill rules.

After release 1.5 the spares below are left for a further change, counted from the group contents (implementation plan, section Spare cells) and the two patch tables. Of the partition's 57 groups, 53 are untouched, and at the top 41 of the 42.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - partition, free of placed
     - top, free of placed
   * - ``sg13g2_sdfrbpq_1``
     - 1, none in a channel group
     - 57 of 57
     - 33 of 33
   * - ``sg13g2_nand2_1``
     - 2
     - 112 of 114
     - 84 of 84
   * - ``sg13g2_nor2_1``
     - 2
     - 113 of 114
     - 84 of 84
   * - ``sg13g2_inv_1``
     - 2
     - 113 of 114
     - 83 of 84
   * - ``sg13g2_a21oi_1``
     - 1
     - 57 of 57
     - 42 of 42
   * - ``sg13g2_mux2_1``
     - 1
     - 54 of 57
     - 41 of 42
   * - ``sg13g2_xor2_1``
     - 1
     - 57 of 57
     - 42 of 42
   * - ``sg13g2_buf_2``
     - 1
     - 57 of 57
     - 42 of 42
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 57 of 57
     - 42 of 42
   * - logic cells in all
     - 12, 11 in a channel group
     - 677 of 684
     - 493 of 495
   * - ``sg13g2_antennanp``
     - 2
     - 114 of 114
     - 84 of 84

The groups that release 1.5 used have no multiplexer left (partition groups 25, 28 and 29, top group 19), and partition group 27 has no NAND gate left. A further change that needs a hold loop on a spare flip-flop near them takes the multiplexer of a neighbouring group. Every standard cell still lies within 141.8 um of a group with a free cell in the partition and 237.2 um at the top, but with the used multiplexers left out the nearest free multiplexer lies up to 164.3 um away in the partition and 296.5 um at the top (the spare check on release 1.5's layouts), so a select far from a free one is built from gates. It is made in the same way, on the final databases of the release that it patches.

Pad ring and core ring corrections
----------------------------------

The kit's main and maximal decks, run on the part of the top outside the core, find three faults in the layouts of releases 1.4 and 1.5 that sign-off's drc check does not see, since it takes the kit's pads as black boxes and leaves the maximal deck out on a die of this size: Cont spacing (Cnt.b) where each ADC group's IOVDD pad abuts the group's first input pad, a VSS pad strap of 32.74 um on TopMetal1 without a slit (Slt.c.TM1), and the core ring's TopMetal2 sides 3 um apart along the north and the south (TM2.bR). The implementation plan (section Pad ring and core ring corrections) gives each and its correction.

The build corrects them on the top's database after release 1.5's patch. Each ADC group's IOVDD pad and its bond pad stand 10 um west of where release 1.5 has them, with an I/O filler in the gap, the VSS ring sides along the north and the south stand 2 um nearer the core, and no pad strap is wider than 30 um. The signal pads, every signal net, the core and the partitions are release 1.5's. The chip that ``make final`` builds is therefore not release 1.5's silicon with other metal masks: at the four pad places every mask differs, and so do TopVia2, TopMetal1 and TopMetal2 on the ring. The bonding diagram changes only at the four IOVDD bond pads, each 10 um west along the row; no signal's bond pad moves.

Its checks are these. The held-wire check reads the patched database before the corrections. The GDS comparison with release 1.4 allows a change beyond Metal3 only inside the areas that the corrections list, each with the masks that may differ there. Sign-off's frozen check names the moved pads and bond pads, the fillers placed again and the VSS net as its exceptions. ``make drc-cut LEVEL=bpm_chip`` runs the kit's main and maximal decks on the die outside the core, and a deck of the project's own for TM2.bR, which the kit's deck does not report beside two wide lines in this KLayout; release 1.4's top GDS is its bad input (``make drc-cut-bad``). The decks report a marker once in the cell in which it arises, for every instance of that cell, so the check places each marker at every instance of its cell in the layout that the deck read and judges each on its own; a copy of the top's GDS with two cells that each break a rule, placed once on a cut line and once outside every exclusion, is its second bad input (``make drc-cut-instances-bad``). It prints and does not count the markers on its cut lines, those of the kit's recommended pad rules where the kit's bond pad meets its I/O cell, and those inside the kit's SRAMs (section Known weaknesses and open items).

Known weaknesses and open items
-------------------------------

Release 1.1 adds clock gating, release 1.2 its tests, release 1.3 scan capture, release 1.4 spare cells and release 1.5 a metal-only change that guards STROBE_PHASE and PAIR_SHIFT (release notes, sections Release 1.1 to Release 1.5). Figures below come from release 1.0's runs unless they name a later release, and were not measured again on the later layouts except where stated. What remains is listed here with its figures, and ``signoff/pending`` holds the rows of the checks that a tool counts as open.

.. list-table::
   :header-rows: 1

   * - item
     - state and figures
   * - bond pad capacitance
     - closed. The router's extraction took each bond pad's six stacked plates for wires and put 1.58 pF on every pad net. The final stage now extracts without Liberty and adds the bond pad as 0.165 pF from the kit's figures (implementation plan, section Bond pads). Flat timing over both levels meets setup and hold in both modes at both corners (setup +0.465 ns and hold +0.116 ns, own checks of the release run).
   * - scan enable in the functional mode
     - requirement on the board. The board ties ``scan_en`` low in normal operation, and the flat check holds it at 0 there. Sign-off times it into the partitions against their timing views and passes. A change of ``scan_en`` at 150 MHz is not timed, and flat with ``scan_en`` free its path into the partitions' ADC capture registers misses by 0.22 ns at the slow corner. Only the tester changes it, in test mode at 25 MHz, where the capture mode times it in its window at both levels and flat.
   * - the router's own timing
     - closed for slack: each mode is reported with its own constraints on the final stage's extraction, and both levels meet setup and hold (top +0.465 ns, partition +0.155 ns at the slow corner). The timer's own setup check still lists endpoints that sign-off's constrained check passes. In the partition it counts ``u_adc_running.stage1/D`` as unconstrained in the functional mode and in shift, since only a maximum delay from ``adc_rst_n`` bounds it. At the top it counts ``res_clk`` in the functional mode. The test modes hold ``adc_dco`` at 0, and the partition's timing view times its ``scan_out`` from that pin and its ``scan_en``, ``rst_n`` and ``adc_rst_n`` against it. So in shift and capture the check counts the partitions' ``adc_dco`` pins as unclocked and ``scan_out[0]`` to ``scan_out[3]`` as unconstrained, and in capture also the partitions' ``scan_en``, ``rst_n`` and ``adc_rst_n`` pins. CI's flow check fails on every object of that check that no row of ``signoff/pending`` names for its mode, and on a row that matches nothing.
   * - hand-off parasitics and timing models
     - weakness. The hand-off's SPEF is the router's extraction, which differs net by net from sign-off's own. On the release's partition sign-off gives a net 0.62 to 1.08 times the hand-off's capacitance (median 0.94). Its slow and fast files carry sign-off's scaling of 1.12 and 0.88. The timing models of every corner are written on the nominal wires (section Hand-off views).
   * - output pad load
     - weakness. Every output is timed into the board's 5 pF, 2.4 times the 16 mA pad's Liberty max_capacitance of 2.10 pF at the slow corner and 1.19 times its 4.21 pF at the typical corner (6.50 pF fast). At 5 pF the pad's edges at the board are 2.08 ns rising and 2.02 ns falling at the slow corner and 1.37 and 1.31 ns typical, against the 1.2 ns at which the Liberty sets its limit. The timing holds up to 12.2 pF (``spi_miso`` setup at the slow corner), the result bus up to the tables' 15 pF with equal loads on clock and data. The 30 mA pad's limits (2.63 and 4.53 pF) are also below 5 pF. The board keeps each output's load at or below 5 pF, and the ten result pins alike.
   * - input edges
     - weakness. Only the ADC pins are timed with the 1.2 ns board edge. The other inputs are timed with the edge of an ``sg13g2_buf_4`` driver, about 0.4 ns at the slow corner, and a slower board edge on ``core_clk`` or the SPI pins is not timed.
   * - scan outputs 0 to 3 in shift mode
     - the top's own shift timing has no path to ``scan_out[0]`` to ``scan_out[3]``, because the partition's timing view gives ``scan_out`` an arc from ``adc_dco`` only, which the shift constraints hold at 0. Flat timing over both levels times them in shift, with at least 19.5 ns of slack at the slow corner.
   * - scan capture
     - open in part. From release 1.3 capture is a specified, constrained and checked mode (specification, section Test, implementation plan, section Test modes). Each clock gate's test pin is ``test_mode`` AND ``scan_en``, so in capture the gates follow their enables. Sign-off times capture at both levels, the flat timing over both levels times it at the slow and fast corners, the equivalence checker proves both levels in it, and the scan bench runs capture cycles. Three items remain open. No test patterns (ATPG) exist. The partitions' timing views are written in the functional mode only, and no view for each test mode is built, so the top's own test-mode timing sees the partitions through functional views and the flat timing covers the boundary (``scan_out``, ``scan_en`` and the resets into the partitions, the ADC domain). SRAM read data is unknown in capture, and the registers behind it must be masked (section Scan test). No SRAM bypass is built.
   * - DCO frequency
     - requirement on the board. The DCOs must be locked in frequency to ``core_clk`` (section Clocks). A drifting DCO is not supported.
   * - changing STROBE_PHASE or PAIR_SHIFT while reading
     - closed on release 1.5's silicon. The partition takes both fields only while its ADC domain is held in restart, and a write while the domain runs leaves them as they were, so no change can meet a FIFO that is being read (specification, section Register writes that change the data path). On release 1.4's silicon it remains a weakness. A change there can lose or repeat one pair and move the partition's delay by one slot, so start-up restarts the ADC domain after each change (section Start-up after reset).
   * - ADC restart through the read side's clears
     - open (``signoff/pending``). The restart's clear reaches the read side's data through two clear arcs and the FIFO's pointer arithmetic 3.508 ns after the next CORE_CLK edge at the slow corner (flat timing with paths through clears, ``runs/restart_timing.rst``). The fast corner meets with +2.369 ns and hold with +1.033 ns. When partition K's strobe is that edge, one restart in six, the strobe can take a half-cleared pair as present, set a false UNDERFLOW or OVERFLOW and the top's FIFO_FAULT, and leave LEVEL and a READING read of that cycle undefined. Software holds CTRL.ADAPT_U, ADAPT_D and BASE_UPDATE of the partition at 0 from before it sets ADC_RESTART bit K until the release, and clears UNDERFLOW and OVERFLOW after the release, so that such a pair adapts no filter and updates no baseline. A repair needs the read side to take the restart synchronously, with the FIFO cleared only after the read side stops, which no metal-only change can make.
   * - layout rules of the pad ring and core ring
     - open on release 1.5's silicon (and release 1.4's), closed in the build after it. Release 1.5's top breaks Cont spacing (``bpm_chip:drc:rule/Cnt.b``, 164 markers) where each ADC group's IOVDD pad abuts the group's first input pad, the kit's width for TopMetal1 without a slit (``bpm_chip:drc:rule/Slt.c.TM1``, 1) in the 32.74 um VSS strap of ``vss_north``, and the kit's 5 um beside a wide TopMetal2 line (``bpm_chip:drc:rule/TM2.bR``, 2) between the core ring's TopMetal2 sides along the north and the south, 3 um apart. Sign-off's drc check passes all three. The build after release 1.5 corrects them (section Pad ring and core ring corrections, ``runs/ring_corrections.rst``), and ``make drc-cut`` finds no counted marker of the kit's main or maximal deck or of the TM2.bR deck outside its core (own checks of the corrections' run).
   * - the kit's bond pad against the recommended pad rules
     - weakness. The platform's bond pad (``bondpad_70x70``), placed on each of the kit's I/O cells, breaks three of the kit's recommended pad rules at every pad: the metal exit length (Pad.fR, 1,242 markers of the main deck), Activ of the I/O cell within 11.2 um of the opening (Pad.d1R, 95 of the maximal deck) and TopVia2 under the opening (Pad.kR, 13,392, which is 144 inside each of the 93 bond pads), on the corrected top as on release 1.4's (``make drc-cut`` and ``make drc-cut-bad``, ``runs/drc_cut_instances.rst``). Sign-off's drc check notes Pad.fR without counting it and runs no maximal deck here, and ``make drc-cut`` prints all three and counts none. A bond pad of the project's own, without TopVia2 under its opening and further from the I/O cell's Activ, would remove them; none is drawn.
   * - the kit's maximal deck inside the core
     - weakness. Sign-off's release runs leave the kit's maximal deck out at both levels, which hold over 10,000 cells each, and the top's configuration leaves it out of every run. The own check ``make drc-cut`` runs it only on the part of the chip outside the core and 20 um into it. Inside the core of either level no check of ``make signoff`` runs the extra rules.
   * - reset during traffic
     - weakness. ``rst_n`` in mid-slot can leave a tap update with only its first words written and lose a baseline update or an accumulation. Software writes the memories again after such a reset.
   * - baseline during a partition's restart
     - left as designed (second review, case C5). Baseline updates use the slot's own sample alone, so they continue from a restarted partition's first samples.
   * - surviving mutants
     - open at the partition. Sign-off's draw for release 1.2 catches 25 of 30 at the partition (83.3%, bar 85%) and 29 of 30 at the chip (96.7%), and release 1.3's the same. The five partition survivors change nothing at the pins in any run that the specification allows (a reset synchronizer stage that needs a DCO faster than allowed, a branch that waits for a window start the slot timer never skips, the baseline bank's write-through, a delay stage's gate held open and the tap tags not reset). The last three fail RTL assertions in every testbench run that meets them, which sign-off's mutant runs leave out. The test plan (section Surviving mutants) gives each with its reason. None is proven equivalent.
   * - power
     - measured by sign-off in the testbench's workload at the typical corner: 41.74 mW for each partition and 192.5 mW for the chip in release 1.3 (41.80 and 193.0 mW in release 1.2, 193.6 mW for the chip in release 1.1), against 65.24 and 290.82 mW in release 1.0 (``runs/release12_signoff.txt``, breakdown of release 1.1 in ``runs/power.rst``). The supply sizing of the implementation plan (0.4 W) is unchanged.
   * - own checks after an unchanged synthesis
     - closed. A stage reruns when its inputs' content changes, so a synthesis that gives the same netlist leaves the later stages' databases older than its own. The own checks took the newest database whose stage was not older than the one before it, and so read the synthesized one. They now read the database of the stage that ``CHECK_STAGE`` names (``6_final`` unless given, or an earlier stage such as ``4_cts`` or ``cts``) and fail where it is missing. With each level's ``1_synth.odb`` touched to be its newest database, ``make hold-buffers`` and ``make equiv`` read ``6_final.odb``. Before the change they read ``1_synth.odb``, and the hold buffer check passed on 0 cells. ``make check-stage-bad`` repeats the case on empty files and fails on a choice by date. The name does not show that a database belongs to the current sources, so a run that stops before the final stage must name its stage, or the checks read the final database of an earlier build where one is left. CI builds both levels to the final stage, which the default names.
   * - own IR analysis of the partition
     - reconciled after release 1.3 (run record Partition IR analysis against sign-off). Where no sign-off report holds the partition's drop, the IR check falls back to the project's own analysis, which read 1.01% on VDD and 1.04% on VSS on the release 1.3 layout against sign-off's 0.21% and 0.15%. The analysis took the final database's resistances of Metal1 to Metal5, which are the platform's fits for signal wires (1.367 Ω a square on Metal1 against the kit's 0.135). It also held the partition's Metal1 rail ends at the supply and drew the slow libraries' power. It now takes the technology LEF's resistances, feeds the partition at its TopMetal1 pins only and draws the typical corner's power. With each instance's power from sign-off's release 1.3 power table it reads 0.23% and 0.18%. At the tool's default activity (102 mW against the workload's 41.74 mW) ``make ir-drop`` reads 0.40% and 0.41% on the release 1.3 databases, and 0.45% and 0.49% on the release 1.4 partition (commit a6c628f), where sign-off reads 0.23% and 0.14%. The own analysis of the top still draws no power in the partitions, whose timing view has none, so the check takes the top's voltages from a sign-off run where one is present.
   * - flat capture setup at the lockup latch
     - the flat capture timing reports a setup slack of 0.000 ns at both corners, at chain 4's lockup latch, which borrows time from the path through ``spi_miso``'s clear (paths through clears are enabled in capture). The path after the latch to ``scan_out4`` is timed at sign-off with 3.700 ns to spare. The worst path that borrows nothing has 3.300 ns at the slow corner in the release 1.3 run.
   * - scan capture bench
     - its run takes about two minutes at four threads on an idle machine and about ten on a loaded one, and up to 21 GB of memory, against under a minute for scan shift. In the release 1.3 run it saw four of the top's 19 gates only with their enable low (GAIN2, GAIN3, SLOT_CFG and the slot timer's candidate gate). After the release it plans six loads and sees every gate both ways (test plan, section Scan).
   * - verification
     - the rules that no bench run checks are listed in the test plan (section Not covered).
