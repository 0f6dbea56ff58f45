set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/RM_IHPSG13_*P_256x32_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# setup at the slow corner, placement wires, ideal clocks
set report [open $::env(REPORT) w]
puts $report "wns [format %.3f [worst_slack -max]] ns"
puts $report "tns [format %.3f [total_negative_slack -max]] ns"

# standard-cell utilization of the core left by macros and halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {$core_area - $blocked_area}]
puts $report "utilization [format %.1f [expr {100.0 * $cell_area / $free_area}]] % ([format %.0f $cell_area] um2 of cells in [format %.0f $free_area] um2 left by macros and halos)"
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(REPORT)
