set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner in this session
# With several corners loaded the fast view takes the slow clock-to-output, which hides hold at the top.
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach lib [glob $sram/RM_IHPSG13_*P_256x32_c2_bm_bist_$sram_suffix.lib] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# the routed database gives the clock tree and extracted wires
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source [file dirname [file normalize [info script]]]/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS)/$::env(DESIGN_NAME)_$corner.lib

# abstract with real shapes near the edges
# A fully blocked abstract also covers the Metal2 pins from above, and the top's router then finds no access to them.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 3 $::env(VIEWS)/$::env(DESIGN_NAME).lef
}
