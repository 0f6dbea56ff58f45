Integration notes
=================

The bunch separator is delivered as one chip, ``bpm_chip``, with its pad ring. Its partition ``electrode`` is hardened once and placed four times. The Makefile builds the views of both levels from a clean checkout. Pins, registers and frames are in the interface manual, and floorplan, clocks and power in the implementation plan.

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
     - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted with coupling capacitances by the platform's rules. These hold a single model, so the three files of a level are equal.
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Each mode's SDC read on the final database with propagated clocks and extracted wires, then written out whole. It sources no file, and is read back in a fresh session that must give no warning and write the same file again.
   * - pin order table
     - ``bpm_chip_pins.csv``
     - ``make pin-order LEVEL=bpm_chip``, copied unchanged.
   * - skew schedule
     - ``skew_schedule.csv``
     - ``make skew-schedule LEVEL=bpm_chip``, copied unchanged.

The pin order table and the skew schedule are taken from the paths in ``PIN_ORDER_CSV`` and ``SKEW_SCHEDULE_CSV``, after their make targets have run. Where either file is missing, ``make handoff`` fails.

The hand-off SDC of a mode differs from the flow's final SDC. It has no source latency on the forwarded clock, which the functional constraints give only before the clock tree, and none of the hold margins and false paths that the flow adds for its own repair. The partition's port delays are given against the register whose clock arrival stays nearest the mean over all three corners.

The timing models of both levels leave out path exceptions given with ``-to`` or ``-through``, such as the chip's 40 ns bound on ``scan_out`` and the hold false paths between clocks, and the writer warns of it. Where such an exception relaxes a path, the model is tighter than the constraints.

The LEF, the three Liberty files and the two SDC files of the partition, the chip's two SDC files and its pin order table are committed under ``views/``. ``make views-commit`` copies them there from ``build/handoff/``, all or none, and sign-off's rebuilt check compares every committed file with the one just built. ``make handoff-bad`` shows each of the hand-off's own checks rejecting a bad input.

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
     - asynchronous to CORE_CLK and to each other
   * - ``spi_sck``
     - SCK
     - up to 25 MHz
     - asynchronous, may stop between frames
   * - ``res_clk`` (output)
     - OUT_CLK_FWD
     - 75.0 MHz
     - CORE_CLK divided by 2, rising in the middle of each result beat

A DCO must run for its ADC domain to leave reset. An ADC whose DCO is stopped keeps its partition's ``smp_valid`` at 0, and every frame is then sent with VALID = 0, because a position needs the samples of all four electrodes.

Reset and power-up
------------------

``rst_n`` must be held low for at least 100 ns. The core reset is released at the second CORE_CLK rising edge after ``rst_n`` rises, and each ADC domain on its own DCO through its own synchronizer. An SPI frame may start 100 ns after ``rst_n`` rises, and ``spi_csn`` must stay high for at least 40 ns between frames. From the first slot after the core reset the result bus sends a frame every slot. The first eight frames after the reset are empty.

The memories have no reset value and keep their contents through every reset. Before CTRL.RUN is set, software must write the following.

.. list-table::
   :header-rows: 1

   * - memory
     - what to write
   * - gate table
     - GATE[b] for every bucket 0 to LAST_BUCKET, reserved bits 0
   * - tap banks
     - words 0 to 5 of banks 0 to 3 of every tap set that the gate table names, in every partition
   * - baseline banks
     - BASE[b] for every bucket, or 0 with CTRL.BASE_UPDATE set so that the baselines settle in empty slots

The position and intensity sums need no clearing, because the averager writes instead of adding in its first turn.

Start-up after reset
--------------------

The pairing flip-flops are cleared only by ``rst_n``, so the pair boundary of every ADC is set again after each chip reset. The strobe phase depends on the DCO's phase against CORE_CLK and is set again when that phase changes.

1. Write the registers of the top and of each partition and the memories above, then set CTRL.RUN. Each partition starts reading at its own first strobe that sees four pairs (five with READ_DELAY), and gives its first output once TAPS samples have entered its filter history.
2. Strobe phase, for each partition. With the ADC running, step CTRL.STROBE_PHASE through 0 to 5 and read STATUS.LEVEL several times at each step. A step at which LEVEL changes between reads has the FIFO's pointer change inside the synchronizer window. Set the step three away from it, half a slot, and clear STATUS.UNDERFLOW and STATUS.OVERFLOW by writing 1 to them.
3. Pairing, for each partition. With the gate table giving beam A alone in some buckets, read STATUS.U_LARGER. A 1 shows the u and d words correctly paired. A 0 shows the boundary one DCO period off, and CTRL.PAIR_SHIFT is then inverted and U_LARGER read again.
4. Electrode alignment and bucket numbering, by the procedure of the interface manual (Electrode alignment): PEAK shows in which bucket each partition sees a lone bunch, READ_DELAY delays an early partition by one slot, and TURN_OFFSET with TURN_SYNC sets the bucket count against the bunches. STATUS.TURN_SLIP then watches the marker.

A restart of one ADC domain (CTRL.ADC_RESTART bit K) keeps the pairing, the strobe phase, the baselines and the taps. After the bit is cleared the partition reads again by the start rule, with the same latency from the pins as before while its DCO phase holds, and its frames are not valid until TAPS samples have entered its filter history. The averager flags a run that included such slots in STATUS.AVG_PARTIAL.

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
     - ``test_mode`` = 1, ``scan_en`` = 1
     - CORE_CLK at 25 MHz (40 ns), which clocks every flip-flop of every domain

In shift mode every asynchronous reset comes from ``rst_n``, which the tester holds high. Chain K (0 to 3) runs through ``u_electrodeK`` and chain 4 through the top. ``test_mode`` must be 0 and ``scan_en`` 0 in normal operation.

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
     - The pair read at the strobe of slot n is the sample of slot n+1. The delay from the pins is the same after every restart while the DCO phase holds; READ_DELAY aligns the electrodes to one another.
   * - ``turn_mark``
     - An armed marker edge that reaches the pin at least three CORE_CLK periods before the end of slot n gives slot n+1 the bucket TURN_OFFSET. Later edges only check the count.
   * - SPI read
     - Issued at the 16th rising SCK edge, data sampled by the master at rising edges 27 to 58.
   * - register access to a tap bank
     - At most 4 slots from the request at the partition's pins to the answer.

Open items
----------

Both levels give SIGNOFF PASS in their whole sign-off runs on the frozen RTL, the top with its seal ring and chip fill. The project's own flat timing still fails at the ``spi_miso`` port on the flow's extraction of the bond pad, which sign-off's extraction does not share, and ``signoff/pending`` lists it with the flow's own open items. The LEF, Liberty and GDS of the partition come from ``make views LEVEL=electrode`` and ``make final LEVEL=electrode``, the top's GDS, netlist and SPEF from ``make final LEVEL=bpm_chip``, and the skew schedule from ``make skew-schedule``. The power figures of the implementation plan are estimates; the sign-off runs measured 65.9 mW for each partition and 293.7 mW for the chip.
