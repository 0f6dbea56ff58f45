# core clock
create_clock -name CORE_CLK -period 6.666 [get_ports core_clk]

# adc data clocks
foreach k {0 1 2 3} {
  create_clock -name ADC_DCO$k -period 20.0 [get_ports adc${k}_dco]
}

# spi clock
create_clock -name SCK -period 40.0 [get_ports spi_sck]

# OUT_CLK is defined on the output of the test clock multiplexer behind the divider
# register, because a generated clock on the register's own output stops the tree builder.
# The divider's output may pass an inverter before it reaches the multiplexer.
set stage [get_cells -hierarchical *u_out_divider.clk_out*]
foreach step {1 2} {
  set stage_net [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
  set loads [get_pins -of_objects $stage_net -filter "direction == input"]
  set out_mux [get_cells -of_objects $loads -filter "ref_name =~ sg13g2_mux2*"]
  if {[llength $out_mux]} break
  set stage [get_cells -of_objects $loads -filter "ref_name =~ sg13g2_inv*"]
}
set out_clk_pin [get_pins -of_objects $out_mux -filter "direction == output"]

# Synthesis reads these constraints before the multiplexer is a cell, so the divider's
# own output stands in for it there.
if {![llength $out_clk_pin]} {
  set out_clk_pin [get_pins -of_objects [get_cells -hierarchical *u_out_divider.clk_out*] -filter "direction == output"]
}
create_generated_clock -name OUT_CLK -source [get_ports core_clk] -master_clock CORE_CLK \
  -divide_by 2 $out_clk_pin

# res_clk toggles on the core clock one cycle after OUT_CLK, so it rises in the middle of each beat.
create_generated_clock -name OUT_CLK_FWD -source [get_ports core_clk] -master_clock CORE_CLK \
  -edges {3 5 7} [get_ports res_clk]

# With ideal clocks the forwarded clock would leave its pin at the clock edge, while its
# data still pays a register and an output pad. Until the tree is built it takes the same
# delay as a source latency: 0.3 ns for the register and 3.7 ns for the pad into the
# board load at the slow corner.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 4.0 [get_clocks OUT_CLK_FWD]
}

# test logic off in normal operation
set_case_analysis 0 [get_ports test_mode]

# margins
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board drivers
set board_inputs [get_ports {core_clk turn_mark rst_n spi_sck spi_csn spi_mosi test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs

# The ADC pins take the board's 1.2 ns edge instead of a driving cell, because the
# input pad's fall delay grows with input slew and sets the falling-edge hold there.
set adc_inputs [get_ports {adc*_dco adc*_d[*]}]
set_input_transition 1.2 $adc_inputs

# The board loads every output with 5 pF. That is more than the output pads' Liberty
# limit of 2.1 pF but inside their tables, so their outside pins are listed as macro pins.
set_load 5.0 [all_outputs]

# adc buses, both dco edges at the pins
foreach k {0 1 2 3} {
  set data [get_ports adc${k}_d[*]]
  set_input_delay -clock ADC_DCO$k -max 4.5 $data
  set_input_delay -clock ADC_DCO$k -min 1.0 $data
  set_input_delay -clock ADC_DCO$k -clock_fall -max 4.5 -add_delay $data
  set_input_delay -clock ADC_DCO$k -clock_fall -min 1.0 -add_delay $data
}

# result bus against the forwarded clock at the pin
set result [get_ports {res_d[*] res_frame}]
set_output_delay -clock OUT_CLK_FWD -max 5.0 $result
set_output_delay -clock OUT_CLK_FWD -min -1.0 $result

# spi mode 0: the master drives on the falling edge, inputs settle 8 ns before the
# rising edge and miso settles within 8 ns of the falling edge
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock SCK -clock_fall -max [expr {20.0 - 8.0}] $spi_inputs
set_input_delay -clock SCK -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock SCK -max [expr {20.0 - 8.0}] [get_ports spi_miso]
set_output_delay -clock SCK -min 0.0 [get_ports spi_miso]

# scan ports, tied on the board in normal operation
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock CORE_CLK -max 0.0 $scan_inputs
set_input_delay -clock CORE_CLK -min 0.0 $scan_inputs

# The tester reads scan_out only while scan_en is high, which the shift mode times at
# 40 ns, so in normal operation the scan outputs are held to the shift period only.
set_output_delay -clock CORE_CLK -max 0.0 [get_ports scan_out[*]]
set_output_delay -clock CORE_CLK -min 0.0 [get_ports scan_out[*]]
set_max_delay 40.0 -to [get_ports scan_out[*]]

# The reset pin and the turn marker are asynchronous inputs.
set asynchronous_inputs [get_ports {rst_n turn_mark}]
set_input_delay -clock CORE_CLK 0.0 $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# The turn marker enters a two-flop synchronizer. One core period keeps the latency
# that the specification gives for an edge at the pin.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports turn_mark]

# The reset pin asserts every reset at once, while its release comes from the core's
# reset synchronizer and is timed as a core path. Assertion must settle well within
# the minimum reset length of 100 ns, so it is bounded by 20 ns.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]

# SPI held registers reach the core through the toggle synchronizer, and the core's read
# data waits several core cycles before the falling SCK edge that loads it. Both
# crossings are bounded by one core period, which is shorter than either wait.
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks SCK] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks SCK] -to [get_clocks CORE_CLK]
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks CORE_CLK] -to [get_clocks SCK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks SCK]

# The ADC domain reset, the core reset and scan_en reach registers of each partition's ADC
# domain. The resets are synchronized inside the partition and scan_en is static there.
foreach k {0 1 2 3} {
  set_max_delay -ignore_clock_latency 6.666 -from [get_clocks CORE_CLK] -to [get_clocks ADC_DCO$k]
  set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks ADC_DCO$k]
}
