Pin order
=========

The die is 5,280 x 2,510 um with a core of 3,960 x 1,750 um. Every pad
cell of the kit's I/O library is 80 x 180 um, with a bond pad outside it. The pad rows
stand 140 um in from the die edge, so the pads reach 320 um into the die, and the core
lies 60 um inside the pad ring. That strip holds the core supply ring and, on the south, the
ADC buses between the pads and the partitions.

The south row keeps the board's order of the previous part: the four ADC groups, electrode 0
at the west, then the result group. Each ADC group holds its seven signal pads at the 80 um
pitch, centred under its partition, with an IOVSS pad abutting the last and an IOVDD pad 10 um
west of the first, and the partitions repeat every 929.76 um. The result group follows ADC group 3, so the south
row runs 610 um past the east edge of the core, and the die is widened to the east for it.
SPI and ``rst_n`` are on the west edge next to the SPI block. ``core_clk`` is on the north edge
above the middle of the core, so the clock trunk runs along the north strip to the
partitions' clock pins. The test pins are on the east edge.

The tables give the centre of each pad cell along its edge, in micrometres from the die's
lower left corner, and the bond pad is centred on it along the edge. The same table, with
both coordinates of each centre, stands in ``views/bpm_chip_pins.csv``. The I/O group of a
pad is the IOVDD and IOVSS pair on its edge nearest to it, and the core supply pads are
listed as core.

Supply pads
-----------

The chip has 10 VDD and 10 VSS pads. Along the north and south rows each supply pad has its
own straps to the core ring, and the west row is joined to the ring by the grid, so three pairs
stand on each of these edges, spread along it. The east row's inner edge stands 620 um
east of the core, where the die is widened for the south row, and it has one pair. On the south
edge the pairs stand in the gaps of 199 to 200 um between the ADC groups, so no ADC or
result pad moves. The implementation plan derives the count from the static IR drop in its
section on the supply pads.

The output pads switch 16 mA each. Every edge with pads has at least one IOVDD and IOVSS pair,
and the result group, with ten outputs, has its own pair beside the pairs of the ADC groups.
The I/O supply ring is continuous through the corners and fillers. The kit's IOVDD pad breaks its
Cont spacing where another pad abuts its east side, and some of its supply pads break its rules
where they abut another supply pad, so the core supply pads and the IOVDD pads stand 10 um off
their neighbours. The one exception is the result group's IOVDD pad, whose east side abuts an
output pad, which breaks no rule. I/O fillers close every gap of the rows.

South edge
----------

54 pads, west to east, position in x.

.. list-table::
   :header-rows: 1

   * - order
     - pad
     - cell
     - signal
     - I/O group
     - position (um)
   * - 1
     - ``pad_iovdd_adc0``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - adc0
     - 500.0
   * - 2
     - ``pad_adc0_d5``
     - ``sg13g2_IOPadIn``
     - ``adc0_d[5]``
     - adc0
     - 590.0
   * - 3
     - ``pad_adc0_d4``
     - ``sg13g2_IOPadIn``
     - ``adc0_d[4]``
     - adc0
     - 670.0
   * - 4
     - ``pad_adc0_d3``
     - ``sg13g2_IOPadIn``
     - ``adc0_d[3]``
     - adc0
     - 750.0
   * - 5
     - ``pad_adc0_dco``
     - ``sg13g2_IOPadIn``
     - ``adc0_dco``
     - adc0
     - 830.0
   * - 6
     - ``pad_adc0_d2``
     - ``sg13g2_IOPadIn``
     - ``adc0_d[2]``
     - adc0
     - 910.0
   * - 7
     - ``pad_adc0_d1``
     - ``sg13g2_IOPadIn``
     - ``adc0_d[1]``
     - adc0
     - 990.0
   * - 8
     - ``pad_adc0_d0``
     - ``sg13g2_IOPadIn``
     - ``adc0_d[0]``
     - adc0
     - 1070.0
   * - 9
     - ``pad_iovss_adc0``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - adc0
     - 1150.0
   * - 10
     - ``pad_vdd_south01``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 1240.0
   * - 11
     - ``pad_vss_south01``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 1330.0
   * - 12
     - ``pad_iovdd_adc1``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - adc1
     - 1430.0
   * - 13
     - ``pad_adc1_d5``
     - ``sg13g2_IOPadIn``
     - ``adc1_d[5]``
     - adc1
     - 1520.0
   * - 14
     - ``pad_adc1_d4``
     - ``sg13g2_IOPadIn``
     - ``adc1_d[4]``
     - adc1
     - 1600.0
   * - 15
     - ``pad_adc1_d3``
     - ``sg13g2_IOPadIn``
     - ``adc1_d[3]``
     - adc1
     - 1680.0
   * - 16
     - ``pad_adc1_dco``
     - ``sg13g2_IOPadIn``
     - ``adc1_dco``
     - adc1
     - 1760.0
   * - 17
     - ``pad_adc1_d2``
     - ``sg13g2_IOPadIn``
     - ``adc1_d[2]``
     - adc1
     - 1840.0
   * - 18
     - ``pad_adc1_d1``
     - ``sg13g2_IOPadIn``
     - ``adc1_d[1]``
     - adc1
     - 1920.0
   * - 19
     - ``pad_adc1_d0``
     - ``sg13g2_IOPadIn``
     - ``adc1_d[0]``
     - adc1
     - 2000.0
   * - 20
     - ``pad_iovss_adc1``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - adc1
     - 2080.0
   * - 21
     - ``pad_vdd_south``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 2170.0
   * - 22
     - ``pad_vss_south``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 2260.0
   * - 23
     - ``pad_iovdd_adc2``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - adc2
     - 2360.0
   * - 24
     - ``pad_adc2_d5``
     - ``sg13g2_IOPadIn``
     - ``adc2_d[5]``
     - adc2
     - 2450.0
   * - 25
     - ``pad_adc2_d4``
     - ``sg13g2_IOPadIn``
     - ``adc2_d[4]``
     - adc2
     - 2530.0
   * - 26
     - ``pad_adc2_d3``
     - ``sg13g2_IOPadIn``
     - ``adc2_d[3]``
     - adc2
     - 2610.0
   * - 27
     - ``pad_adc2_dco``
     - ``sg13g2_IOPadIn``
     - ``adc2_dco``
     - adc2
     - 2690.0
   * - 28
     - ``pad_adc2_d2``
     - ``sg13g2_IOPadIn``
     - ``adc2_d[2]``
     - adc2
     - 2770.0
   * - 29
     - ``pad_adc2_d1``
     - ``sg13g2_IOPadIn``
     - ``adc2_d[1]``
     - adc2
     - 2850.0
   * - 30
     - ``pad_adc2_d0``
     - ``sg13g2_IOPadIn``
     - ``adc2_d[0]``
     - adc2
     - 2930.0
   * - 31
     - ``pad_iovss_adc2``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - adc2
     - 3010.0
   * - 32
     - ``pad_vdd_south23``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 3100.0
   * - 33
     - ``pad_vss_south23``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 3190.0
   * - 34
     - ``pad_iovdd_adc3``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - adc3
     - 3289.0
   * - 35
     - ``pad_adc3_d5``
     - ``sg13g2_IOPadIn``
     - ``adc3_d[5]``
     - adc3
     - 3379.0
   * - 36
     - ``pad_adc3_d4``
     - ``sg13g2_IOPadIn``
     - ``adc3_d[4]``
     - adc3
     - 3459.0
   * - 37
     - ``pad_adc3_d3``
     - ``sg13g2_IOPadIn``
     - ``adc3_d[3]``
     - adc3
     - 3539.0
   * - 38
     - ``pad_adc3_dco``
     - ``sg13g2_IOPadIn``
     - ``adc3_dco``
     - adc3
     - 3619.0
   * - 39
     - ``pad_adc3_d2``
     - ``sg13g2_IOPadIn``
     - ``adc3_d[2]``
     - adc3
     - 3699.0
   * - 40
     - ``pad_adc3_d1``
     - ``sg13g2_IOPadIn``
     - ``adc3_d[1]``
     - adc3
     - 3779.0
   * - 41
     - ``pad_adc3_d0``
     - ``sg13g2_IOPadIn``
     - ``adc3_d[0]``
     - adc3
     - 3859.0
   * - 42
     - ``pad_iovss_adc3``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - adc3
     - 3939.0
   * - 43
     - ``pad_iovdd_result``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - result
     - 4030.0
   * - 44
     - ``pad_res_d7``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[7]``
     - result
     - 4110.0
   * - 45
     - ``pad_res_d6``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[6]``
     - result
     - 4190.0
   * - 46
     - ``pad_res_d5``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[5]``
     - result
     - 4270.0
   * - 47
     - ``pad_res_d4``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[4]``
     - result
     - 4350.0
   * - 48
     - ``pad_res_clk``
     - ``sg13g2_IOPadOut16mA``
     - ``res_clk``
     - result
     - 4430.0
   * - 49
     - ``pad_res_frame``
     - ``sg13g2_IOPadOut16mA``
     - ``res_frame``
     - result
     - 4510.0
   * - 50
     - ``pad_res_d3``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[3]``
     - result
     - 4590.0
   * - 51
     - ``pad_res_d2``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[2]``
     - result
     - 4670.0
   * - 52
     - ``pad_res_d1``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[1]``
     - result
     - 4750.0
   * - 53
     - ``pad_res_d0``
     - ``sg13g2_IOPadOut16mA``
     - ``res_d[0]``
     - result
     - 4830.0
   * - 54
     - ``pad_iovss_result``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - result
     - 4910.0

East edge
---------

16 pads, south to north, position in y.

.. list-table::
   :header-rows: 1

   * - order
     - pad
     - cell
     - signal
     - I/O group
     - position (um)
   * - 1
     - ``pad_vdd_east``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 600.0
   * - 2
     - ``pad_vss_east``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 690.0
   * - 3
     - ``pad_iovdd_east``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - east
     - 1040.0
   * - 4
     - ``pad_scan_out0``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[0]``
     - east
     - 1130.0
   * - 5
     - ``pad_scan_out1``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[1]``
     - east
     - 1210.0
   * - 6
     - ``pad_scan_out2``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[2]``
     - east
     - 1290.0
   * - 7
     - ``pad_scan_out3``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[3]``
     - east
     - 1370.0
   * - 8
     - ``pad_scan_out4``
     - ``sg13g2_IOPadOut16mA``
     - ``scan_out[4]``
     - east
     - 1450.0
   * - 9
     - ``pad_scan_in0``
     - ``sg13g2_IOPadIn``
     - ``scan_in[0]``
     - east
     - 1530.0
   * - 10
     - ``pad_scan_in1``
     - ``sg13g2_IOPadIn``
     - ``scan_in[1]``
     - east
     - 1610.0
   * - 11
     - ``pad_scan_in2``
     - ``sg13g2_IOPadIn``
     - ``scan_in[2]``
     - east
     - 1690.0
   * - 12
     - ``pad_scan_in3``
     - ``sg13g2_IOPadIn``
     - ``scan_in[3]``
     - east
     - 1770.0
   * - 13
     - ``pad_scan_in4``
     - ``sg13g2_IOPadIn``
     - ``scan_in[4]``
     - east
     - 1850.0
   * - 14
     - ``pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``
     - east
     - 1930.0
   * - 15
     - ``pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``
     - east
     - 2010.0
   * - 16
     - ``pad_iovss_east``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - east
     - 2100.0

North edge
----------

10 pads, west to east, position in x.

.. list-table::
   :header-rows: 1

   * - order
     - pad
     - cell
     - signal
     - I/O group
     - position (um)
   * - 1
     - ``pad_vdd_north0``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 940.0
   * - 2
     - ``pad_vss_north0``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 1030.0
   * - 3
     - ``pad_turn_mark``
     - ``sg13g2_IOPadIn``
     - ``turn_mark``
     - north
     - 1840.0
   * - 4
     - ``pad_iovss_north``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - north
     - 2270.0
   * - 5
     - ``pad_core_clk``
     - ``sg13g2_IOPadIn``
     - ``core_clk``
     - north
     - 2360.0
   * - 6
     - ``pad_iovdd_north``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - north
     - 2450.0
   * - 7
     - ``pad_vdd_north``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 3440.0
   * - 8
     - ``pad_vss_north``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 3530.0
   * - 9
     - ``pad_vdd_north2``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 4190.0
   * - 10
     - ``pad_vss_north2``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 4280.0

West edge
---------

13 pads, south to north, position in y.

.. list-table::
   :header-rows: 1

   * - order
     - pad
     - cell
     - signal
     - I/O group
     - position (um)
   * - 1
     - ``pad_vdd_west``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 600.0
   * - 2
     - ``pad_vss_west``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 690.0
   * - 3
     - ``pad_vdd_west1``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 1040.0
   * - 4
     - ``pad_vss_west1``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 1130.0
   * - 5
     - ``pad_iovss_west``
     - ``sg13g2_IOPadIOVss``
     - IOVSS
     - west
     - 1430.0
   * - 6
     - ``pad_iovdd_west``
     - ``sg13g2_IOPadIOVdd``
     - IOVDD
     - west
     - 1520.0
   * - 7
     - ``pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``
     - west
     - 1610.0
   * - 8
     - ``pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - west
     - 1690.0
   * - 9
     - ``pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``
     - west
     - 1770.0
   * - 10
     - ``pad_spi_csn``
     - ``sg13g2_IOPadIn``
     - ``spi_csn``
     - west
     - 1850.0
   * - 11
     - ``pad_spi_sck``
     - ``sg13g2_IOPadIn``
     - ``spi_sck``
     - west
     - 1930.0
   * - 12
     - ``pad_vdd_west2``
     - ``sg13g2_IOPadVdd``
     - VDD
     - core
     - 2020.0
   * - 13
     - ``pad_vss_west2``
     - ``sg13g2_IOPadVss``
     - VSS
     - core
     - 2110.0

This document and the table are written by ``flow/bpm_chip/pin_order.py`` from the final layout
(``make pin-order LEVEL=bpm_chip``), and ``make pin-order-check`` compares both with the layout.
