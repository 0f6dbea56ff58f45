# port budgets and the forwarded clock follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Estimates with the stock wire values read long nets across the strip 2 to 3 ns better than
# extraction did, so from here on they follow the extraction rules.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement

# gated groups onto the ungated registers' mean, ahead of the early branches that count from it
source $::env(PROJECT)/flow/bpm_chip/gate_taps.tcl

# SRAM clock pins and the OUT_CLK divider on early branches
set ::sram_clock_pins {}
source $::env(PROJECT)/flow/common/sram_clock.tcl
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $::sram_clock_pins

# The divider's output is OUT_CLK's source, on which repair adds no cell, so the scan
# flip-flop after the divider reads it through a buffer of its own. Hold repair can then
# delay that shift path, which starts at the divider's early clock.
foreach pattern $::env(EARLY_CLOCK_FLOPS) {
  foreach cell [get_cells $pattern] {
    set output [get_nets -of_objects [get_pins -of_objects $cell -filter "name == Q"]]
    set shift_loads [get_pins -of_objects $output -filter "name == SCD"]
    if {[llength $shift_loads]} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $shift_loads \
        -buffer_name early_shift_buffer -net_name early_shift
    }
  }
}

# late clock arrival at a register pin, at one corner
proc ::late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
  set latest ""
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late] && $late ne "---"} {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  return $latest
}

# forwarded clock
# The result data leave registers behind the divider and the test clock multiplexer, while
# res_clk toggles in a core clock register. The divider's early branch brings the data
# registers near the core registers, and delay cells go ahead of the res_clk register's clock
# pin while it is still clocked earlier than the data registers at the slow corner. The output
# hold check has over 5 ns to give.
set forwarded [lindex [get_cells $::env(FORWARDED_CLOCK_FLOP)] 0]
set forwarded_pin [get_pins -of_objects $forwarded -filter "name == CLK"]
set data_pins {}
foreach pattern $::env(FORWARDED_DATA_FLOPS) {
  foreach cell [get_cells $pattern] {
    lappend data_pins [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
set data_arrival [tcl::mathfunc::max {*}[lmap pin $data_pins { ::late_arrival $pin slow }]]
set count 0
while {[set gap [expr {$data_arrival - [::late_arrival $forwarded_pin slow]}]] > 0.0 && $count < 8} {
  set cell [expr {$gap > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  set delay [insert_buffer -buffer_cell $cell -load_pins $forwarded_pin \
    -buffer_name forwarded_clock_delay -net_name forwarded_clock_delay]
  set_dont_touch $delay
  estimate_parasitics -placement
  incr count
}
puts "forwarded clock: $count delay cells, register at [::late_arrival $forwarded_pin slow] ns, data registers at $data_arrival ns (slow, late)"

# With both corners in one session the forwarded clock takes the fast corner's latency against
# slow data, which shows a false miss of 4 ns. The result outputs are therefore left out of
# repair here and judged one corner at a time.
set_false_path -to [get_ports {res_d[*] res_frame}]
source $::env(PROJECT)/flow/common/test_modes.tcl

# hold into the partitions
# Sign-off times the fast corner with minimum RC, the flow with one extraction. On the register
# bus's paths into the nearest partition, whose launch clock runs through a clock gate's long
# tap wire, sign-off read hold 0.051 ns worse than the flow's final report (+0.043 against
# +0.094 ns, layouts of commit a6c628f). The nets into the partitions carry a diode and are
# dont_touch from global routing on (global_route.tcl), so their hold is repaired here, with
# PARTITION_HOLD_MARGIN more in hand at the partitions' clock pins, in every mode.
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION_MASTER)"] -filter "name == $::env(PARTITION_CLOCK_PIN)"]
if {[llength $partition_clock_pins] == 0} {
  error "no partition clock pins $::env(PARTITION_MASTER)/$::env(PARTITION_CLOCK_PIN)"
}
foreach mode [concat func $::env(TEST_MODES)] {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $::env(PARTITION_HOLD_MARGIN)}] $partition_clock_pins
}
set_mode func
puts "partition hold margin $::env(PARTITION_HOLD_MARGIN) ns at [llength $partition_clock_pins] clock pins"

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
