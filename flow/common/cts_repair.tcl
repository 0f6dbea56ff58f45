set ::sram_clock_pins {}
source $::env(PROJECT)/flow/common/sram_clock.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] $::sram_clock_pins
source $::env(PROJECT)/flow/common/test_modes.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
