# a level's database, or a DEF with its LEFs
if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
}
set target 65.0
set tolerance 5.0

# standard cells against the core left by macros and their halos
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
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set ok [expr {abs($utilization - $target) <= $tolerance}]
# judged without the spare groups, which the target leaves out
puts [format "%s utilization %s: %.1f%% without spares (%.0f um2 of cells in %.0f um2 left by macros and halos, target %.0f%% within %.0f points)" \
  [expr {$ok ? "PASS" : "FAIL"}] [$block getName] $utilization $cell_area $free_area $target $tolerance]
puts [format "  utilization with spares: %.1f%% (%.0f um2 of spare cells more), not judged" \
  [expr {100.0 * ($cell_area + $spare_area) / $free_area}] $spare_area]
if {!$ok} {
  exit 1
}
