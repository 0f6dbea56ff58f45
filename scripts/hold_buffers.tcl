# a level's database, or a DEF with its LEFs
if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
}
set limit 2.0

# Hold repair names its buffers hold*. Fillers, decaps, taps, pads and blocks do not count
# as standard cells, and the spare groups (spare_*) are left out too, since they carry no logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold buffers [$block getName]: no standard cell in the design"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s hold buffers %s: %d cells, %.1f um2 of %.1f um2 of standard cells without spares, %.2f%% (limit %.1f%%)" \
  $verdict [$block getName] $hold_count $hold_area $cell_area $share $limit]
puts [format "  spare cells left out: %d cells, %.1f um2 (with them the share would read %.2f%%)" \
  $spare_count $spare_area [expr {100.0 * $hold_area / ($cell_area + $spare_area)}]]
if {$verdict eq "FAIL"} {
  exit 1
}
