# shift and capture beside the functional mode
# Hold repair must see all three modes. Naming the first mode replaces the session's default
# mode and drops its constraints, so those are written out first and read back as mode func.
set functional_sdc $::env(RESULTS_DIR)/functional_mode.sdc
write_sdc $functional_sdc
set_mode func
read_sdc $functional_sdc

# one scene per test mode and corner
set ::clock_tree_built 1
foreach mode $::env(TEST_MODES) {
  read_sdc -mode $mode $::env(PROJECT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
  if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
    set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $::sram_clock_pins
  }
}

# later commands and the stage's written constraints stay functional
# New scenes carry no parasitics until they are estimated again, and without wires a repair
# there pads hundreds of paths that meet hold.
set_mode func
estimate_parasitics -placement

# worst hold ends of each scene ahead of repair
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts "hold ends, scene $scene:"
  report_checks -path_delay min -scene $scene -format end -group_path_count 3
}
