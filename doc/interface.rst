Interface
=========

This manual gives what is seen at the pins, the register bus and the registers of the bunch separator, the chip-level module ``bpm_chip`` and the partition ``electrode``. Numbers here are the ones a testbench checks. Arithmetic and processing order are in the specification, and the test plan maps each requirement to the bench run that checks it.

Chip pins
---------

All signal pins pass through the kit's pad cells. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``. The supply pads and their places are in the integration notes and the pin order document. The last column gives each output's level while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - edge of the die
     - function
     - in reset
   * - ``core_clk``
     - in
     - CORE_CLK
     - north
     - 150.0 MHz core clock, 25 MHz in the test modes (section Pin timing)
     -
   * - ``turn_mark``
     - in
     - asynchronous
     - north
     - revolution marker, rising edge counts, high for at least 20 ns
     -
   * - ``rst_n``
     - in
     - asynchronous
     - west
     - chip reset, active low, at least 100 ns, in capture at least one capture cycle (section Resets)
     -
   * - ``adcK_dco`` (K = 0 to 3)
     - in
     - ADC_DCOK
     - south
     - 50.0 MHz data clock of ADC K
     -
   * - ``adcK_d[5:0]``
     - in
     - ADC_DCOK, both edges
     - south
     - half a 12-bit word on each DCO edge
     -
   * - ``res_clk``
     - out
     - OUT_CLK_FWD
     - south
     - 75.0 MHz forwarded result clock
     - low, toggling from the core reset's release
   * - ``res_frame``
     - out
     - OUT_CLK_FWD
     - south
     - high during the first beat of a result frame
     - high
   * - ``res_d[7:0]``
     - out
     - OUT_CLK_FWD
     - south
     - result beats
     - 0
   * - ``spi_sck``
     - in
     - SCK
     - west
     - SPI clock, up to 25 MHz
     -
   * - ``spi_csn``
     - in
     - SCK
     - west
     - SPI chip select, active low
     -
   * - ``spi_mosi``
     - in
     - SCK
     - west
     - SPI data in
     -
   * - ``spi_miso``
     - out
     - SCK
     - west
     - SPI data out, driven low outside read data
     - low
   * - ``test_mode``
     - in
     - static
     - east
     - test mode, 0 in normal operation. 1 clocks every domain from ``core_clk`` and takes every asynchronous reset straight from ``rst_n`` (specification, section Test). It opens no clock gate by itself.
     -
   * - ``scan_en``
     - in
     - CORE_CLK
     - east
     - scan enable, 0 in normal operation. 1 selects the scan path of every scan flip-flop. With ``test_mode`` = 1 it also opens every clock gate (shift), and 0 leaves each gate to its enable (capture).
     -
   * - ``scan_in[4:0]``
     - in
     - CORE_CLK
     - east
     - scan chain inputs, bit k for chain k
     -
   * - ``scan_out[4:0]``
     - out
     - CORE_CLK
     - east
     - scan chain outputs, bit k for chain k. Chain k (0 to 3) runs through ``u_electrodeK``, chain 4 through the top.
     - the last flip-flop of the chain, not defined in normal operation

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - requirement at the pins
   * - ADC data
     - each edge of ``adcK_dco``
     - data valid from 4.5 ns after the edge (latest change) to 1.0 ns after the next edge (earliest change), both edges
   * - result bus
     - rising edge of ``res_clk``
     - data changes no earlier than 1.0 ns after an edge and settles 5.0 ns before the next, ``res_frame`` alike
   * - SPI
     - falling edge of ``spi_sck``
     - mode 0. The master changes ``spi_mosi`` and ``spi_csn`` at most 8 ns after the falling edge. ``spi_miso`` changes after the falling edge and settles within 8 ns of it.
   * - ``core_clk``, shift and capture modes
     - none
     - period 40 ns (25 MHz), high for 20 ns within 1 ns
   * - scan, shift mode
     - rising edge of ``core_clk``
     - the tester changes ``scan_in`` 6 to 8 ns after the edge and holds ``scan_en`` and ``rst_n`` at 1. ``scan_out`` settles 8 ns before the next edge and holds past it.
   * - scan, capture mode
     - rising edge of ``core_clk``
     - the tester changes ``scan_in`` 6 to 8 ns, ``scan_en`` 6 to 12 ns and ``rst_n`` 6 to 8 ns after the edge. ``scan_out`` and the functional outputs settle 8 ns before the next edge and hold past it.
   * - ``turn_mark``, ``rst_n``, functional mode
     - none
     - asynchronous, see Resets and the specification's section Slots

The timing of every mode takes the board as follows. Every output drives 5 pF. The ADC pins see edges of up to 1.2 ns (10 to 90%). Every other input is driven as by the kit's ``sg13g2_buf_4`` cell, about 0.3 to 0.4 ns into the pad at the slow corner. Slower edges on those inputs are not timed.

Every output pad is ``sg13g2_IOPadOut16mA``. Its Liberty limits the load (max_capacitance) to 2.10 pF at the slow corner, 4.21 pF at the typical and 6.50 pF at the fast corner, which at each corner is the load at which the slower of its edges reaches 1.2 ns. Its delay tables reach 15 pF. The board's 5 pF is therefore beyond the pad's limit at the slow and typical corners, and the timing uses the tables there. The pad's delays and edges into 5 pF are:

.. list-table::
   :header-rows: 1

   * - corner (core, I/O supply, temperature)
     - edge at the pad's input (ns)
     - rise delay (ns)
     - fall delay (ns)
     - rising edge at the board (ns)
     - falling edge at the board (ns)
   * - slow (1.08 V, 3.0 V, 125 °C)
     - 0.564
     - 3.616
     - 3.287
     - 2.084
     - 2.024
   * - typical (1.2 V, 3.3 V, 25 °C)
     - 0.354
     - 2.154
     - 1.776
     - 1.368
     - 1.307
   * - fast (1.32 V, 3.6 V, −40 °C)
     - 0.228
     - 1.496
     - 1.145
     - 0.978
     - 0.940

The values are interpolated in the kit's tables between the loads of 3 and 7 pF and the input edges of 0.33 and 0.64 ns (slow and typical corners) or 0.17 and 0.33 ns (fast corner). The input edge is that of the ``spi_miso`` pad in the top's sign-off run (``runs/bpm_chip_signoff.txt``), and the edges at the board (10 to 90%) change by less than 0.01 ns over the tables' range of input edges. The timing adds its 5% derate to the delays.

The output timing holds up to 12.2 pF on every output pin. The limit is set by ``spi_miso`` at the slow corner in the functional mode. Its setup slack of 1.305 ns in that sign-off run (1.558 ns in the release run, so the limit is conservative) allows the pad's rise delay to grow by 1.305 / 1.05 = 1.243 ns, from 3.616 to 4.859 ns, which the table reaches at 12.26 pF. The result bus holds as long as ``res_clk`` and the data pins carry the same load, to the tables' end of 15 pF, because clock and data pass the same pad and only the derate acts on the difference. With ``res_clk`` at 5 pF, a data pin may carry up to 14.6 pF (``res_frame``'s setup slack of 1.714 ns at the slow corner). The scan outputs, and every output in shift mode, have at least 3.70 ns of slack and hold beyond 15 pF. At 12.2 pF the edges at the board are 4.5 ns at the slow corner.

Pin states by mode
------------------

The tester drives and reads the pins as below in the three modes of the specification, section Test. In shift and capture the functional inputs are held at the idle levels of a deselected SPI and a quiet ADC bus. The functional outputs leave scan flip-flops in both test modes. A strobed output settles 8 ns before the next rising ``core_clk`` edge and holds past it (section Pin timing).

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - shift
     - capture
   * - ``core_clk``
     - 150.0 MHz
     - 25 MHz, high for 20 ns within 1 ns
     - 25 MHz, high for 20 ns within 1 ns
   * - ``rst_n``
     - chip reset, asynchronous
     - held 1
     - 1, or low for at least one capture cycle to clear the registers that have a reset. Changed 6 to 8 ns after a rising ``core_clk`` edge.
   * - ``turn_mark``
     - functional
     - held 0
     - held 0
   * - ``adcK_dco``, ``adcK_d[5:0]`` (K = 0 to 3)
     - functional
     - held 0
     - held 0
   * - ``spi_sck``, ``spi_mosi``
     - functional
     - held 0
     - held 0
   * - ``spi_csn``
     - functional
     - held 1
     - held 1
   * - ``res_clk``, ``res_frame``, ``res_d[7:0]``, ``spi_miso``
     - functional outputs
     - ignored, timed as strobed
     - strobed
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0 for the capture cycle. Falls and rises 6 to 12 ns after a rising ``core_clk`` edge.
   * - ``scan_in[4:0]``
     - tied low
     - shift data, changed 6 to 8 ns after a rising ``core_clk`` edge
     - not taken by the capture edges, changed 6 to 8 ns after a rising ``core_clk`` edge
   * - ``scan_out[4:0]``
     - not defined, ignored
     - shift data, strobed
     - the last flip-flop of each chain, strobed

Each chain ends in its falling-edge flip-flops and a lockup latch (``sg13g2_dlhq_1``) behind them. The latch is clocked by the same multiplexed clock as those flip-flops, which is CORE_CLK in test mode, and is transparent while CORE_CLK is high. The last flip-flop takes its bit at the falling edge, and the latch passes that bit to ``scan_out`` at the next rising edge, so ``scan_out`` changes only after rising edges. A chain of L flip-flops therefore shifts at the pins as L rising-edge stages. The bit that ``scan_in[k]`` holds at rising edge 1 of a shift appears at ``scan_out[k]`` after rising edge L and is strobed in the 8 ns before rising edge L + 1. Before the first shift edge, ``scan_out`` shows the chain's last flip-flop as loaded or captured.

ADC bus
-------

Each DCO period carries one 12-bit two's complement word: bits 11 to 6 on ``adcK_d[5:0]`` at the rising edge, bits 5 to 0 at the falling edge of the same period. The words alternate between the two channels of the ADC, the upstream port (u) and the downstream port (d) of one stripline. A pair is a u word followed by the d word of the next DCO period.

A pairing flip-flop toggles on every DCO period and is cleared only by ``rst_n``. With ``CTRL.PAIR_SHIFT`` = 0 of the partition, the word taken while the flip-flop is 0 is u. With 1, the word taken while it is 1 is u. The choice survives a restart of the ADC domain.

Result bus
----------

Each bunch slot (40 ns, six CORE_CLK cycles) sends one frame of three beats, one beat per OUT_CLK period. ``res_clk`` rises in the middle of each beat.

.. list-table::
   :header-rows: 1

   * - beat
     - ``res_frame``
     - ``res_d[7]``
     - ``res_d[6]``
     - ``res_d[5:0]``
   * - 0
     - 1
     - VALID
     - BEAM
     - X[10:5]
   * - 1
     - 0
     - X[4:0] on ``res_d[7:3]``
     - 
     - Y[10:8] on ``res_d[2:0]``
   * - 2
     - 0
     - Y[7:0] on ``res_d[7:0]``
     -
     -

X and Y are 11-bit two's complement fractions of full scale (Q1.10). BEAM is 0 for beam A and 1 for beam B. VALID is 1 when the frame carries a position. An empty slot sends VALID = 0, BEAM = 0, X = Y = 0. An overrange frame sends VALID = 0 with the published BEAM, each overrange quotient at its saturated value and an in-range quotient as computed (see the specification). Frames follow each other with no gap, from the first slot after the core reset ends. While the core is in reset ``res_frame`` is high and ``res_d`` is 0, the first beat of an empty frame.

SPI frame
---------

Mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck``, ``spi_miso`` changes on the falling edge. A frame starts when ``spi_csn`` falls and is sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - SCK cycles
     - write frame
     - read frame
   * - 1
     - R/W = 0
     - R/W = 1
   * - 2 to 16
     - address[14:0]
     - address[14:0]
   * - 17 to 48
     - data[31:0] on ``spi_mosi``
     - ten dummy cycles, ``spi_miso`` low
   * - 27 to 58
     -
     - data[31:0] on ``spi_miso``

A write is issued to the core at the 48th rising edge. A read is issued at the 16th rising edge, and its data is sampled by the master at rising edges 27 to 58. ``spi_csn`` may rise at any time after the last rising edge of the frame. It must stay high for at least 40 ns between frames. Raising ``spi_csn`` before the issuing edge abandons the frame and nothing is issued. A read raised after its issuing edge is still carried out in the core. A write issued at the last edge completes in the core with no further SCK edge.

The ten dummy cycles cover the slowest register access, a tap bank during continuous adaptation (see Register access timing).

Register map
------------

Addresses are 15-bit word addresses. Every register is 32 bits. Reserved bits read 0 and ignore writes. A read of an unmapped address returns 0 and a write to it is ignored. Address bits 14 to 12 select the unit. In the access column, R is read only (writes ignored), RW read and write, W write only (reads 0), W1C write 1 to clear and WC any write clears.

.. list-table::
   :header-rows: 1

   * - address
     - unit
   * - 0x0000 to 0x0FFF
     - top
   * - 0x1000 + 0x1000·K, K = 0 to 3
     - partition ``u_electrodeK``, offset in address bits 11 to 0
   * - 0x5000 to 0x7FFF
     - unmapped

Top registers
~~~~~~~~~~~~~

Addresses 0x00E to 0x0FF and 0x500 to 0xFFF of the top are unmapped.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ID
     - 31:0
     - R
     - 0x4250_4D31
     - identification
   * - 0x001
     - CTRL
     - 0 RUN
     - RW
     - 0
     - 1 lets the partitions read their FIFOs and process slots, taken at the next slot start
   * -
     -
     - 7:4 ADC_RESTART
     - RW
     - 0
     - bit K holds the ADC domain of partition K in reset, from one CORE_CLK cycle after the write. A write sets RUN and ADC_RESTART together, so it must repeat the RUN in force.
   * - 0x002
     - SLOT_CFG
     - 7:0 LAST_BUCKET
     - RW
     - 0xFF
     - harmonic number minus one, H = LAST_BUCKET + 1
   * -
     -
     - 15:8 TURN_OFFSET
     - RW
     - 0
     - bucket number loaded at an armed turn marker. Both fields are taken at the next slot start.
   * - 0x003
     - AVG_CFG
     - 3:0 TURNS_LOG2
     - RW
     - 0
     - averaging over 2^m turns, values above 12 act as 12. Taken when the averager is armed.
   * - 0x004
     - AVG_ARM
     - 0
     - W
     - 0
     - writing 1 arms the averager: AVG_BUSY is set, AVG_DONE and AVG_PARTIAL are cleared. Writing 0 does nothing.
   * - 0x005
     - STATUS
     - 0 AVG_DONE
     - R
     - 0
     - averaging finished, cleared by arming
   * -
     -
     - 1 AVG_BUSY
     - R
     - 0
     - armed or accumulating
   * -
     -
     - 2 OVERRANGE
     - W1C
     - 0
     - sticky, an overrange frame was sent
   * -
     -
     - 3 TURN_SEEN
     - W1C
     - 0
     - sticky, a turn marker edge was taken
   * -
     -
     - 4 TURN_SLIP
     - W1C
     - 0
     - sticky, an edge taken while the marker was not armed found the next slot's bucket more than one from TURN_OFFSET
   * -
     -
     - 5 TURN_ARMED
     - R
     - 1
     - the marker is armed: the next edge taken loads TURN_OFFSET. Set by TURN_SYNC.
   * -
     -
     - 6 AVG_PARTIAL
     - R
     - 0
     - a slot of the current or last averaging run had AVERAGE set, was not empty and lacked an electrode's output. Cleared by arming.
   * -
     -
     - 11:8 READING0 to READING3
     - R
     - 0
     - bit 8 + K is partition K's READING, as its ``smp_status`` gave it for the last slot the top took
   * -
     -
     - 15:12 FIFO_FAULT0 to FIFO_FAULT3
     - R
     - 0
     - bit 12 + K is 1 while partition K's UNDERFLOW or OVERFLOW is set, from the same slot. It has no clear of its own and follows the partition's STATUS.
   * - 0x006
     - BUCKET
     - 7:0
     - R
     - 0
     - bucket number of the current slot
   * - 0x007
     - OVERRANGE_COUNT
     - 15:0
     - R, WC
     - 0
     - overrange frames, saturating at 0xFFFF
   * - 0x008 to 0x00B
     - GAIN0 to GAIN3
     - 15:0
     - RW
     - 0x4000
     - gain of electrode K, unsigned Q2.14 (0x4000 is 1.0), taken by the next slot combined (see Register access timing)
   * - 0x00C
     - TURN_SYNC
     - 0
     - W
     - 0
     - writing 1 arms the turn marker. Writing 0 does nothing.
   * - 0x00D
     - REVISION
     - 7:0 METAL_REVISION
     - R
     - 1
     - metal revision of the silicon, 1 on release 1.5. Bits 31:8 read 0. On release 1.4's silicon the address is unmapped and reads 0.
   * - 0x100 to 0x1FF
     - GATE[b]
     - 8:0
     - RW
     - none
     - gate table word of bucket b = address[7:0]. Bits 15:9 are not stored and read 0.
   * - 0x200 to 0x3FF
     - POS_SUM[b]
     - 31:0
     - RW
     - none
     - address bit 0 = 0: X sum of bucket b = address[8:1], 1: Y sum
   * - 0x400 to 0x4FF
     - INT_SUM[b]
     - 31:0
     - RW
     - none
     - intensity sum of bucket b

STATUS bits 15:8 are taken from the partitions' ``smp_status`` with the samples of each slot, so they lag the partitions' own STATUS. A change at the strobe of slot n shows from chip cycle 6(n + 5). A change that a register write or an ADC restart makes in slot m shows from chip cycle 6(m + 4) when it is made before the edge that ends chip cycle 6m + 2, and from 6(m + 5) otherwise. A write of 1 to a partition's UNDERFLOW or OVERFLOW therefore clears FIFO_FAULTK four or five slots later, once both are clear.

Memories have no reset value. Their contents survive every reset, except for an update that a reset cuts short (see Resets).

Gate table word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - function
   * - 0
     - FILL_A
     - beam A is present in this bucket
   * - 1
     - FILL_B
     - beam B is present in this bucket
   * - 6:2
     - SET
     - tap set used by every partition in this bucket
   * - 7
     - PUBLISH_B
     - with both beams present, 1 publishes beam B, 0 beam A
   * - 8
     - AVERAGE
     - the averager accumulates this bucket
   * - 15:9
     -
     - reserved, read 0

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets within the partition's 4096 words. Offsets 0x005 to 0x0FF, 0x200 to 0x3FF and 0x800 to 0xFFF are unmapped.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - 0 ADAPT_U
     - RW
     - 0
     - FIR U adapts in slots with beam B only
   * -
     -
     - 1 ADAPT_D
     - RW
     - 0
     - FIR D adapts in slots with beam A only
   * -
     -
     - 2 BASE_UPDATE
     - RW
     - 0
     - baselines update in empty slots
   * -
     -
     - 3 PAIR_SHIFT
     - RW
     - 0
     - moves the u,d pair boundary by one DCO period. Written only while the ADC domain is held in restart.
   * -
     -
     - 6:4 STROBE_PHASE
     - RW
     - 0
     - CORE_CLK cycle of the slot (0 to 5) at which the FIFO is read, 6 and 7 act as 5. Written only while the ADC domain is held in restart.
   * -
     -
     - 7 READ_DELAY
     - RW
     - 0
     - 1 starts reading at a level of 5 instead of 4, one slot later. Takes effect at the next start.
   * - 0x001
     - MU
     - 3:0
     - RW
     - 0
     - adaptation step exponent m, step 2^-m
   * - 0x002
     - BASE_SHIFT
     - 3:0
     - RW
     - 4
     - baseline averaging shift k
   * - 0x003
     - STATUS
     - 3:0 LEVEL
     - R
     - 0
     - FIFO level seen at the last strobe, before the read. With CTRL.RUN = 0 it shows the pairs written since the strobe before, normally 1.
   * -
     -
     - 4 UNDERFLOW
     - W1C
     - 0
     - sticky, the FIFO ran empty while reading
   * -
     -
     - 5 OVERFLOW
     - W1C
     - 0
     - sticky, the FIFO reached a level of 7 while reading
   * -
     -
     - 6 READING
     - R
     - 0
     - the FIFO is being read, one pair a slot
   * -
     -
     - 7 U_LARGER
     - R
     - 0
     - in the last slot with beam A only and a sample, \|u\| > \|d\| after baseline subtraction
   * - 0x004
     - PEAK
     - 7:0 BUCKET, 20:8 MAGNITUDE
     - R, WC
     - 0
     - largest \|c_u\| or \|c_d\| since the last write, and the bucket of the first slot that reached it. A read leaves both unchanged.
   * - 0x100 to 0x1FF
     - BASE[b]
     - 31:16 d, 15:0 u
     - RW
     - none
     - baselines of bucket b, signed, 1/16 LSB
   * - 0x400 to 0x7FF
     - TAP[bank][word]
     - 31:16 odd tap, 15:0 even tap
     - RW
     - none
     - bank = offset[9:8], word address = offset[7:0] = {set[4:0], word[2:0]}

Register writes that change the data path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write in the middle of a slot acts as follows. ADAPT_U, ADAPT_D, BASE_UPDATE and BASE_SHIFT are taken once a slot, so a slot uses either the old or the new value. MU is taken for each tap word as it passes the update, so a write during a slot's filter window can give that slot's update the old step on some words and the new step on the others.

PAIR_SHIFT and STROBE_PHASE change only while the partition's ADC domain is held in restart, that is while the top's CTRL.ADC_RESTART bit K is set. A CTRL write while the domain runs writes the other fields of CTRL and leaves these two at their old values, and a read of CTRL returns the values in force. To change either, set the partition's ADC_RESTART bit, write the partition's CTRL, and clear the bit in a later write. The partition then reads again by the start rule. The specification (section Register writes that change the data path) gives the spacing between a CTRL write and a change of ``adc_rst_n`` that the partition's ports require, and writes through the SPI always keep it.

On release 1.4's silicon (REVISION reads 0) the partition takes both fields at every write. PAIR_SHIFT passes a synchronizer on the DCO and STROBE_PHASE acts within a slot, so while the FIFO is read a change there can lose one pair or take one pair twice, which moves the partition's delay from the pins by one slot. The sequence above avoids this on both revisions.

Electrode alignment
~~~~~~~~~~~~~~~~~~~

The four electrodes must read each bunch in the same slot (specification, Capture and FIFO). With the ADCs clocked and the FIFOs reading, STROBE_PHASE and PAIR_SHIFT set and each partition restarted after its last change of them, baselines set, READ_DELAY = 0, and CTRL.ADAPT_U, ADAPT_D and BASE_UPDATE = 0 in every partition until the procedure ends:

1. Fill one bucket b with one beam in the gate table and leave every other bucket empty, so that the monitor sees a lone bunch once a turn.
2. Write PEAK of every partition, wait at least one turn, and read PEAK of every partition. The BUCKET fields take at most two neighbouring values, c and c + 1 (modulo H).
3. If they differ, set READ_DELAY = 1 in each partition that shows c, and restart its ADC domain (set and clear its ADC_RESTART bit). Repeat step 2: every partition then shows c + 1.
4. If the common BUCKET is not b, add b minus it to TURN_OFFSET (modulo H) and write TURN_SYNC, so that the next marker loads the corrected count.

BASE_UPDATE stays 0 because until step 4 the lone bunch can fall in a bucket that the gate table calls empty, whose baseline would then learn it, and PEAK would no longer show it. ADAPT_U and ADAPT_D stay 0 because step 3 restarts ADC domains (integration notes, section Known weaknesses and open items).

The setting holds while the DCO phases to CORE_CLK hold, across restarts, underflows and overflows. A change of ADC clocking, or of STROBE_PHASE or PAIR_SHIFT, calls for the procedure again.

Tap word w of bank 0 holds taps a(4w) in bits 15:0 and a(4w+1) in bits 31:16; bank 1 holds a(4w+2) and a(4w+3). Banks 2 and 3 hold b the same way. Taps are signed Q1.15. Words TAPS/4 and above of a set are stored but not used.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

The top serves one register access at a time and sends it to one unit. A frame is issued at least 16 SCK periods and 40 ns after the one before, 680 ns at 25 MHz, and the slowest access takes at most 34 CORE_CLK cycles (227 ns), so two accesses never meet, neither in one unit nor in two partitions. At a faster SCK this no longer holds. An access can meet the data path, or an event, at the places below, with the outcome given. Where the table says a request is taken at a slot boundary, the slot is never split between the old and the new value.

A write to a top register is held in it from the fourth CORE_CLK rising edge after the issuing SCK edge, the first rising edge after the issuing edge counting as the first. The request passes a two-stage synchronizer, so an issuing edge that comes shortly before a CORE_CLK rising edge can be taken one edge later. The cycles given below for SLOT_CFG and GAIN count from the first chip cycle in which the register holds the new value.

.. list-table::
   :header-rows: 1

   * - place
     - requests that meet
     - outcome
   * - tap bank of filter F
     - port A reads every cycle, port B writes the update of each adapting slot, and a register access
     - A pending access cancels F's update of the first slot whose sum and error (cycle 9 of its filter window, specification, section Adaptation) are formed after the access is pending, which can be a slot that began before the request, whatever set and word the access addresses, and that slot counts as not adapting. The other filter is not affected. The access is done on port B in the update's cycle of its own word (words 6 and 7 in those of words 0 and 1). A read returns the taps after all earlier updates. The slot after a write filters with the word as it was, because it has read it already, and adapts from the written value, so a write is never lost and every later step adds to it. At most 4 slots pass from the request at the partition's pins to the answer.
   * - baseline bank
     - one read and at most one write per slot, and a register access
     - The access is done in a cycle of the slot with no data path access, within one slot. A write between the read and the update of a bucket is overwritten by that update, and a read there returns the baseline before the update. A write takes effect from the next read of its bucket.
   * - gate table
     - two reads per slot (the counted bucket and TURN_OFFSET's), and a register access
     - The access is done in the slot's fourth cycle, within one slot. The words of a slot are read one slot ahead, so a write takes effect from the second slot after the one that serves it.
   * - position and intensity sums
     - one read and one write per slot while the averager runs, and a register access
     - The access is done after the slot's accumulation, within one slot, so a read returns the sum of every slot accumulated so far. A write replaces the sum so far, the following turns of the run add to it, and a run's first turn overwrites it. A position write changes only its 32-bit half.
   * - CTRL, SLOT_CFG, GAIN, partition registers
     - a write and the slot in progress
     - RUN and the gate word are taken at a slot start, TURN_OFFSET and LAST_BUCKET at the next slot start for the buckets from the slot after it, GAIN by the next slot combined, the partition's fields as given under Register writes that change the data path. LAST_BUCKET and TURN_OFFSET as held in chip cycle 6n, the first cycle of slot n, decide the bucket of slot n + 1, so a value held from chip cycle 6n + 1 on acts first on the bucket of slot n + 2. Slot n takes the GAIN held in chip cycle 6n + 28 for its Σ, X and Y alike, so a GAIN write first held in chip cycle 6n + 29 acts first on slot n + 1.
   * - sticky status bits (OVERRANGE, TURN_SEEN, TURN_SLIP, UNDERFLOW, OVERFLOW)
     - a write of 1 and the event in the same cycle
     - The event wins and the bit stays set.
   * - OVERRANGE_COUNT
     - a read or the clearing write while overrange frames are counted
     - A read returns the count at the cycle it is served. An overrange in the cycle of the clearing write leaves the count at 1.
   * - PEAK
     - a read or the clearing write while slots are compared
     - A read returns the value at the cycle it is served. A slot compared in the cycle of the clearing write counts as after it.
   * - BUCKET
     - a read and the slot count
     - The bucket of the slot in progress when the read is served, which the master can place only within a slot of its issuing edge.
   * - turn marker
     - a TURN_SYNC write and an edge in the same cycle
     - The edge is judged by the state before the write, and the marker stays armed.
   * - turn marker
     - a SLOT_CFG write and an armed edge in the same slot
     - The edge loads the TURN_OFFSET in force at the slot's start. A new TURN_OFFSET applies to edges taken from the next slot on.
   * - turn marker
     - two edges taken in one slot
     - The first decides. The second sets only TURN_SEEN.
   * - averager
     - AVG_ARM while a run is busy
     - The run is abandoned and a new one starts at the next bucket 0. Up to eight slots of the old run still in the pipeline may still add to the sums before the new run's first turn overwrites them, and only the new run sets AVG_DONE. A write of TURNS_LOG2 during a run acts at the next arm.
   * - FIFO of partition K
     - ADC_RESTART and the FIFO being read
     - Reading stops at once and the pairs in the FIFO are discarded. The slots already read still adapt but send no output (specification, Crosstalk filters). Register accesses to the partition are served normally during the restart, a CTRL write then also sets PAIR_SHIFT and STROBE_PHASE, and its STATUS reads LEVEL = 0 and READING = 0 from the first strobe in it. A strobe at the first CORE_CLK edge after the restart reaches the partition can take a half-cleared state, a pair marked present or a false UNDERFLOW or OVERFLOW (integration notes, section Known weaknesses and open items). After the release the partition reads again by the start rule.
   * - FIFO of partition K
     - CTRL.RUN = 0 and the FIFO being read
     - From the next slot start the partition reads nothing and the FIFO counts as empty. With RUN = 1 again it starts by the start rule.

A register write that is still pending when a reset begins is lost, and so are the slot's updates that the reset cuts short (see Resets).

Partition ports
---------------

Every port but clocks, resets, ADC pins and scan is registered inside the partition next to its pin. The last column gives each output while the partition's ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
     - in reset
   * - ``core_clk``
     - in
     - 1
     -
     - CORE_CLK
     -
   * - ``rst_n``
     - in
     - 1
     - CORE_CLK
     - core reset, asynchronous assertion, release synchronous to CORE_CLK
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the partition's reset synchronizers and selects CORE_CLK for the ADC domain
     -
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - CORE_CLK
     - scan. ``scan_en`` selects the scan path. With ``test_mode`` = 1, 1 opens every clock gate of the partition (shift) and 0 leaves each gate to its enable (capture).
     -
   * - ``scan_out``
     - out
     - 1
     - CORE_CLK
     - scan
     - the chain's last flip-flop
   * - ``adc_dco``
     - in
     - 1
     -
     - ADC_DCO
     -
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     - ADC domain reset, active low
     -
   * - ``adc_d``
     - in
     - 6
     - ADC_DCO
     - DDR data
     -
   * - ``slot_start``
     - in
     - 1
     - CORE_CLK
     - one cycle in six
     -
   * - ``slot_bucket``
     - in
     - 8
     - CORE_CLK
     - bucket number, valid with ``slot_start``
     -
   * - ``slot_fill``
     - in
     - 2
     - CORE_CLK
     - {FILL_B, FILL_A}, valid with ``slot_start``
     -
   * - ``slot_set``
     - in
     - 5
     - CORE_CLK
     - tap set, valid with ``slot_start``
     -
   * - ``slot_run``
     - in
     - 1
     - CORE_CLK
     - CTRL.RUN, valid with ``slot_start``
     -
   * - ``reg_req``
     - in
     - 1
     - CORE_CLK
     - one-cycle request
     -
   * - ``reg_we``
     - in
     - 1
     - CORE_CLK
     - write, valid with ``reg_req``
     -
   * - ``reg_addr``
     - in
     - 12
     - CORE_CLK
     - word offset, valid with ``reg_req``
     -
   * - ``reg_wdata``
     - in
     - 32
     - CORE_CLK
     - write data, valid with ``reg_req``
     -
   * - ``reg_ack``
     - out
     - 1
     - CORE_CLK
     - one-cycle answer, for reads and writes
     - 0
   * - ``reg_rdata``
     - out
     - 32
     - CORE_CLK
     - read data, valid with ``reg_ack``, 0 for writes
     - 0
   * - ``smp_valid``
     - out
     - 1
     - CORE_CLK
     - the slot gives an output: it and the TAPS − 1 slots before it carried a sample
     - 0
   * - ``smp_u``, ``smp_d``
     - out
     - 16
     - CORE_CLK
     - filtered u and d, signed, 1/4 LSB
     - 0
   * - ``smp_status``
     - out
     - 2
     - CORE_CLK
     - bit 0 READING, bit 1 UNDERFLOW or OVERFLOW sticky, shown in the top's STATUS
     - 0

``smp_valid``, ``smp_u``, ``smp_d`` and ``smp_status`` of the slot whose ``slot_start`` was sampled at edge E change at edge E + 18, the edge that samples ``slot_start`` three slots later, and hold for six cycles. The partition's strobe in that slot is edge E + 2 + STROBE_PHASE (E + 7 for 6 and 7), and the slot's ``smp_status`` holds READING and the fault bit as they stood before edge E + 2. A new ``reg_req`` comes only after the ``reg_ack`` of the one before.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low
     - 100 ns, in capture one capture cycle (specification, section Test)
     - every register that has a reset, in every domain, the pairing flip-flops and the SPI's held command included
     - memory contents. The top's data path and read data registers without a reset (specification, section Resets) are not cleared.
   * - CTRL.ADC_RESTART bit K
     - one SPI write to set it, the next to clear it
     - ADC domain K (capture, FIFO write side) and the FIFO read side of partition K, which stops reading
     - pairing flip-flop, baselines, taps, partition registers, the rest of the chip
   * - ``spi_csn`` high
     - 40 ns
     - SPI bit counter and shift register
     - the held command, address and data of the last complete frame

The core reset is released at the second CORE_CLK rising edge after ``rst_n`` rises, and the partitions' at the third. Slot 0 starts at the core's release. No SPI frame is accepted while ``rst_n`` is low, and a frame may start 100 ns after it rises. A frame in progress when ``rst_n`` falls is lost, and the master starts it again. While an ADC domain is in reset its partition sends ``smp_valid`` = 0, and register access to the partition works. After ADC_RESTART is cleared, the partition reads again by the start rule of the specification, and gives its first output once T samples have entered its filter history. With ``test_mode`` = 1, every asynchronous reset comes straight from ``rst_n``, and ``spi_csn`` no longer clears the SPI's bit counter and shift registers.

``rst_n`` stops every memory update at once. A reset in the middle of a slot can leave a tap update with only its first words written, and can lose a baseline update, an accumulation of the averager and a register access that was not yet answered. The memories keep every word that was written before the reset, so software that needs known taps, baselines or sums writes them again after a reset that fell during traffic.

The test plan lists the runs that check each of these rules and the rules that no run checks.
