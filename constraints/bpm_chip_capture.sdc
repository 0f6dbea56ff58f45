# scan capture clock
create_clock -name CORE_CLK -period 40.0 [get_ports core_clk]

# Scan capture: the test clock multiplexers hand every domain to CORE_CLK and every
# asynchronous reset comes from rst_n, as in shift. scan_en is not held: the tester lowers
# it for the capture edges and raises it for the shift, and with it low every clock gate
# follows its enable. rst_n is not held either, since the tester may pulse it to test the
# clears. Both are timed below in the tester's window.
set_case_analysis 1 [get_ports test_mode]

# margins
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drivers
set board_inputs [get_ports {core_clk turn_mark rst_n spi_sck spi_csn spi_mosi test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs

# board edge on the ADC pins
set adc_inputs [get_ports {adc*_dco adc*_d[*]}]
set_input_transition 1.2 $adc_inputs

# The board loads every output with 5 pF. That is more than the output pads' Liberty
# limit of 2.1 pF but inside their tables, so their outside pins are listed as macro pins.
set_load 5.0 [all_outputs]

# tester window
# The tester changes scan_in 6 to 8 ns, scan_en 6 to 12 ns and rst_n 6 to 8 ns after a rising
# CORE_CLK edge at the pin (specification, section Test). From 6 ns on, hold and removal
# keep a margin over the clock's insertion delay at the slow corner, about 4.3 ns at the
# latest register. scan_en's upper end leaves it settled before the falling edge half a
# period later, at which the falling-edge FIFO and SPI registers capture (about 23.7 ns at
# the slow corner). rst_n's is earlier, because a reset asserted in a capture cycle also
# reaches those registers' data through the registers that it clears, which the flat timing
# over both levels times.
set_input_delay -clock CORE_CLK -max 12.0 [get_ports scan_en]
set_input_delay -clock CORE_CLK -min 6.0 [get_ports scan_en]
set_input_delay -clock CORE_CLK -max 8.0 [get_ports rst_n]
set_input_delay -clock CORE_CLK -min 6.0 [get_ports rst_n]

# scan chains, as in shift
set_input_delay -clock CORE_CLK -max 8.0 [get_ports scan_in[*]]
set_input_delay -clock CORE_CLK -min 6.0 [get_ports scan_in[*]]
set_output_delay -clock CORE_CLK -max 8.0 [get_ports scan_out[*]]
set_output_delay -clock CORE_CLK -min 0.0 [get_ports scan_out[*]]

# The tester holds every functional input at its idle level during capture as during
# shift, so they are constants here. The idle levels are those of a deselected SPI and a
# quiet ADC bus.
set_case_analysis 1 [get_ports spi_csn]
set_case_analysis 0 [get_ports {turn_mark spi_sck spi_mosi adc*_dco adc*_d[*]}]

# The tester strobes the functional outputs as it does the scan outputs.
set functional_outputs [get_ports {res_clk res_frame res_d[*] spi_miso}]
set_output_delay -clock CORE_CLK -max 8.0 $functional_outputs
set_output_delay -clock CORE_CLK -min 0.0 $functional_outputs
