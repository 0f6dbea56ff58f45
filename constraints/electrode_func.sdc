set core_period 6.666
set dco_period 20.0

# clocks
create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
create_clock -name ADC_DCO -period $dco_period [get_ports adc_dco]
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: the ADC domain runs on adc_dco and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

set adc_reset_asynchronous 1
source constraints/electrode_ports.sdc

# adc bus, both dco edges
# Budgets at the partition pins from 4.5 ns max and 1.0 ns min at the chip pins, counted from
# the rising edge of adc_dco at the partition pin. Data and adc_dco pass the same input pad,
# whose rise delay (0.13 to 0.22 ns) is far below its fall delay (1.18 to 1.29 ns) at the slow
# corner with the board's 1.2 ns edges and the top's wire load. The top routes the bus matched
# to within 0.2 ns. Latest data is a falling bit against a rising clock, 4.5 + 1.29 - 0.13 + 0.2.
# Earliest data is a rising bit, 1.0 + 0.13 - 0.22 - 0.2 after the rising clock. The falling
# clock edge reaches the pin up to 1.16 ns late, which the timer does not see, so its minimum
# is 1.16 ns lower.
set adc_data [get_ports {adc_d[*]}]
set_input_delay -clock ADC_DCO -max 5.9 $adc_data
set_input_delay -clock ADC_DCO -min 0.7 $adc_data
set_input_delay -clock ADC_DCO -clock_fall -max 5.9 -add_delay $adc_data
set_input_delay -clock ADC_DCO -clock_fall -min -0.4 -add_delay $adc_data

# fifo and register bits between CORE_CLK and ADC_DCO
# The clocks are asynchronous. The bits of a Gray pointer and the synchronized control bits
# must arrive within one CORE_CLK period of each other, so the crossing is bounded to 6.0 ns
# and hold is not checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ADC_DCO] -to [get_clocks CORE_CLK]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks ADC_DCO]
set_false_path -hold -from [get_clocks ADC_DCO] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks ADC_DCO]
