Interface
=========

This manual gives what is seen at the pins, the register bus and the registers of the bunch separator, the chip-level module ``bpm_chip`` and the partition ``electrode``. Numbers here are the ones a testbench checks. Arithmetic and processing order are in the specification.

Chip pins
---------

All signal pins pass through the kit's pad cells. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - edge of the die
     - function
   * - ``core_clk``
     - in
     - CORE_CLK
     - north
     - 150.0 MHz core clock
   * - ``turn_mark``
     - in
     - asynchronous
     - north
     - revolution marker, rising edge counts, high for at least 20 ns
   * - ``rst_n``
     - in
     - asynchronous
     - west
     - chip reset, active low
   * - ``adcK_dco`` (K = 0 to 3)
     - in
     - ADC_DCOK
     - south
     - 50.0 MHz data clock of ADC K
   * - ``adcK_d[5:0]``
     - in
     - ADC_DCOK, both edges
     - south
     - half a 12-bit word on each DCO edge
   * - ``res_clk``
     - out
     - OUT_CLK_FWD
     - south
     - 75.0 MHz forwarded result clock
   * - ``res_frame``
     - out
     - OUT_CLK_FWD
     - south
     - high during the first beat of a result frame
   * - ``res_d[7:0]``
     - out
     - OUT_CLK_FWD
     - south
     - result beats
   * - ``spi_sck``
     - in
     - SCK
     - west
     - SPI clock, up to 25 MHz
   * - ``spi_csn``
     - in
     - SCK
     - west
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - SCK
     - west
     - SPI data in
   * - ``spi_miso``
     - out
     - SCK
     - west
     - SPI data out, driven low outside read data
   * - ``test_mode``
     - in
     - static
     - east
     - 0 in normal operation
   * - ``scan_en``
     - in
     - CORE_CLK
     - east
     - scan shift enable, 0 in normal operation
   * - ``scan_in[4:0]``
     - in
     - CORE_CLK
     - east
     - scan chain inputs, bit k for chain k
   * - ``scan_out[4:0]``
     - out
     - CORE_CLK
     - east
     - scan chain outputs, bit k for chain k; chain k (0 to 3) runs through ``u_electrodeK``, chain 4 through the top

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
     - data changes no earlier than 1.0 ns after an edge and settles 5.0 ns before the next; ``res_frame`` alike
   * - SPI
     - falling edge of ``spi_sck``
     - mode 0; the master changes ``spi_mosi`` and ``spi_csn`` at most 8 ns after the falling edge; ``spi_miso`` changes after the falling edge and settles within 8 ns of it

The board drives every input with an edge of at most 1.2 ns (10% to 90%) and loads every output with 5 pF.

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

Addresses are 15-bit word addresses. Every register is 32 bits. Reserved bits read 0 and ignore writes. A read of an unmapped address returns 0. Address bits 14 to 12 select the unit.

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

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ID
     - R
     - 31:0
     - 0x4250_4D31
     - identification
   * - 0x001
     - CTRL
     - RW
     - 0 RUN
     - 0
     - 1 lets the partitions read their FIFOs and process slots
   * -
     -
     -
     - 7:4 ADC_RESTART
     - 0
     - bit K holds the ADC domain of partition K in reset
   * - 0x002
     - SLOT_CFG
     - RW
     - 7:0 LAST_BUCKET
     - 0xFF
     - harmonic number minus one, H = LAST_BUCKET + 1
   * -
     -
     -
     - 15:8 TURN_OFFSET
     - 0
     - bucket number loaded at an armed turn marker
   * - 0x003
     - AVG_CFG
     - RW
     - 3:0 TURNS_LOG2
     - 0
     - averaging over 2^m turns; values above 12 act as 12
   * - 0x004
     - AVG_ARM
     - W
     - 0
     - 
     - writing 1 arms the averager (reads 0)
   * - 0x005
     - STATUS
     - R, W1C
     - 0 AVG_DONE
     - 0
     - averaging finished; cleared by arming
   * -
     -
     -
     - 1 AVG_BUSY
     - 0
     - armed or accumulating
   * -
     -
     -
     - 2 OVERRANGE
     - 0
     - sticky, an overrange frame was sent; write 1 to clear
   * -
     -
     -
     - 3 TURN_SEEN
     - 0
     - sticky, a turn marker edge was taken; write 1 to clear
   * -
     -
     -
     - 4 TURN_SLIP
     - 0
     - sticky, an edge taken while the marker was not armed found the next slot's bucket more than one from TURN_OFFSET; write 1 to clear
   * -
     -
     -
     - 5 TURN_ARMED
     - 1
     - the marker is armed: the next edge taken loads TURN_OFFSET
   * -
     -
     -
     - 6 AVG_PARTIAL
     - 0
     - a slot of the current or last averaging run had AVERAGE set, was not empty and lacked an electrode's output; cleared by arming
   * - 0x006
     - BUCKET
     - R
     - 7:0
     - 0
     - bucket number of the current slot
   * - 0x007
     - OVERRANGE_COUNT
     - R, W clears
     - 15:0
     - 0
     - overrange frames, saturating at 0xFFFF
   * - 0x008 to 0x00B
     - GAIN0 to GAIN3
     - RW
     - 15:0
     - 0x4000
     - gain of electrode K, unsigned Q2.14 (0x4000 is 1.0)
   * - 0x00C
     - TURN_SYNC
     - W
     - 0
     - 
     - writing 1 arms the turn marker (reads 0)
   * - 0x100 to 0x1FF
     - GATE[b]
     - RW
     - 15:0
     - none
     - gate table word of bucket b
   * - 0x200 to 0x3FF
     - POS_SUM[b]
     - RW
     - 31:0
     - none
     - address bit 0 = 0: X sum of bucket b = address[8:1]; 1: Y sum
   * - 0x400 to 0x4FF
     - INT_SUM[b]
     - RW
     - 31:0
     - none
     - intensity sum of bucket b

Memories have no reset value. Their contents survive every reset.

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
     - reserved, written as 0

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets within the partition's 4096 words.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - CTRL
     - RW
     - 0 ADAPT_U
     - 0
     - FIR U adapts in slots with beam B only
   * -
     -
     -
     - 1 ADAPT_D
     - 0
     - FIR D adapts in slots with beam A only
   * -
     -
     -
     - 2 BASE_UPDATE
     - 0
     - baselines update in empty slots
   * -
     -
     -
     - 3 PAIR_SHIFT
     - 0
     - moves the u,d pair boundary by one DCO period
   * -
     -
     -
     - 6:4 STROBE_PHASE
     - 0
     - CORE_CLK cycle of the slot (0 to 5) at which the FIFO is read; 6 and 7 act as 5
   * -
     -
     -
     - 7 READ_DELAY
     - 0
     - 1 starts reading at a level of 5 instead of 4, one slot later; takes effect at the next start
   * - 0x001
     - MU
     - RW
     - 3:0
     - 0
     - adaptation step exponent m, step 2^-m
   * - 0x002
     - BASE_SHIFT
     - RW
     - 3:0
     - 4
     - baseline averaging shift k
   * - 0x003
     - STATUS
     - R, W1C
     - 3:0 LEVEL
     - 0
     - FIFO level seen at the last strobe, before the read
   * -
     -
     -
     - 4 UNDERFLOW
     - 0
     - sticky; write 1 to clear
   * -
     -
     -
     - 5 OVERFLOW
     - 0
     - sticky; write 1 to clear
   * -
     -
     -
     - 6 READING
     - 0
     - the FIFO is being read, one pair a slot
   * -
     -
     -
     - 7 U_LARGER
     - 0
     - in the last slot with beam A only, \|u\| > \|d\| after baseline subtraction
   * - 0x004
     - PEAK
     - R, W clears
     - 7:0 BUCKET, 20:8 MAGNITUDE
     - 0
     - largest \|c_u\| or \|c_d\| since the last write, and the bucket of the first slot that reached it
   * - 0x100 to 0x1FF
     - BASE[b]
     - RW
     - 31:16 d, 15:0 u
     - none
     - baselines of bucket b, signed, 1/16 LSB
   * - 0x400 to 0x7FF
     - TAP[bank][word]
     - RW
     - 31:16 odd tap, 15:0 even tap
     - none
     - bank = offset[9:8], word address = offset[7:0] = {set[4:0], word[2:0]}

Electrode alignment
~~~~~~~~~~~~~~~~~~~

The four electrodes must read each bunch in the same slot (specification, Capture and FIFO). With the ADCs clocked and the FIFOs reading, baselines set and READ_DELAY = 0 in every partition:

1. Fill one bucket b with one beam in the gate table and leave every other bucket empty, so that the monitor sees a lone bunch once a turn.
2. Write PEAK of every partition, wait at least one turn, and read PEAK of every partition. The BUCKET fields take at most two neighbouring values, c and c + 1 (modulo H).
3. If they differ, set READ_DELAY = 1 in each partition that shows c, and restart its ADC domain (set and clear its ADC_RESTART bit). Repeat step 2: every partition then shows c + 1.
4. If the common BUCKET is not b, add b minus it to TURN_OFFSET (modulo H) and write TURN_SYNC, so that the next marker loads the corrected count.

The setting holds while the DCO phases to CORE_CLK hold, across restarts, underflows and overflows. A change of ADC clocking, or of STROBE_PHASE, calls for the procedure again.

Tap word w of bank 0 holds taps a(4w) in bits 15:0 and a(4w+1) in bits 31:16; bank 1 holds a(4w+2) and a(4w+3). Banks 2 and 3 hold b the same way. Taps are signed Q1.15. Words TAPS/4 and above of a set are stored but not used.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

The top serves one register access at a time. Between two SPI frames nothing else can reach the bus, so two accesses never meet. An access can meet the data path on one memory, with this outcome:

.. list-table::
   :header-rows: 1

   * - memory
     - data path use
     - register access
   * - tap bank of filter F
     - port A reads every cycle; port B writes the update of each adapting slot
     - a pending access cancels F's update of the next slot, which counts as not adapting, and is done on port B in the cycles that update would have used. A write is seen by every slot that reads after it. A read returns the taps after all earlier updates. At most 4 slots pass from the request at the partition's pins to the answer.
   * - baseline bank
     - one read and at most one write per slot
     - done in a cycle of the slot with no data path access, within one slot. A write between the read and the update of a bucket is overwritten by that update.
   * - gate table
     - one read per slot
     - done in a free cycle, within one slot. The word of a slot is read one slot ahead, so a write takes effect from the second slot after it.
   * - position and intensity sums
     - one read and one write per slot while the averager is busy
     - done in a free cycle, within one slot. A write to the bucket being accumulated may be overwritten by the accumulation.

Partition ports
---------------

Every port but clocks, resets, ADC pins and scan is registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - CORE_CLK
   * - ``rst_n``
     - in
     - 1
     - CORE_CLK
     - core reset, asynchronous assertion, release synchronous to CORE_CLK
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the partition's reset synchronizers and selects CORE_CLK for the ADC domain
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - CORE_CLK
     - scan
   * - ``scan_out``
     - out
     - 1
     - CORE_CLK
     - scan
   * - ``adc_dco``
     - in
     - 1
     -
     - ADC_DCO
   * - ``adc_rst_n``
     - in
     - 1
     - asynchronous
     - ADC domain reset, active low
   * - ``adc_d``
     - in
     - 6
     - ADC_DCO
     - DDR data
   * - ``slot_start``
     - in
     - 1
     - CORE_CLK
     - one cycle in six
   * - ``slot_bucket``
     - in
     - 8
     - CORE_CLK
     - bucket number, valid with ``slot_start``
   * - ``slot_fill``
     - in
     - 2
     - CORE_CLK
     - {FILL_B, FILL_A}, valid with ``slot_start``
   * - ``slot_set``
     - in
     - 5
     - CORE_CLK
     - tap set, valid with ``slot_start``
   * - ``slot_run``
     - in
     - 1
     - CORE_CLK
     - CTRL.RUN, valid with ``slot_start``
   * - ``reg_req``
     - in
     - 1
     - CORE_CLK
     - one-cycle request
   * - ``reg_we``
     - in
     - 1
     - CORE_CLK
     - write, valid with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - CORE_CLK
     - word offset, valid with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - CORE_CLK
     - write data, valid with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - CORE_CLK
     - one-cycle answer, for reads and writes
   * - ``reg_rdata``
     - out
     - 32
     - CORE_CLK
     - read data, valid with ``reg_ack``, 0 for writes
   * - ``smp_valid``
     - out
     - 1
     - CORE_CLK
     - the slot gives an output: it and the TAPS − 1 slots before it carried a sample
   * - ``smp_u``, ``smp_d``
     - out
     - 16
     - CORE_CLK
     - filtered u and d, signed, 1/4 LSB
   * - ``smp_status``
     - out
     - 2
     - CORE_CLK
     - bit 0 READING, bit 1 UNDERFLOW or OVERFLOW sticky

``smp_valid``, ``smp_u``, ``smp_d`` and ``smp_status`` of the slot whose ``slot_start`` was sampled at edge E change at edge E + 18, the edge that samples ``slot_start`` three slots later, and hold for six cycles. A new ``reg_req`` comes only after the ``reg_ack`` of the one before.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low
     - 100 ns
     - every register of every domain, the pairing flip-flops, the SPI's held command
     - memory contents
   * - CTRL.ADC_RESTART bit K
     - one SPI write to set it, one to clear it
     - ADC domain K (capture, FIFO write side) and the FIFO read side of partition K, which stops reading
     - pairing flip-flop, baselines, taps, partition registers, the rest of the chip
   * - ``spi_csn`` high
     - 40 ns
     - SPI bit counter and shift register
     - the held command, address and data of the last complete frame

The core reset is released at the second CORE_CLK rising edge after ``rst_n`` rises, and the partitions' at the third. No SPI frame is accepted while ``rst_n`` is low, and a frame may start 100 ns after it rises. While an ADC domain is in reset its partition sends ``smp_valid`` = 0, and register access to the partition works. After ADC_RESTART is cleared, the partition reads again by the start rule of the specification, and gives its first output once T samples have entered its filter history. With ``test_mode`` = 1, every asynchronous reset comes straight from ``rst_n``.
