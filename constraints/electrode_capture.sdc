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

# tester window at the partition pins
# The tester changes scan_en 6 to 12 ns and rst_n 6 to 8 ns after a rising CORE_CLK edge at
# the chip's pin (specification, section Test), and the top passes rst_n on to adc_rst_n.
# The partition's registers are clocked about 3.9 ns (slow) and 1.9 ns (fast) after the
# chip's pin on their mean, and the top's pad and its wire to the farthest partition take up
# to about 3.3 ns at the slow corner and 1.5 ns at the fast one. scan_en then arrives no
# earlier than about 2.5 ns and no later than about 11.6 ns after the mean arrival, the
# resets no later than about 7.6 ns. scan_en's 12.5 ns still leave 7.5 ns to the falling
# edge at which the FIFO's write side captures, and the flat timing over both levels checks
# the chip's window itself.
set tester_resets [get_ports {rst_n adc_rst_n}]
set_input_delay {*}$core_outside -max 12.5 [get_ports scan_en]
set_input_delay {*}$core_outside -min 1.0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 10.0 $tester_resets
set_input_delay {*}$core_outside -min 1.0 $tester_resets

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
