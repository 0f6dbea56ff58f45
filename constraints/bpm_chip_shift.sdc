# scan shift clock
create_clock -name CORE_CLK -period 40.0 [get_ports core_clk]

# Scan shift: the test clock multiplexers hand every domain to CORE_CLK, every clock
# gate is open and every asynchronous reset comes from rst_n, which the tester holds high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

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

# scan chains
# The tester changes scan_in 6 to 8 ns after the rising edge at the pin, after the clock has
# reached every register at the slow corner, so that the chains' first flip-flops need no
# delay cells for hold.
set_input_delay -clock CORE_CLK -max 8.0 [get_ports scan_in[*]]
set_input_delay -clock CORE_CLK -min 6.0 [get_ports scan_in[*]]
set_output_delay -clock CORE_CLK -max 8.0 [get_ports scan_out[*]]
set_output_delay -clock CORE_CLK -min 0.0 [get_ports scan_out[*]]

# The tester holds every functional input at its idle level during shift, so they are
# constants here. The idle levels are those of a deselected SPI and a quiet ADC bus.
set_case_analysis 1 [get_ports spi_csn]
set_case_analysis 0 [get_ports {turn_mark spi_sck spi_mosi adc*_dco adc*_d[*]}]

# The tester ignores the functional outputs during shift, but they still leave scan
# flip-flops, so they are timed against CORE_CLK.
set functional_outputs [get_ports {res_clk res_frame res_d[*] spi_miso}]
set_output_delay -clock CORE_CLK -max 8.0 $functional_outputs
set_output_delay -clock CORE_CLK -min 0.0 $functional_outputs
