set core_period 40.0

# clocks
# In capture, as in shift, every flip-flop, the ADC domain included, is clocked by core_clk
# through the test clock multiplexer, at the tester's 25 MHz.
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# capture mode: test clock selected, resets straight from rst_n
# scan_en is not held: the tester lowers it for the capture edges and raises it again for the
# shift, in its window after a rising CORE_CLK edge, so it is timed as an input below. Only
# the test clock multiplexers and the reset bypass are selected by case analysis.
set_case_analysis 1 [get_ports test_mode]

# The tester also drives rst_n, and through the top adc_rst_n, in its window, so both are
# timed inputs here (recovery and removal at every clear).
set adc_reset_asynchronous 0
source constraints/electrode_ports.sdc

# scan enable and resets
# The tester changes scan_en and rst_n 4 to 12 ns after a rising CORE_CLK edge at the chip's
# pin (specification, section Test). Counted from the partition's mean clock arrival, that is
# at least 4 ns less the chip's fast-corner insertion delay of about 2.0 ns, and at most 12 ns
# less its slow-corner insertion of about 4.3 ns plus the top's pad and wire, which the chip's
# flat timing holds under 2.3 ns. The window therefore lies inside the budget that
# electrode_ports.sdc sets for rst_n and scan_en in every mode, 0.1 ns to 25% of the period
# (10 ns). That covers scan_en's fall before the falling-edge registers' capture edge, half a
# period after the rising edge, and its rise before the shift edge that follows.

# adc bus
# adc_dco is deselected by test_mode, so the data pins count against CORE_CLK. Registers of
# both edges capture them, so their share is of half the period.
set adc_data [get_ports {adc_d[*]}]
set_input_delay {*}$core_outside -max [expr {$input_share * $core_period / 2.0}] $adc_data
set_input_delay {*}$core_outside -min $input_min $adc_data
# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The timing views are written without driving cells, because the top adds its own drive to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
