# the top's database, or a DEF with its LEFs
if {[info exists ::env(DEF_FILE)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
}
set limit 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BLOCK_NAME)} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] < 2} {
  puts "FAIL channels: [llength $partitions] copies of $::env(BLOCK_NAME) in [$block getName]"
  exit 1
}

# neighbours in the row, west to east
set failed 0
set previous ""
foreach entry [lsort -integer -index 0 $partitions] {
  set inst [lindex $entry 1]
  if {$previous ne ""} {
    set west [$previous getBBox]
    set east [$inst getBBox]
    set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
    set overlap [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]
    set ok [expr {$width >= 0.0 && $width <= $limit && $overlap > 0}]
    if {!$ok} {
      set failed 1
    }
    puts [format "%s channel %s to %s: %.2f um (limit %.1f um)" [expr {$ok ? "PASS" : "FAIL"}] \
      [$previous getName] [$inst getName] $width $limit]
  }
  set previous $inst
}
if {$failed} {
  exit 1
}
