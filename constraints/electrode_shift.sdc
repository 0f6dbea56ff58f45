set core_period 40.0

# clocks
# In shift every flip-flop, the ADC domain included, is clocked by core_clk through the test clock multiplexer.
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: test clock selected, resets straight from rst_n, scan data selected
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set adc_reset_asynchronous 1
source constraints/electrode_ports.sdc

# adc bus
# adc_dco is deselected by test_mode, so the data pins count against CORE_CLK. Registers of
# both edges capture them, so their share is of half the period.
set adc_data [get_ports {adc_d[*]}]
set_input_delay {*}$core_outside -max [expr {$input_share * $core_period / 2.0}] $adc_data
set_input_delay {*}$core_outside -min $input_min $adc_data
