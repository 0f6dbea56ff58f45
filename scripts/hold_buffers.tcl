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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# patch table
source [file join [file dirname [info script]] patch_table.tcl]
if {![info exists ::env(PATCH_TABLE)]} {
  puts "FAIL hold buffers $design: no patch table (PATCH_TABLE)"
  exit 1
}
set table_rows [read_patch_table $::env(PATCH_TABLE) "hold buffers $design"]
set listed {}
set functions {}
foreach fields $table_rows {
  lassign $fields number kind inst_name cell pin net was function
  dict lappend listed $inst_name $number
  if {$function ne ""} {
    dict set functions $inst_name $function
  }
}

# A spare pin is in use when its net reaches a pin outside the spare's own group.
proc in_use {inst} {
  regexp {^(spare_[0-9]+_)} [$inst getName] -> prefix
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {![string match ${prefix}* [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Hold repair names its buffers hold*. Fillers, decaps, taps, pads and blocks do not count
# as standard cells, and the spare groups (spare_*) are left out too while they carry no logic.
# A spare buffer or delay cell that a patch has wired in counts as a hold buffer.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
set spare_holds {}
set faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set delay [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
    if {!$delay || (![dict exists $listed $name] && ![in_use $inst])} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
      continue
    }
    if {![dict exists $listed $name]} {
      puts "FAIL $name ([$master getName]): wired in but not in the patch table"
      incr faults
    }
    lappend spare_holds $inst
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* $name] || $inst in $spare_holds} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold buffers $design: no standard cell in the design"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit && $faults == 0 ? "PASS" : "FAIL"}]
puts [format "%s hold buffers %s: %d cells, %.1f um2 of %.1f um2 of standard cells without spares, %.2f%% (limit %.1f%%)" \
  $verdict $design $hold_count $hold_area $cell_area $share $limit]
puts [format "  spare cells left out: %d cells, %.1f um2 (with them the share would read %.2f%%)" \
  $spare_count $spare_area [expr {100.0 * $hold_area / ($cell_area + $spare_area)}]]
if {[llength $spare_holds] == 0} {
  puts "  spare buffers and delay cells in use ([file tail $::env(PATCH_TABLE)]): none"
}
foreach inst $spare_holds {
  set name [$inst getName]
  set rows [expr {[dict exists $listed $name] ? "rows [join [dict get $listed $name] {, }]" : "no row"}]
  set function [expr {[dict exists $functions $name] ? ": [dict get $functions $name]" : ""}]
  puts "  spare hold buffer $name ([[$inst getMaster] getName]), [file tail $::env(PATCH_TABLE)] $rows$function"
}
if {$verdict eq "FAIL"} {
  exit 1
}
