Implementation plan
===================

The chip is built from two levels. The partition ``electrode`` is hardened once and its abstract is placed four times, as ``u_electrode0`` to ``u_electrode3``, in a row along the south of the core with electrode 0 at the west. The top ``bpm_chip`` fills a strip along the north of the core and a column along its east side, and carries the pad ring, the slot timer, combiner, divider, averager, result transmitter, SPI and three SRAMs. Each partition stands near its own ADC pads, and its ports to the top lie on its north edge.

This manual gives the floorplan, clocking and power of both levels and derives their main sizes and margins. The timing figures come from the PDK's Liberty at the slow corner (1.08 V, 125 °C) and the fast corner (1.32 V, −40 °C for cells, −55 °C for SRAMs), and the sizes from its LEF. A figure marked *estimate* rests on an assumed cell count or power model, or on a wire length taken from the floorplan before layout. Such a figure is replaced by the measured one when the layout exists. The SRAM Liberty has all three corners, so no figure here rests on a typical-only SRAM model. Its per-access energies are identical for the single-port and two-port 256x32 macros, which suggests a generic characterization, so the SRAM power below is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

Each partition holds five macros. All their pins lie on the bottom edge on Metal2, so a macro is placed in R0 (pins south) or MX (pins north), with its pins facing the logic that uses them.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - orientation
     - logic at its pins
   * - tap bank 0
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - R0
     - FIR U band, below
   * - tap bank 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - MX
     - FIR U band, above
   * - tap bank 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - R0
     - FIR D band, below
   * - tap bank 3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - MX
     - FIR D band, above
   * - baseline bank
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - MX
     - south band, above

From north to south the partition contains tap bank 0, the FIR U band, tap banks 1 and 2 back to back, the FIR D band, tap bank 3 and the south band. The south band holds the baseline bank in the south-west corner, with the capture, FIFO and baseline logic beside it, over the ADC pins. The banks sit against the west edge. A column 180 um wide east of them carries the samples north and holds the north-edge pins. The partition is therefore 702.83 + 15 + 180 = 897.8 um wide, which is rounded to 900 um.

Partition outline
~~~~~~~~~~~~~~~~~

The macros take 4 x 96,267 + 49,488 = 434,555 um² (0.435 mm²). Each has a halo of 15 um on the sides that face rows. Banks 1 and 2 stand back to back with no halo between them, and no halo is needed along the partition's edge. The halos then take 0.070 mm². The two banks are kept one row (3.78 um) apart by a blocked strip, because each macro stops its Metal2 30 nm and its NWell 5 nm short of its unpinned edge, and abutted they leave a 60 nm Metal2 gap and an NWell notch that break M2.b and NW.b1. The strip takes 0.003 mm² from the rows.

The partition is estimated at 23,000 cells and about 0.45 mm² of standard cells after the clock tree and repair (*estimate*, 19.6 um² a cell). At 65% utilization these need 0.45 / 0.65 = 0.692 mm² of rows, so the outline needs 0.692 + 0.435 + 0.070 = 1.197 mm², or 1,330 um of height at 900 um of width. The first outline was 900.00 x 1,421.28 um (1,875 sites of 0.48 um, 376 rows of 3.78 um), 1.279 mm². It left 0.774 mm² of rows, which hold 0.503 mm² of cells at 65%, 12% above the estimate, and the planned 0.45 mm² filled 58% of it. That margin covered the estimate until synthesis measured the cell area, and at RTL freeze the height was set again from the measured area A as (A / 0.65 + 0.505 mm²) / 900 um. The routed partition of the frozen RTL has A = 0.521 mm² (67.3% of the first outline), which gives 1,451.2 um, rounded up to 384 rows. The outline is therefore 900.00 x 1,451.52 um, 1.307 mm², with 0.801 mm² of rows at 65.0%. Clock gating took the hold multiplexers out of the gated groups (section Clock gating), and the routed gated partition on that outline had A = 0.508 mm², 63.6%, more than a point below the target. The same rule with the blocked area as measured, 0.508 mm², gives 1,432.6 um, rounded up to 380 rows. The outline is now 900.00 x 1,436.40 um, 1.293 mm², with 0.785 mm² of rows, and the routed partition fills 64.4% of them.

The platform's default halo of 40 um was rejected (finding R7), as the table shows for the first outline and 0.45 mm² of cells.

.. list-table::
   :header-rows: 1

   * - halo
     - area of halos (mm²)
     - rows left (mm²)
     - utilization at 0.45 mm²
   * - 15 um, cut at the edges, banks 1 and 2 abutted (as built)
     - 0.070
     - 0.774
     - 58%
   * - 15 um, full rings on every macro
     - 0.121
     - 0.723
     - 62%
   * - 40 um, cut at the edges, banks 1 and 2 abutted
     - 0.193
     - 0.651
     - 69%
   * - 40 um, full rings on every macro
     - 0.344
     - 0.501
     - 90%

Core
~~~~

The four partitions stand 29.76 um apart, the widest channel of whole 0.48 um sites within the 30 um limit, so they take 4 x 900 + 3 x 29.76 = 3,689.28 um. The row starts at the core's south-west corner, snapped up to the site and row grids (within 0.48 um east and 3.78 um north of it), and every partition is placed in R0, which keeps its ports on its north edge and its ADC pins on the east half of its south edge. A further channel of about 30 um and the top's east column of 240 um make the core 3,960 um wide. The partitions' 1,451.52 um of release 1.0, a 30 um channel and the north strip of about 270 um make it 1,750 um high. The core was kept when the partitions became 15.12 um lower in release 1.1, and the north strip grew by that much. The core is 3,960 x 1,750 um, 6.93 mm², against the limit of 7.0 mm², and its aspect is 2.26, within the limits of 2.2 and 2.4.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - partitions
     - 4 x 900 x 1,436.40
     - ``u_electrode0`` to ``u_electrode3``, west to east
   * - north strip
     - 3,960 x 283.60
     - SPI and reset logic at the west end, slot timer and gate table, combiner, divider and averager in the middle and east, the three SRAMs
   * - east column
     - 240 x 1,481.52
     - result transmitter at its foot, beside the result pads
   * - channels
     - 30 wide
     - between partitions, and between the partitions and the top

The top has about 1.41 mm². Its three SRAMs (gate table 236.80 x 118.78 um, position sums 784.48 x 118.78 um, intensity sums 416.64 x 118.78 um) take 0.171 mm² and 1,438 um of the strip's length. Each stands wholly within the north strip with its north edge less than one row (3.78 um) below the core's, in R0, so that its pins on its bottom edge face the strip's logic below it. Its 22,000 cells take about 0.43 mm² (*estimate*, at the partition's cell size), about 35% of its rows. That room is needed for the wires between the partitions' north pins and the strip.

Pad ring and die
~~~~~~~~~~~~~~~~

Every pad is 80 x 180 um and each corner cell 180 x 180 um. The platform places the pad ring 140 um inside the die edge (70 um of bond pad and 70 um of seal ring offset), so each side loses 320 um to the ring and a pad row is 640 um shorter than its side of the die. Between the pads' inner edge and the core, 60 um is left on every side for the core ring and, on the south, the ADC buses. The core therefore starts 380 um inside the die.

The south row carries, west to east, one group per electrode (IOVdd, ``adcK_d5`` to ``adcK_d3``, ``adcK_dco``, ``adcK_d2`` to ``adcK_d0``, IOVss), 9 pads or 720 um each, then the result group (IOVdd, ``res_d7`` to ``res_d4``, ``res_clk``, ``res_frame``, ``res_d3`` to ``res_d0``, IOVss), 12 pads or 960 um. These are 48 pads, 3,840 um, and the core is 3,960 um wide, but the groups cannot all sit under their own partitions (finding R8). An electrode group is 720 um wide and partitions repeat every 929.76 um. Under partition 3 (from x = 2,789.44 um in core coordinates) the adc3 group and the result group need 21 pads, 1,680 um, where 1,170 um of core remain.

Each electrode group is centred under its partition, 90 um in from its west edge, so every ADC bus has the same length. After release 1.5 each group's IOVDD pad stands 10 um further west, off its first signal pad (section Pad ring and core ring corrections), and the table gives the groups as built from release 1.4. The partitions snap to the 0.48 um site grid and the pads to a 1 um grid, so a group stands up to 0.44 um off that position, and the floorplan check allows 0.5 um. The result group follows the adc3 group and reaches 610 um beyond the core's east edge, and the die is widened east to hold it. The core supply pads of the south row stand in the 210 um gaps between the ADC groups, one VDD and VSS pair in each.

.. list-table::
   :header-rows: 1

   * - group
     - pads (x, um, core coordinates)
     - partition (x, um)
     - DCO pad centre to the centre of the partition's ADC pins (um)
   * - adc0
     - 90 to 810
     - 0.16 to 900.16
     - 225.16
   * - adc1
     - 1,020 to 1,740
     - 929.92 to 1,829.92
     - 224.92
   * - adc2
     - 1,950 to 2,670
     - 1,859.68 to 2,759.68
     - 224.68
   * - adc3
     - 2,879 to 3,599
     - 2,789.44 to 3,689.44
     - 225.44
   * - res
     - 3,610 to 4,570
     - east column 3,720 to 3,960
     -

The south row must reach 380 + 4,570 = 4,950 um from the die's west edge, and it ends 320 um inside the east edge, so the die must be at least 5,270 um wide and is 5,280 um. The die is 5,280 x (1,750 + 2 x 380) = 5,280 x 2,510 um, 13.3 mm², of which the widening costs 560 x 2,510 um (1.4 mm²). The partition's ADC pins lie on the east half of its south edge. The top routes each ADC bus with its DCO, matched in length, in the 60 um channel between the pad row and the partitions. The pin order document gives the position of every pad.

Bond pads
~~~~~~~~~

Each signal pad has a 70 x 70 um bond pad, a stack of plates on Metal2 to TopMetal2 joined by vias. Only the Metal2 plate faces the substrate: 4,900 um² at the kit's 18.1 aF/um² gives 88.7 fF. The 280 um edge of all six plates at their edge capacitance (44.7, 44.8, 45.0, 43.7, 50.8 and 41.8 aF/um) adds at most 75.8 fF, since the plates above Metal2 are partly shielded by it. Timing takes 0.165 pF for each bond pad, beside the extracted wires and the board load.

Channels
~~~~~~~~

The partitions' pins lie on their north and south edges, so no signal runs between two partitions. A channel only separates two abstracts and carries the top's supply, whose TopMetal2 straps pass over the partitions as well. The channels between partitions are 29.76 um, and 30 um is kept between the partitions and the top. The limit is 30 um. The top's wires from the north pins to the strip cross the 30 um channel along the partitions' north edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - tree
     - sinks
   * - CORE_CLK, 150.0 MHz
     - pad ``core_clk``, north edge, middle
     - trunk along the north strip to each partition's clock pin, then the partition's own tree
     - every register of both levels, every SRAM, and in shift and capture the partitions' ADC domains and the top's SCK and OUT_CLK domains through the test clock multiplexers
   * - ADC_DCO0 to ADC_DCO3, 50.0 MHz, both edges
     - pads ``adcK_dco``, south edge
     - matched route to the partition's ``adc_dco`` pin, then a shallow tree inside it
     - capture registers, pairing flip-flop and FIFO write side of one electrode
   * - OUT_CLK, 75.0 MHz
     - divider register at the foot of the east column
     - local tree in the result cluster
     - result data and frame registers
   * - OUT_CLK_FWD
     - register toggling on CORE_CLK in the same cluster
     - none, straight to the pad
     - ``res_clk``
   * - SCK, up to 25 MHz
     - pad ``spi_sck``, west edge
     - local tree at the west end of the strip
     - SPI shift register and bit counter

Core clock tree
~~~~~~~~~~~~~~~

The CORE_CLK pad sits on the north edge above the middle of the core, its centre within half a pad pitch (40 um) of it. The trunk runs along the strip to the four partitions' clock pins, which lie on their north edges above each partition's own east column. The longest path runs about 2.0 mm from the pad to partition 3's pin and about 2.2 mm inside the partition to its far corner. With repeaters every 300 um and 0.15 to 0.2 ns a stage, the insertion delay from the pad is about 3.5 ns at the slow corner (*estimate*), against the limit of 6.0 ns. The partition's timing view gives its internal latency, and the top's tree delivers the clock to each partition's pin that much earlier than to its own registers.

Skew is the spread of clock arrival over all registers of both levels, measured flat with the routed netlists and parasitics of both levels. SRAM clock pins and registers with a scheduled offset are left out of it. The limit of 0.8 ns is split as follows.

.. list-table::
   :header-rows: 1

   * - share
     - budget (ns)
   * - spread inside one partition, from its clock pin
     - 0.35
   * - mismatch between the four partitions' mean arrivals
     - 0.15
   * - top registers against the partitions' mean arrival
     - 0.30
   * - total, flat across both levels
     - 0.80

The 5% OCV derate applies only to the part of the clock paths that two registers do not have in common. With about 1 ns of such tree on each side it costs about 0.1 ns of setup and hold on a path between two partitions' registers.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

Every SRAM is clocked early by a scheduled offset. Read data goes from the SRAM's pins straight into a register beside them, and the offset buys time for that path and for hold into the SRAM.

.. list-table::
   :header-rows: 1

   * - macro
     - clock to read data, slow (ns)
     - clock to read data, fast (ns)
     - read slack at the slow corner without offset (ns)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5.21 to 5.34
     - 1.91 to 1.96
     - 0.36
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 5.08 to 5.22
     - 1.88 to 1.92
     - 0.50
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.10 to 5.24
     - 1.89 to 1.93
     - 0.47
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 4.94 to 5.08
     - 1.83 to 1.88
     - 0.64

The delays are the Liberty's at a 0.15 ns clock edge and 5 to 15 fF of load. The full tables reach 5.57 ns at the slow corner. The slack counts the period of 6.666 ns less 0.20 ns of uncertainty, read data 5% late, 0.05 ns of wire, the scan flip-flop's setup of 0.34 ns and 0.1 ns of OCV on the clock paths that are not common. A read path with 0.36 ns of slack has no room for the wire from pins spread over 700 um of the macro's edge.

Hold into the SRAM is the second reason. The Liberty's hold on address and write data is up to 0.95 ns at the slow corner and 0.34 ns at the fast corner, at 0.15 ns edges. A register beside the macro launches in 0.35 ns, so without an offset each input needs 0.66 ns of delay at the slow corner and 0.23 ns at the fast corner. Leaving out the tied pins (byte masks, BIST and port A's write data), a partition has 255 such inputs. Two delay cells on each take 8,300 um², 1.85% of the partition's cell area and nearly all of the 2% allowed for hold buffers.

An offset of d moves the SRAM's capture edge d earlier, which gives d to the read path and to hold into the SRAM, and takes d from the paths into it. The offsets are therefore bounded as follows.

- At least 0.7 ns at the slow corner, so that hold into the SRAM needs no delay cells. The same clock buffers give about 0.54 times as much at the fast corner, 0.38 ns, above the 0.23 ns needed there.
- At most 1.5 ns, the limit. Address and control logic into the SRAM then still has 4.1 ns (6.666 less 0.20 uncertainty, 0.45 ns setup on the enables, 0.39 ns clock to output and the offset).

The plan's offset is 1.0 ns for every SRAM clock pin. It raises the worst read slack to about 1.36 ns at the slow corner. The partition's tree is about 1.4 ns deep and begins with inverters, so its SRAM clock buffers hang on the clock port's net ahead of the tree's root, and the top's on the tree buffer nearest the wanted arrival.

Skew schedule
~~~~~~~~~~~~~

The skew schedule lists every SRAM clock pin and every register, with its clock, its target offset and, at the slow and the fast corner, the achieved arrival and offset and the worst setup and hold slack of the paths into it and out of it. It is written from flat timing of the routed databases of both levels, so it matches the routed layout.

A pin with a scheduled offset (the SRAMs and the OUT_CLK divider register) gets its target from its own paths. Moving its clock d earlier at the slow corner moves it r·d earlier at the fast corner, where r is the ratio of the pin's achieved offsets at the two corners. Paths into the pin lose d of setup and gain d of hold, paths out of it the reverse. The target is the least offset at which the worst of these eight slacks (setup and hold, in and out, at both corners) reaches 0.5 ns, or the offset where that worst slack is largest if it never reaches 0.5 ns. More lead buys nothing that the paths need and costs insertion and hold out of the pin. The ceiling is the largest offset that still keeps 0.5 ns, and neither may exceed the 1.5 ns limit. The tolerance is 0.3 ns, one or two buffers of the tree (0.15 to 0.25 ns each at the slow corner), which is the finest step a branch can be moved by. The schedule is met when every scheduled pin lies between its target less 0.3 ns and its ceiling plus 0.3 ns at both corners, and every other register keeps a target of 0 within the skew limit of 0.8 ns.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - pin
     - SRAM clock pin or register clock pin, with its instance path
   * - clock
     - CORE_CLK, ADC_DCOK, OUT_CLK or SCK
   * - plan target
     - the plan's offset (ns), early positive: 1.0 for the scheduled pins, 0 for the rest
   * - arrival, offset, target, ceiling, each at slow and fast
     - achieved clock arrival from the clock's pad, achieved offset against the clock's mean register arrival, and the target and ceiling derived above (ns)
   * - setup in, setup out, hold in, hold out
     - worst slack of paths ending and starting at the pin (ns), at each corner
   * - worst slack at the target
     - the worst of the eight slacks with the pin at its target (ns)

ADC clocks and capture
~~~~~~~~~~~~~~~~~~~~~~

Each ADC delivers half a word on each DCO edge, and the capture register of that half takes it at the next edge. At the pins data changes from 1.0 ns to 4.5 ns after each DCO edge, so a capture has 10 − 4.5 = 5.5 ns of setup and 1.0 ns of hold against the edge.

The DCO and the data pass the same input pad, ``sg13g2_IOPadIn``, whose rise delay is short and whose fall delay grows with the input edge (finding R6). A falling DCO edge therefore reaches the falling-edge capture registers late against a rising data bit. The room left for the DCO tree in that case is 1.0 ns plus the pad's rise delay, less its fall delay, less 0.05 ns of hold uncertainty, with 5% OCV on both pads.

.. list-table::
   :header-rows: 1

   * - board edge (ns)
     - rise, slow (ns)
     - fall, slow (ns)
     - room, slow (ns)
     - rise, fast (ns)
     - fall, fast (ns)
     - room, fast (ns)
   * - 0.12
     - 0.13
     - 0.68
     - 0.36
     - 0.05
     - 0.30
     - 0.69
   * - 0.48
     - 0.13
     - 0.81
     - 0.22
     - 0.05
     - 0.48
     - 0.50
   * - 1.0
     - 0.13
     - 1.07
     - −0.05
     - 0.05
     - 0.75
     - 0.21
   * - 1.2
     - 0.13
     - 1.18
     - −0.17
     - 0.05
     - 0.86
     - 0.10

Pad delays are the Liberty's at 24 fF of load. For the rising-edge capture the DCO passes the rise arc as well, and the room is about 0.94 ns at both corners at any edge.

The constraints set the board's edge on the ADC pins, and the capture is designed for edges up to 1.2 ns. The capture registers hang on the first level of the DCO tree, about 0.25 ns from the partition's pin at the slow corner and 0.13 ns at the fast corner (*estimate*). The top matches each bus to its DCO within 0.2 ns. Each data bit into the falling-edge capture passes two ``sg13g2_dlygate4sd3_1`` cells, 1.25 ns at the slow corner and 0.58 ns at the fast corner, or 1.18 and 0.55 ns with the early derate. With the tree derated late, the hold margin of the falling-edge capture is then 1.18 − 0.17 − 0.26 − 0.2 = 0.55 ns at the slow corner and 0.55 + 0.10 − 0.14 − 0.2 = 0.31 ns at the fast corner. The delay cells are paid from the setup margin. Of the 5.5 ns, the pads' derate, 0.20 ns of uncertainty and 0.34 ns of setup leave 4.84 ns at the slow corner, and 3.5 ns remain after the delay cells. The twelve cells of a partition take 196 um².

The rest of the ADC domain (pairing flip-flop, FIFO write side and pointers) sits on the second level of the DCO tree. The FIFO pointers cross to CORE_CLK in Gray code, and the crossing is bounded to one CORE_CLK period.

Result clock
~~~~~~~~~~~~

OUT_CLK is CORE_CLK divided by 2 and clocks the result data and frame registers. ``res_clk`` is forwarded from a register beside them that toggles on CORE_CLK in the opposite phase, so it rises one CORE_CLK period (6.666 ns) after the data are launched, in the middle of each 13.332 ns beat. The receiver needs data settled 5.0 ns before a ``res_clk`` edge and held 1.0 ns after it. With t_d and t_c the delays from the launching edge to the pins of data and clock, setup needs 6.666 + t_c − t_d ≥ 5.0 and hold needs 13.332 + t_d − 6.666 − t_c ≥ 1.0. The window for t_d − t_c is therefore −5.67 to +1.67 ns, and +1.47 ns after 0.20 ns of uncertainty.

Only the difference of the two delays counts, because data and clock leave through the same pad type, ``sg13g2_IOPadOut16mA``, from registers in one cluster. The pad's rise and fall delays into 5 pF are 3.42 and 3.25 ns at the slow corner and 1.46 and 1.14 ns at the fast corner. With 5% OCV on both pads and 0.1 ns between the registers' clock pins, the mismatch is at most 0.61 ns. This leaves 0.85 ns on the setup side. The data registers' clock passes the divider register and the test clock multiplexer, about 0.6 ns at the slow corner (*estimate*), so the tree must balance the ``res_clk`` register's CORE_CLK branch against OUT_CLK's leaves. Unbalanced, the margin falls to about 0.25 ns. The divider register therefore takes a branch of its own, scheduled 1.0 ns early like the SRAMs, which brings the data registers back to the core registers' arrival. The ``res_clk`` register then needs delay cells only where it would still be earlier than they are, and stays near the core registers' mean arrival.

SPI clock
~~~~~~~~~

SCK runs at up to 25 MHz, a period of 40 ns. In mode 0 the master drives ``spi_mosi`` and ``spi_csn`` on the falling edge, and they settle 8 ns before the rising edge at the pins. With at least 0.3 ns of SCK tree, the input pads leave 6.5 ns of setup at the slow corner with 1.2 ns board edges. ``spi_miso`` changes after the falling edge and must settle within 8 ns of it. The SCK pad's fall delay (up to 1.18 ns), the SCK tree (at most 0.6 ns, *estimate*), the register (0.37 ns) and the output pad into 5 pF (3.42 ns), with 5% derate and 0.20 ns of uncertainty, take 6.05 ns at the slow corner.

The ten dummy cycles of a read frame are sized in the specification, section SPI and the register bus, from the slowest access, a tap bank during adaptation. Its budget of 4 + 2 + 6 + 17 + 4 + 3 = 36 CORE_CLK cycles is 240.0 ns. A read is issued at the 16th rising SCK edge, and the read data is loaded at the falling edge after the 25th, (25.5 − 16) x 40 = 380 ns later. The budget leaves 140 ns, or 21 CORE_CLK cycles, so the read data register has been stable for at least that long when SCK loads it, and its crossing needs no synchronizer.

Tap loop
--------

A tap read passes the SRAM, two multiplier stages, the slot sum and error, the sign update and the write. Slot n reads word w in cycle w, so its last read is in cycle 5. The error needs every product of the slot, so the first write cannot precede the last read's data through the loop. The specification, section Adaptation, gives each step one cycle: read data registered (6), multiply (7, 8), sum and error (9), new tap (10) and write of word 0 (11). From the last read to the first write this is six cycles, and word w is written in cycle 11 + w. Slot n+2 reads word w in cycle 12 + w, one cycle after the write of that word, so the two ports of a bank never address one word in one cycle.

The requirement allows a loop of eight cycles or fewer, but the read order is the tighter bound. A seventh cycle would put the write of word 0 in cycle 12, in which slot n+2 reads it (finding R1). Six cycles are therefore both the schedule and the most it allows while slot n+2 reads in the same order. Each stage is one register-to-register cycle at 6.666 ns, so the loop needs no clock offset apart from the tap banks' own 1.0 ns. That offset shortens the path from the new-tap register to the write port by 1.0 ns, which leaves it 4.6 ns.

Slot n+1 reads word w in cycle 6 + w, five cycles before slot n writes it. The word written on port B in cycle 11 + w therefore replaces slot n+1's copy in flight, so slot n+1 applies its step to the new word, as the specification's order of updates requires. A register write that takes a cancelled update's cycle is forwarded the same way, so the written value stays and later steps add to it.

Hold buffers
------------

Hold buffers must stay within 2% of standard-cell area, 9,000 um² per partition (551 ``sg13g2_dlygate4sd3_1`` of 16.33 um²) and about 44,600 um² for the chip (*estimate*, from 2.23 mm² of cells). It is spent as follows.

.. list-table::
   :header-rows: 1

   * - path
     - cells per partition
     - reason
   * - ADC data into the falling-edge capture
     - 12 (196 um²)
     - pad fall delay against a rising data bit
   * - into the SRAMs
     - none
     - covered by the 1.0 ns offset
   * - scan shift between neighbouring flip-flops
     - few
     - clock to output 0.17 ns against a hold of −0.10 ns at the fast corner, within one leaf
   * - partition ports
     - few
     - registered on both sides, minimum input delay 0.1 ns
   * - ``scan_in`` into each chain's first flip-flop
     - none
     - the tester changes ``scan_in`` 6 ns or more after the edge, after the clock has reached every register
   * - paths between the former domains, test modes only
     - not counted apart
     - hold at the fast corner through the test clock multiplexers (section Test clock multiplexers)

Power
-----

Grid
~~~~

The partition routes signals on Metal1 to Metal5. Its grid has Metal1 rails along the rows, horizontal Metal5 straps that cross the SRAMs' upright Metal4 supply bars (VDD!, VDDARRAY! and VSS!), and vertical TopMetal1 straps, which are the partition's supply pins. The top routes signals up to TopMetal1 and builds its grid and core ring on TopMetal1 and TopMetal2. The top's SRAMs get Metal5 straps over their Metal4 bars, as in the partition.

The core ring is 20 um wide on each layer, VDD outside and VSS inside. Horizontal TopMetal2 straps 20 um wide, one pair every 75.6 um, cross the whole core and each partition, and join its TopMetal1 pins by TopVia2. The four partitions draw 4 x 64.2 mW, about 214 mA at 1.2 V, and the core's 22 straps of each net carry about 10 mA each. A strap across the 3,960 um core is 26 Ω at 2.2 um width and 2.9 Ω at 20 um (14.5 mΩ a square), so a strap fed at both ends and loaded evenly drops I R / 8, 33 mV or 3.6 mV. The straps cover 53% of the core on TopMetal2, which is inside the layer's density window of 25 to 70%.

The partitions' pins stop 6 um above the south ring side, where the core grid's own TopMetal1 straps would end without joining anything. That band is kept free of the core grid, and each of the partition's 24 pins is extended down over the ring and joined to its own net's side by TopVia2, so that the south pads feed the partitions from below as well as along the straps.

Static IR drop
~~~~~~~~~~~~~~

A cell in a partition sees the top's drop from the pads to the partition's pins and the partition's own drop from its pins, so the two add. Of the 3% allowed per rail, the partition takes 1.0% and the top 2.0%. Each level's limit is checked on its own, the partition fed at its TopMetal1 pins and the top at its pads.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 1.2 V (mV)
     - at 1.08 V (mV)
   * - partition
     - 1.0%
     - 12
     - 10.8
   * - top
     - 2.0%
     - 24
     - 21.6
   * - total
     - 3.0%
     - 36
     - 32.4

Power estimate
~~~~~~~~~~~~~~

The chip's power is about 0.27 W at the typical corner (1.2 V, 25 °C) in continuous operation (*estimate*). It rests on the following.

.. list-table::
   :header-rows: 1

   * - part
     - basis
     - power (mW)
   * - tap bank reads
     - 16 banks, one read of 26.0 pJ every cycle
     - 62
   * - tap bank writes
     - 8 banks, those of the adapting filters, one write of 33.4 pJ every cycle
     - 40
   * - baseline banks and top SRAMs
     - one read and one write per slot, 14 to 63 pJ each
     - 11
   * - clock
     - 19,000 flip-flops (a sixth of 114,000 cells), 7.4 fF of pin, wire and buffer and 30 fJ of internal energy each per cycle
     - 116
   * - logic
     - 95,000 cells, 15% activity, 15 fJ a toggle
     - 32
   * - flip-flop data
     - 15% activity, 30 fJ a toggle
     - 13
   * - total
     -
     - 274

SRAM energies are the Liberty's at the typical corner. Cell energies are rounded from the Liberty's internal energies and input capacitance. Leakage is below 1 mW. The supply is sized for 0.4 W, which is the estimate with 46% margin, or 333 mA at 1.2 V. The sustained workload of the testbench gives the activity for the measured figure at sign-off.

Supply pads
~~~~~~~~~~~

Each core supply pad (``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``) feeds the supply rails that run through every I/O cell of the ring: vdd on TopMetal2 and TopMetal1 from 23.5 to 38.5 um inside the pads' inner edge, vss on TopMetal1 from 2 to 20 um. At the PDK's current densities (15 mA/um on TopMetal1, 16 on TopMetal2) a 15 um rail carries 225 mA, so the rails do not set the count. The joints between the rails and the core ring do. pdngen joins the rails to the ring only along the west and east rows. Along the north and south rows each supply pad gets two 30 um straps from its own rail to its net's side of the ring: VDD on TopMetal2 into the outer side, VSS on TopMetal1 under the outer side and up into the inner side by TopVia2. Without these straps the south and north pads reach the core only through the rails and around the die's corners, and with four pads a net the rails sagged by up to 29 mV far from the pads.

The east row stands 570 um from the core ring, where the die is widened for the south row, so the east pads feed the ring over 630 um straps of 3 to 13 um and carry little of the current. The other three edges each get three pairs, spread along the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - VDD and VSS pairs
     - positions (pad centre, um)
   * - south
     - 3
     - 1,240 and 1,330, 2,170 and 2,260, 3,100 and 3,190, one pair in each gap between the ADC groups
   * - west
     - 3
     - 600 and 690, 1,040 and 1,130, 2,020 and 2,110
   * - north
     - 3
     - 940 and 1,030, 3,440 and 3,530, 4,190 and 4,280
   * - east
     - 1
     - 600 and 690

The chip has ten ``sg13g2_IOPadVdd`` and ten ``sg13g2_IOPadVss``. At the 0.4 W sizing figure each of the nine pads of a net on the north, south and west edges carries about 37 mA.

Clock gating
------------

Release 1.0 had no clock gate. In its sign-off power run (release 1.0, ``signoff run --release``, typical corner, the testbench's workload) the partition drew 65.24 mW: flip-flops 34.41 mW, clock tree 10.88 mW, SRAMs 16.17 mW and logic 3.78 mW. Each scan flip-flop drew 5 to 9 uW, about 6 uW of it at the clock pin whatever its data did, because every register with a load condition recirculated its output through a hold multiplexer and was clocked in every CORE_CLK cycle. The chip drew 290.82 mW, of which 261.25 mW were the four partitions and the top's three SRAMs, 13.22 mW the pads and 16.35 mW the top's own cells (flip-flops 10.38 mW, clock tree 5.00 mW).

Rule
~~~~

A register group is a set of flip-flops in one module that load under one condition. A group is gated when it holds at least 16 flip-flops and loads in at most half of the cycles of the workload. Smaller groups would not pay for the gate, whose own clock pin draws about as much as a flip-flop's. Each gated group has one ``clock_gate`` (the kit's ``sg13g2_slgcp_1``, latch and AND with a test enable) in its own module, with the load condition as its enable. The gate replaces the load enable, so no hold multiplexer stays behind it, and an enable stuck at 1 changes what the group holds. Every gate's test enable is ``test_mode`` AND ``scan_en``, so shift opens every gate and capture leaves each gate to its enable, as the specification's section Test requires. Enables are register outputs or short logic after them, because the gate's clock pin sits ahead of its group's registers (0.4 to 0.9 ns in the partition), which takes that much from the enable's path. The deepest enables are those of the largest peak (a 13-bit compare after the register address decode, about 20 cells) and of the port B write data (the access cycle match, about 9 cells), with about 1 ns of setup slack at the slow corner.

For the delay stages, candidate sums, port B write data and the slot, sample and baseline groups, a gate held open changes only what the group holds between loads, which no output reads, so such a fault is seen in the power figures and not at the pins. The other groups hold a value that a later cycle reads, and a gate held open there changes an output.

The gates carry assertions for the testbench, so that such a fault fails a run although no output shows it. The gate wrapper checks that a rising edge of the gated clock comes with the enable high, so that an edge without its enable is an error in every mode except shift, where the test enable holds the gate open. Each partition gate also checks that no edge passes while the partition's reset is low in the functional mode, since ``rst_n`` clears every enable.

Partition
~~~~~~~~~

The tap loop's delay lines shift in every cycle of the six-word schedule, but a word reaches an update only if its slot adapts that filter. Whether a slot may adapt is known when its window starts: it must give an output, run, and be a beam-B-only slot for FIR U or a beam-A-only slot for FIR D. The window register takes these two bits with the slot's set, and they travel with the word's tag. Stage s of a delay line loads only when the word entering it carries its filter's bit. The adapt decision of the error (CTRL.ADAPT_U or ADAPT_D, no pending access) can only clear the bit, so every word that is written back has passed every stage. A slot whose bit is clear leaves stale words in the stages, which no update reads. The workload's gate table has 4 of 16 buckets beam-B-only and 6 beam-A-only, so FIR U's stages load in a quarter of the cycles and FIR D's in three eighths.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - gates
     - enable
     - load rate
     - release 1.0 (mW)
     - expected (mW)
   * - tap and step delay, stages 0 to 6 of both filters
     - 1,624
     - 14
     - tag bit of the word entering the stage
     - 1/4 (U), 3/8 (D)
     - 13.23
     - 4.14
   * - candidate sums (keep, plus, minus)
     - 400
     - 2
     - tag[9] bit
     - 1/4, 3/8
     - 3.55
     - 1.11
   * - sample history, both filters
     - 624
     - 1
     - slot cycle 4 with a corrected sample
     - 1/6
     - 3.89
     - 0.65
   * - port B write data and address
     - 144
     - 2
     - update or register access of the filter
     - 1/4, 3/8
     - 0.96
     - 0.30
   * - port B read data
     - 128
     - 1
     - cycle in which an access's read data arrives
     - below 0.01
     - 0.84
     - 0.01
   * - tap and baseline access registers
     - 84
     - 2
     - register request
     - below 0.01
     - 0.52
     - 0.00
   * - baseline step and update registers
     - 161
     - 2
     - slot cycles 3 and 4
     - 1/6
     - 1.01
     - 0.16
   * - slot and sample registers
     - 49
     - 2
     - slot cycles 1 and 2
     - 1/6
     - 0.30
     - 0.05
   * - filter outputs
     - 32
     - 1
     - window cycle 10
     - 1/6
     - 0.19
     - 0.03
   * - largest peak
     - 21
     - 1
     - larger peak or clear
     - below 0.05
     - 0.13
     - 0.01
   * - total gated
     - 3,267
     - 28
     -
     -
     - 24.62
     - 6.46

These stay on the free clock:

- the multiplier stages, read words, sample words, tags and accumulators (992 flip-flops, 7.4 mW), which load in every cycle of the schedule;
- the input and output pin registers (131), which sample every cycle or hold for six cycles, and stay on the free tree so that their clock arrival stays with the other port registers;
- the baseline bank's read data (32), loaded every cycle, and groups below 16 flip-flops (the configuration registers, slot pulses, status and synchronizers);
- the FIFO read side's ``pair`` (24), whose load condition follows the read pointer and level, which an ADC restart clears at any time. As a gate enable it could change within a cycle and cut a clock pulse short, so it stays a load enable, where such a change gives at most a value that ``pair_valid`` marks as absent;
- the ADC domain's FIFO entries (192 flip-flops at 2 uW, 0.38 mW), which are written on the falling edge of ADC_DCO. A gate would have to settle its enable within the preceding half period, and the saving is below 1% of the partition.

The tree below the gates toggles at their groups' rates. Taking half of the release's tree power as its leaf level, which follows the clock edges that reach the registers (48% of them after gating), the tree is expected to draw 8.1 mW. With the flip-flops at 16.3 mW, unchanged SRAMs and about 3.6 mW of logic, the partition is expected at 44 mW, 32% below release 1.0. The release 1.1 run measured 41.80 mW, with 6.21 mW in the tree (``runs/power.rst``).

Top level
~~~~~~~~~

The top's 19 gates cover 759 flip-flops, 710 of them in the CORE_CLK domain. Release 1.1 had 18 gates over 599 flip-flops; release 1.2 adds the gate of the combiner's products.

The release run gave the top's own cells 10.4 mW of sequential power over 1,815 flip-flops, nearly all of it clock-pin power, or 5.7 uW a flip-flop that is clocked in every cycle. Weighted by the cycles in which each group is not loaded, the CORE_CLK groups save about 2.7 mW of it (*estimate*), and the clock tree behind the gates saves its share of the 5.0 mW of the top's tree.

.. list-table::
   :header-rows: 1

   * - instance
     - registers
     - flip-flops
     - clock
     - enable
   * - ``u_core.u_spi``
     - ``held_write``, ``held_addr``, ``request_toggle``
     - 17
     - SCK
     - issue of a read or a write
   * - ``u_core.u_spi``
     - ``held_wdata``
     - 32
     - SCK
     - issue of a write
   * - ``u_core.u_register_bus``
     - ``bus_we``, ``bus_addr``, ``unit``, ``bus_wdata``
     - 48
     - CORE_CLK
     - start of a request
   * - ``u_core.u_register_bus``
     - ``read_data``
     - 32
     - CORE_CLK
     - read answer, or a read outside the units
   * - ``u_core.u_registers``
     - ``gain`` (one gate per word)
     - 4 x 16
     - CORE_CLK
     - write of that GAIN register
   * - ``u_core.u_registers``
     - ``last_bucket``, ``turn_offset``
     - 16
     - CORE_CLK
     - write of SLOT_CFG
   * - ``u_core.u_registers``
     - ``overrange_count``
     - 16
     - CORE_CLK
     - write of OVERRANGE_COUNT, or an overrange below saturation
   * - ``u_core.u_slot_timer``
     - ``count_bucket``, ``offset_bucket``
     - 16
     - CORE_CLK
     - phase 0
   * - ``u_core.u_slot_timer``
     - ``bucket``, ``word``, ``slot_run``
     - 17
     - CORE_CLK
     - phase 5
   * - ``u_core.u_slot_timer.u_gate_table``
     - ``rdata``
     - 16
     - CORE_CLK
     - phase 4 of a register access
   * - ``u_core.u_tags_capture``
     - ``stage``
     - 45
     - CORE_CLK
     - phase 5
   * - ``u_core.u_tags_frame``
     - ``stage``
     - 64
     - CORE_CLK
     - phase 5
   * - ``u_core.u_combiner``
     - ``sample``
     - 64
     - CORE_CLK
     - phase 5
   * - ``u_core.u_combiner``
     - ``product_high``, ``product_low``
     - 160
     - CORE_CLK
     - phase 4
   * - ``u_core.u_frame_builder``
     - ``frame_valid`` to ``frame_epoch``
     - 56
     - CORE_CLK
     - phase 4
   * - ``u_core.u_averager``
     - ``pos_old``, ``int_old``
     - 96
     - CORE_CLK
     - phases 1 and 4

The pipelines that load in every cycle stay on the free-running clock: the combiner's electrode values, sums and outputs, the divider, the landed answer of the register bus, the read register of the top registers and the SPI receive shift register. In release 1.1 the combiner's products also loaded in every cycle, so a GAIN write that landed between the divider's X and Y cycles gave one slot two gains. From release 1.2 they load in phase 4 only, the cycle whose products X takes, and Y takes the same ones (interface manual, section Register access timing). The SPI transmit register loads or shifts on more than half of the falling edges of a read frame and stays ungated.

ADC and SCK domains
~~~~~~~~~~~~~~~~~~~

The partition's ADC domain has no group that qualifies besides the FIFO entries above. In the top's SPI domain the held command, address and write data (49 flip-flops) load once a transfer and are gated on SCK, while the receive and transmit shift registers shift on most edges of a transfer and stay on the free clock.

Gates and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder treats each gate as a sink of the CORE_CLK tree and builds a tree of its own below it, and the placer puts each gate beside its group, whose registers pull it there. The gate's enable and test enable are timed at the gate's clock pin at both corners in all three modes (the Liberty's setup and hold on its GATE and SCE pins). In shift mode ``test_mode`` AND ``scan_en`` holds every gate open, so the scan chains and shift timing are those of the free tree. In capture the gates follow their enables, as in the functional mode. The skew budget of the section Core clock tree holds for gated and free registers alike, measured flat from the port.

The builder balances the trees below the gates coarsely. At the top it left every CORE_CLK group 0.06 to 0.24 ns after the free registers, and a register placed far from its group on a branch of its own (``runs/top_margin.rst``). The top's flow therefore moves a gated register that stands more than 200 um from the rest of its group beside it before the tree is built, and after the tree feeds each gate from the tree net that brings its group within 0.05 ns of the free registers' mean. The partition's tree is bounded at 0.1 ns of skew instead (section Clock gating).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - what is timed
   * - ``func``
     - CORE_CLK 6.666 ns, ADC_DCO0 to ADC_DCO3 20.0 ns, OUT_CLK and OUT_CLK_FWD 13.332 ns, SCK 40.0 ns
     - ``test_mode`` = 0
     - every functional path, the port budgets and the bounded crossings
   * - ``shift``
     - CORE_CLK 40.0 ns (25 MHz)
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1, functional inputs at their idle levels
     - the scan chains, setup and hold
   * - ``capture``
     - CORE_CLK 40.0 ns (25 MHz)
     - ``test_mode`` = 1, functional inputs at their idle levels
     - every path on CORE_CLK with ``scan_en`` and ``rst_n`` in the tester's window, setup, hold, recovery and removal

In shift mode every flip-flop of every domain is clocked by CORE_CLK through a test clock multiplexer, every clock gate is open and every asynchronous reset comes straight from ``rst_n``. Five chains are shifted. Chain K (0 to 3) runs through ``u_electrodeK`` and chain 4 through the top. Each chain takes the rising-edge flip-flops of the clock port or pad first, then those behind the test clock multiplexers, then the falling-edge ones, and a lockup latch follows the last falling-edge flip-flop, so that every flip-flop is one stage of the shift. The longest chains are the partitions', 4,815 flip-flops each in the partition's final netlist, so one load takes 4,815 shift cycles, 192.6 us at 25 MHz. At 40 ns setup has ample room. Shift mode is signed off at both corners, and its concern is hold at the fast corner, where CORE_CLK reaches the ADC domain's flip-flops through the test multiplexer.

Test modes
----------

Both test modes hand every domain to CORE_CLK through the test clock multiplexers and take each asynchronous reset from ``rst_n`` through the reset bypass (specification, section Test). They differ in ``scan_en``, which shift holds at 1 and which the tester lowers for each capture cycle. This section gives what each mode's constraints hold fixed and what they time, and derives the tester's window at both levels.

Gate test pin
~~~~~~~~~~~~~

Each clock gate takes its enable on GATE and ``gate_test`` = ``test_mode`` AND ``scan_en`` on SCE. The AND is formed once at each level, in the partition and in ``bpm_core``, and ``gate_test`` is distributed from it to every gate of that level, the SPI's two gates on the SCK multiplexer included.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``gate_test``
     - clock gates
   * - ``func``
     - 0
     - 0, tied by the board
     - 0
     - follow their enables
   * - ``shift``
     - 1
     - 1
     - 1
     - open
   * - ``capture``
     - 1
     - 0 in the capture cycle
     - 0
     - follow their enables

In the functional mode the case analysis on ``test_mode`` makes ``gate_test`` a constant 0, so the functional timing sees no path from ``scan_en`` into a gate. Release 1.2 drove SCE from ``test_mode`` alone, which is constant in that mode as well, so neither the partition's timing views nor the functional timing into the gates change. A test pin taken from ``scan_en`` alone would have put a path into every SCE pin in the functional mode, which times ``scan_en`` as an input. In capture ``gate_test`` follows ``scan_en``, and its changes are timed at each gate's clock pin against the Liberty's setup and hold on SCE.

Mode constraints
~~~~~~~~~~~~~~~~

Each level is timed in the three modes, each with constraints of its own. The test modes define CORE_CLK alone, at 40.0 ns, and no path exception beyond shift's bound on the partition's ``adc_rst_n``. Capture differs from shift only in the signals that the tester changes in its window, ``scan_en`` and ``rst_n`` and, at the partition, ``adc_rst_n``, which capture times as inputs. The board ties ``scan_en`` low in the functional mode, so its changes are timed in capture, where the tester makes them. The board's drivers, loads and ADC edges are those of the functional mode.

.. list-table::
   :header-rows: 1

   * - level
     - pins or ports
     - ``shift``
     - ``capture``
   * - chip
     - ``test_mode``
     - 1 by case analysis
     - 1 by case analysis
   * - chip
     - ``scan_en``
     - 1 by case analysis
     - input, 6.0 to 12.0 ns after the rising CORE_CLK edge at the pin
   * - chip
     - ``rst_n``
     - 1 by case analysis
     - input, 6.0 to 8.0 ns after the rising CORE_CLK edge at the pin
   * - chip
     - ``spi_csn``
     - 1 by case analysis
     - 1 by case analysis
   * - chip
     - ``turn_mark``, ``spi_sck``, ``spi_mosi``, ``adcK_dco``, ``adcK_d[5:0]``
     - 0 by case analysis
     - 0 by case analysis
   * - chip
     - ``scan_in[4:0]``
     - inputs, 6.0 to 8.0 ns after the rising edge
     - as in shift
   * - chip
     - ``scan_out[4:0]``, ``res_clk``, ``res_frame``, ``res_d[7:0]``, ``spi_miso``
     - outputs, settled 8.0 ns before the next rising edge and held past it
     - as in shift
   * - partition
     - ``test_mode``
     - 1 by case analysis
     - 1 by case analysis
   * - partition
     - ``scan_en``
     - 1 by case analysis
     - input, 1.0 to 12.5 ns
   * - partition
     - ``rst_n``
     - input, 0.1 to 10.0 ns
     - input, 1.0 to 10.0 ns
   * - partition
     - ``adc_rst_n``
     - asynchronous, bounded to 6.0 ns without a hold check
     - input, 1.0 to 10.0 ns, as ``rst_n``
   * - partition
     - ``adc_d``
     - inputs on CORE_CLK, up to 13.0 ns (65% of half the period, for registers of both edges)
     - as in shift
   * - partition
     - other ports
     - inputs and outputs, up to 26.0 ns (65% of the period, the functional mode's share)
     - as in shift

The partition's delays count from its mean clock arrival, the chip's from the clock at the pin.

Tester window
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - earliest change (ns)
     - latest change (ns)
     - counted from
   * - chip
     - ``scan_in``
     - 6.0
     - 8.0
     - the rising CORE_CLK edge at the pin
   * - chip
     - ``scan_en``
     - 6.0
     - 12.0
     - the rising CORE_CLK edge at the pin
   * - chip
     - ``rst_n``
     - 6.0
     - 8.0
     - the rising CORE_CLK edge at the pin
   * - partition
     - ``scan_en``
     - 1.0
     - 12.5
     - the partition's mean clock arrival
   * - partition
     - ``rst_n``, ``adc_rst_n``
     - 1.0
     - 10.0
     - the partition's mean clock arrival

The lower end of the chip's window lies above the clock's insertion at the slow corner, 4.291 ns at the latest register in the flat timing of the release 1.2 sign-off run, so that no change reaches a register before the edge that it follows. A window that opened earlier would need hold delay. With ``scan_in`` free from 0 ns the hold at each chain's first flip-flop in the partitions was about −3.3 ns at the slow corner and −1.6 ns at the fast corner, and the flow padded each partition's ``scan_in`` with delay cells (14 on chain 3). ``scan_en`` and ``rst_n`` at 4.0 ns lay below the slow corner's insertion as well (design review, section Test modes, finding R1).

The upper end of ``scan_en`` leaves it settled at the falling-edge registers before the falling edge half a period later (section Capture timing). ``rst_n`` ends earlier, at 8.0 ns, because a reset asserted in a capture cycle also reaches the data of the falling-edge registers through the registers that it clears. In the flat capture timing with paths through clears, ``rst_n`` falling at 12 ns missed the FIFO entries by 1.26 ns at the slow corner (design review, section Test modes, finding R6).

The partition's budgets count from its mean clock arrival, about 3.9 ns after the chip's pin at the slow corner and 1.9 ns at the fast corner (design review, section Test modes, finding R5). The top's pad and wire to the partition's pins take up to about 3.3 ns at the slow corner and 1.5 ns at the fast corner, the most for ``scan_en`` into partition 0, since its pad stands at the east edge. ``scan_en`` therefore reaches a partition about 2.5 to 11.6 ns after its mean arrival, and ``rst_n`` and ``adc_rst_n`` at most about 7.6 ns after it. The budgets of 1.0 to 12.5 ns for ``scan_en`` and 1.0 to 10.0 ns for the resets hold these with margin, and 12.5 ns still leaves 7.5 ns to the falling edge at which the FIFO's write side captures. ``adc_rst_n`` takes ``rst_n``'s budget in capture, because the top then drives it from ``rst_n``. These arrivals approximate the window rather than bound it, so the flat timing over both levels in capture times the chip's window itself at both corners.

Capture timing
~~~~~~~~~~~~~~

The falling-edge registers are the 214 of each partition's ADC domain (FIFO entries, write pointer, held u word and pairing flip-flop) and the 33 of the SPI's transmit side. They capture at the falling edge half a period after the rising one, which reaches them about 23.7 ns after the rising edge at the pin at the slow corner (*estimate*). ``scan_en`` at the end of its window therefore has about 11.7 ns, and ``rst_n`` about 15.7 ns, for the pad, the wire, the buffer trees and the setup or recovery of these registers. The rising-edge registers and the gates' SCE pins have the whole period.

The constraints time CORE_CLK with a high time of exactly 20 ns. The interface manual allows 20 ns within 1 ns, so a path between the two edges of the clock can lose up to 1 ns against its timing. The worst setup slack of those paths at the slow corner is 3.300 ns, into the ``spi_miso`` output from the falling-edge register behind it, in the flat capture timing of the release 1.3 run. A much shorter high time would let the falling-edge registers shift or capture twice.

Test mode puts the former domains on one clock. The following paths, which the functional mode bounds without a hold check, are then ordinary CORE_CLK paths, timed for setup and hold with no false path between the former domains:

- the FIFO entries, written at the falling edge, into the read side's ``pair`` at the rising edge, in half a period;
- the Gray write pointer into the read side's synchronizer in half a period, and the read pointer into the write side's synchronizer in a whole period;
- the inputs of the other synchronizers, ``pair_shift`` into the ADC domain and ``adc_rst_n`` into the status synchronizer;
- the SPI's held command, address, data and request toggle into the register bus, in a whole period, and the read data into the falling-edge transmit register, in half a period.

The result registers behind the OUT_CLK multiplexer load at every rising CORE_CLK edge in test mode, so the frame builder's paths into them are timed at the whole period. In capture ``rst_n`` reaches every clear straight through the bypass, and its recovery and removal are timed from the window. The flat capture timing also times the paths through the clears, from ``rst_n`` into the registers fed by the registers that it clears. Hold is the concern on these paths at the fast corner, because the ADC domain and the SPI are clocked through the test multiplexers on trees of their own, and no hold between them and the core is checked in the functional mode.

Test clock multiplexers
~~~~~~~~~~~~~~~~~~~~~~~

Each test clock multiplexer takes CORE_CLK on its test input from its own level's ``core_clk``, which is the clock port in the partition and the clock that ``bpm_core`` takes from the pad at the top. The tree builder treats the multiplexer as a sink of that level's CORE_CLK tree, so its test input hangs on a leaf of the tree, and builds the domain's own tree below the multiplexer's output. In test mode a domain's registers are therefore clocked through a CORE_CLK leaf, the multiplexer and a tree that is not balanced against the core's registers. The table gives the mean arrival of each domain's registers in capture against the mean of every other register of the chip, from the flat capture timing of the release 1.3 run (its log), early negative.

.. list-table::
   :header-rows: 1

   * - multiplexer
     - functional clock
     - registers behind it
     - arrival against the core, slow (ns)
     - arrival against the core, fast (ns)
   * - ``u_dco_mux`` (partition)
     - ``adc_dco``
     - ADC domain, 21 rising-edge and 214 falling-edge (the flat figure takes the 231 registers of each partition's ``u_capture``)
     - +0.769
     - +0.328
   * - ``u_core.u_spi.u_sck_mux``
     - ``spi_sck``
     - SCK domain, 103 rising-edge (49 of them behind two gates) and 33 falling-edge (the flat figure takes all 138 registers of ``u_core.u_spi``)
     - +0.169
     - +0.007
   * - ``u_core.u_transmitter.u_out_mux``
     - the OUT_CLK divider
     - result data and frame registers, 11
     - −0.017
     - −0.115

A domain that arrives late against the core makes hold the concern on the paths from the core into it, and one that arrives early on the paths out of it, at the fast corner. The flat capture timing times both at both corners.

Crossings
~~~~~~~~~

Sign-off's crossings check names the modes in which each listed crossing holds. The functional entries (each domain's reset synchronizers, the SPI's clears straight from ``rst_n``, the partition release and ADC_RESTART into ``adc_rst_n``) hold in the functional mode alone, because in test mode every flip-flop is on CORE_CLK and the bypass takes each reset straight from ``rst_n``. The test modes have one entry at each level, which takes ``rst_n`` straight to every clear, and at the partition ``adc_rst_n`` as well, which the top then drives from ``rst_n``. Both entries give the tester's window as their reason. In shift the tester holds ``rst_n`` high, and in capture its recovery and removal are timed as CORE_CLK paths.

ADC_RESTART reaches each partition's ``adc_rst_n`` from the top's CORE_CLK register ``adc_enable``. Its fall clears the read side's reset synchronizer, whose output clears the read pointer, READING and the write pointer's synchronizer, and these feed registers that only ``rst_n`` clears. That is a CORE_CLK path through two clear arcs, which neither level's timing sees, because the partition bounds ``adc_rst_n`` into its synchronizers and the timer follows clear arcs only when told to. The flat timing over both levels therefore adds a session in the functional mode that enables paths through clears and times every path from ``adc_enable`` through the read reset synchronizers' outputs. The other clears of the functional mode come from ``rst_n``, which asserts the whole chip at once, and stay out of it. The path misses at the slow corner (integration notes, section Known weaknesses and open items).

Hold repair
~~~~~~~~~~~

Hold repair after the clock tree and after routing sees the three modes at both corners, each with its own constraints, and the hold buffer check counts every cell that it inserts, in any mode, against the 2% limit (section Hold buffers). The paths between the former domains have a hold check in the test modes only, and a delay cell on one of them also lies on a path that the functional mode bounds (6.0 ns between CORE_CLK and ADC_DCO, one CORE_CLK period between CORE_CLK and SCK). Repair in the functional mode alone would not see the hold check, and repair in a test mode alone would not see the bound.

Checks
~~~~~~

The equivalence checker proves each level's final netlist equal to its RTL twice, with ``test_mode`` and ``scan_en`` held at 0 for the functional mode and with ``test_mode`` at 1 and ``scan_en`` at 0 for capture. The capture proof takes in the test clock multiplexers, the reset bypass and the gates with ``gate_test`` low, and shows that scan insertion leaves each register loading in capture what the RTL's register loads.

The scan bench adds capture cycles to its shifts of the final netlists. Between a load and an unload of the five chains it drives the tester's sequence, with ``scan_en`` and ``rst_n`` changed in their windows. The test plan gives what these runs check and their results, and the closure record gives the measured slacks of each mode.

Spare cells
-----------

Release 1.4 places spare cells at both levels, so that a later functional change can be made in the metal layers alone, on this release's routed databases. Every group holds the same cells, taken from the kinds that the synthesized netlists use most and that a small patch in this design needs.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 12

   * - cell
     - count
     - patch it serves
     - area (um²)
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a status bit or a pipeline stage, the design's own scan flip-flop
     - 63.50
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - an enable or select term, and the reduction of a compare
     - 29.03
   * - ``sg13g2_inv_1``
     - 2
     - a polarity fix
     - 10.89
   * - ``sg13g2_a21oi_1``
     - 1
     - an enable with an override
     - 9.07
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a hold loop on a spare flip-flop
     - 18.14
   * - ``sg13g2_xor2_1``
     - 1
     - a compare bit
     - 14.52
   * - ``sg13g2_buf_2``
     - 1
     - a long net or a hold fix
     - 9.07
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold fix, the delay cell that the flow's repair uses most
     - 16.33
   * - ``sg13g2_antennanp``
     - 2
     - the patch's own antenna repair, left unconnected
     - 10.89
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - ties for the 21 inputs held low and the flip-flop's ``RESET_B``, at most 8 loads each (the Liberty fanout limit)
     - 29.03

A group is 210.5 um². Its cells are packed into rows of 30 um at the partition (two rows) and of 24 um at the top (three rows, which fit the 25 um channels). No group holds a clock gate. A spare gate would need an enable from a new register and a branch of the tree of its own, which no metal-only change can balance.

Every input of a spare gate goes to a tie cell of its own group, and every output stays open. The flip-flop's clock pin hangs on the CORE_CLK root net before the clock tree is built, so the tree builder gives it an ungated leaf and balances it with the design's registers. Its ``SCE`` takes the scan enable of the scan flip-flops on that net, its ``D`` and ``RESET_B`` go to the ties, and the chain is stitched through it by place like any other flip-flop, so the chains of release 1.4 are the new baseline. A patch connects only ``D`` and ``Q``, never a clock.

The groups are inserted after the first global placement and before the chain is stitched, in the same step (``flow/common/spares_and_chain.tcl``). The script finds the rows by query, takes macros, blocks, pads and placement blockages with their halos out of them, and places each group on free sites that stay outside channels. A channel is a free stretch narrower than 40 um across or along the rows. Groups are fixed in place (FIRM), because nothing pulls an unconnected cell and the placer would let it drift, and the logic is legalized around them. Gates, ties and diodes are dont_touch, so that no repair resizes or removes them. The flip-flop is left free of dont_touch, since the tree builder stops on a dont_touch sink. Every name starts with ``spare_`` followed by the group's number and the cell's role (``spare_07_nand1``), so that a patch finds them by pattern.

Figures in the table are the spare cell check's on the layouts of the release 1.4 flow (``make spare-cells`` on the partition of commit a6c628f and the top of commit c5ec37b, run before the release run). Every standard cell of a level must lie within a stated Manhattan distance, cell centre to group centre, of a group. The insertion covers every free row, sampled every 10 um on every second row, within a reach that leaves 10 um of the distance for the sampling.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * -
     - partition
     - top
   * - distance
     - 150 um
     - 250 um
   * - placement
     - a grid of 130 um, each point moved to the nearest free place within 32.5 um, then a group for each row point out of reach
     - a group for each row point out of reach, taken row by row, in a channel only where nothing else reaches
   * - groups
     - 57 (54 on the grid)
     - 42 (9 in the channels)
   * - area
     - 11,997 um²
     - 8,203 um², the channel groups without their flip-flops
   * - share of the standard-cell area without spares
     - 2.34% of 513,586 um²
     - 3.50% of 234,167 um²
   * - farthest standard cell
     - 141.8 um
     - 237.2 um

The partition's share lies within the plan's 2 to 3%. The top's rows are a 3.96 mm strip, a 1.44 mm column and three channels of 1.44 mm between the partitions, whose cells are sparse, so covering every row at 250 um needs more groups than 3% would give. The channels hold the antenna diodes and repeaters on the partitions' inputs, three groups in each. A group in a channel leaves out its flip-flop and the tie-high cell (``SPARE_CHANNEL_LEAVE_OUT``). The two layouts with flip-flops there delayed the mean CORE_CLK arrival of the top's registers from 3.64 ns (release 1.3) to 4.32 ns at the slow corner, because the tree balanced its registers against branches that reach 1.4 mm down the channels. The scan enable's bound into the partitions, whose hold delay cells grew with the later clock, then read +0.037 and −0.014 ns in the flow. Without them the mean arrival is 3.84 ns and the flow's worst functional path reads +0.518 ns.

The spares draw power only through the flip-flops' clock pins, since every other input is tied. In sign-off's power check on the same layouts (typical corner, the testbench's workload), the instances named ``spare_`` draw 0.380 mW at the partition (0.88% of its 43.24 mW) and 0.214 mW among the top's own cells (0.81% of 26.44 mW), 1.73 mW for the chip (``runs/spare_cells.rst``, section Power of the spares). The clock tree's share in driving the spare flip-flops is not separated out.

The hold buffer check leaves the spares out of its denominator and prints their area. A later metal-only change counts every spare buffer or delay cell that it uses for hold from the list that the patch writes. Utilization is reported with and without spares and judged without them.

Release 1.5
-----------

Release 1.5 makes its functional change in the metal layers alone, on release 1.4's final databases, with the spare cells placed in release 1.4. The patch tables (``flow/eco/electrode_patch.csv`` and ``flow/eco/bpm_chip_patch.csv``) list every pin that the patch moves, one row each, with the net it takes and the net it leaves. They are derived from the synthesis of the new RTL. The changed registers keep their names, so each table reproduces the new cone in front of a register of release 1.4 with spare gates and cuts the old connection. The equivalence proofs of both levels compare the patched netlist with the new RTL.

A net that the patch touches loses its wires and is routed again on Metal2 and Metal3. So every existing net in a table must lie on Metal1 to Metal3 in the base layout. The partition's CTRL write enable (``_00350_``), the PAIR_SHIFT register's output and the top's read value nets ``_08633_`` and ``_08648_`` reach Metal4 and are therefore never reconnected. The tables take equivalent signals that lie on Metal1 to Metal3 (``_01086_``, ``_00712_``, the next-value muxes). The table check (``scripts/eco_table.py``) rejects a table whose pins are not on the nets it names as their old ones in the base DEF, or that touches a net with wiring from Via3 up.

Partition
~~~~~~~~~

The CTRL logic lies at about (730 to 760, 690 to 705) um, east of the tap banks, which obstruct Metal1 to Metal4 at x below 703 um. Group 27 lies beside it at y = 710 um. With every other wire held, the outputs of its inverters, its mux and its delay cell have no access point left on Metal2, so only its NAND and NOR gates are used. The muxes and the inverter come from groups 28 (90 um east), 29 (140 um north) and 25 (110 um south), all east of the banks, so no patch net crosses a bank.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - rows
     - cell
     - function
   * - 1 to 3
     - ``spare_27_nand1``
     - ``eco_guard_pass`` = NAND(``u_adc_running.q``, ``_01086_``), where ``_01086_`` is the CTRL write of this cycle. It reads 0 for a CTRL write while the ADC domain runs.
   * - 4, 5
     - ``spare_28_inv0``
     - ``eco_pair_shift_hold`` = NOT(``_00712_``). ``_00712_`` is NAND(CTRL address, PAIR_SHIFT), so during a CTRL write this is PAIR_SHIFT itself.
   * - 6 to 10
     - ``spare_28_mux``
     - PAIR_SHIFT's ``D`` takes ``eco_guard_pass ? _15203_ : eco_pair_shift_hold``, where ``_15203_`` is release 1.4's next value. Row 10 cuts ``_15203_`` from the register.
   * - 11 to 13
     - ``spare_27_nand0``
     - ``eco_ctrl_write_n``, the CTRL write inverted, from a NAND with both inputs on ``_01086_``.
   * - 14 to 17
     - ``spare_27_nor0``
     - ``eco_phase1_load`` = NOR(``eco_ctrl_write_n``, ``u_adc_running.q``), a CTRL write while the domain is held. It replaces ``_01086_`` on the select of STROBE_PHASE bit 1's next-value mux ``_16141_`` (row 17).
   * - 18 to 22
     - ``spare_29_mux``
     - STROBE_PHASE bit 0's ``D`` takes ``eco_guard_pass ? _01088_ : strobe_phase[0]``. The next-value mux ``_16140_`` selects on ``_00350_``, which is not reconnected, so the guard follows it.
   * - 23 to 27
     - ``spare_25_mux``
     - the same for bit 2, behind ``_16142_`` (``_01090_``).

Top
~~~

REVISION reads 1 at address 0x00D. Only bit 0 of the read value changes, and at no other address. In the top's synthesis, bit 0 of the register read value is the NOR3 ``_17261_`` of ``_08632_``, ``net2846`` and ``_08646_``, where ``_08632_`` is 1 at the addresses 4 and 12 to 15. ``_02241_`` is NOT(a1) AND a0 of the address bits, so within the addresses that ``_08632_`` selects, ``_02241_`` marks 13.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - rows
     - cell
     - function
   * - 1, 2
     - ``spare_19_inv0``
     - ``eco_rev_sel_n`` = NOT(``_02241_``).
   * - 3 to 6
     - ``spare_19_mux``
     - ``eco_rdata0_n`` = ``_08632_ ? eco_rev_sel_n : _08646_``, the inverted bit 0 of the read value with REVISION at 0x00D.
   * - 7, 8
     - ``_17261_``
     - pins A and C move from ``_08632_`` and ``_08646_`` to ``eco_rdata0_n``, so the NOR3 gives NOT(``eco_rdata0_n``) with ``net2846`` as before.

Pad ring and core ring corrections
----------------------------------

Sign-off's drc check takes the kit's I/O cells as black boxes, reads no contact inside a pad, and on a die of this size leaves the kit's maximal deck out. The kit's main and maximal decks, run on the part of the top's GDS outside the core, find three faults in the layouts of releases 1.4 and 1.5 that sign-off passes:

- **Cnt.b** (Cont space, 0.18 um): the kit's IOVDD pad (``sg13g2_IOPadIOVdd``) draws contacts at its east edge that come too close to those of a pad abutting it there. Pairs of the kit's pads, abutted and run through its main deck, show it for an IOVDD pad followed by any input or supply pad, and not for one followed by an output pad or an I/O filler. Each ADC group's IOVDD pad abutted the group's first input pad.
- **Slt.c.TM1** (TopMetal1 wider than 30 um needs a slit): a pad strap takes in a grid strap that ends beside it (``pdn_feeds.tcl``), and the VSS strap of ``vss_north`` grew to 32.74 um.
- **TM2.bR** (5 um beside a TopMetal2 line wider than 5 um, over a parallel run of more than 50 um): the core ring's two TopMetal2 sides along the north and the south stood 3 um apart over 4,011.52 um.

Release 1.5's change is made on the metal layers of release 1.4's silicon, and the first fault lies in the base layers of the pad ring, so it cannot be corrected in the metal layers alone. The corrections are made on the top's database after release 1.5's patch, in ``flow/bpm_chip/ring_correction.tcl``, which ``make final LEVEL=bpm_chip`` runs as part of its flow variant:

- Each ADC group's IOVDD pad and its bond pad move 10 um west, and an I/O filler of 10 um fills the new gap, as beside the core supply pads. The signal pads and their bond pads stay where they are, so the board's order and every bus to the partitions are unchanged. The fillers of the gap west of each moved pad are placed again where the pad took their room, and join the ring's supply nets as the others do.
- The VSS net's inner ring sides along the north and the south move 2 um towards the core with their TopVia2 arrays and the VSS port's shapes on them, and the VSS pad straps that end at their core edge follow them. The ring's TopMetal2 sides then stand 5 um apart. Its TopMetal1 sides on the west and east keep their 3 um, since the kit sets no such rule on TopMetal1.
- A pad strap wider than 30 um is cut back to 30 um from the side that holds the grid strap, and a TopVia2 column that no longer fits on it is left out.

Nothing else changes: no signal net, no cell of the core, no partition, and no wire of the ring's other sides. The fill that the build copies from the base loses the shapes that come within the fill's distances of a moved bond pad (``flow/bpm_chip/fill.py``). The full flow's own pad ring, grid and strap scripts (``pad_ring.tcl``, ``pdn.tcl``, ``pdn_feeds.tcl``) carry the same rules for a build from the RTL: the IOVDD pads 10 um off, the ring's sides 5 um apart, and no strap wider than 30 um. No build has run them since; ``make final`` builds release 1.4's base from its own commit.
