read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# the level's patch table, of the header alone where no patch was made
set table_file [expr {[info exists ::env(PATCH_TABLE)] ? $::env(PATCH_TABLE) : "flow/eco/${design}_patch.csv"}]
source [file join [file dirname [info script]] patch_table.tcl]
set functions {}
foreach fields [read_patch_table $table_file $design] {
  lassign $fields number kind inst_name cell pin net was function
  if {$kind ne "spare"} continue
  if {![dict exists $functions $inst_name]} {
    dict set functions $inst_name {}
  }
  if {$function ne ""} {
    dict lappend functions $inst_name $function
  }
}

# every spare cell, with its placement origin and its use
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_(.+)$} $name -> group role]} {
    puts "FAIL $name: not named spare_NN_<role>"
    exit 1
  }
  set state free
  set function ""
  if {[dict exists $functions $name]} {
    set state used
    set function [join [dict get $functions $name] "; "]
    dict unset functions $name
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $role [[$inst getMaster] getName] [scan $group %d] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] [$inst getOrient] \
    $state $function]
}
if {[llength $rows] == 0} {
  puts "FAIL $design: no spare cell in the database"
  exit 1
}
foreach name [dict keys $functions] {
  puts "FAIL $name: in $table_file but not a spare cell of the database"
  exit 1
}

# a function with a comma or a quote is quoted
proc csv_field {text} {
  if {[string first , $text] < 0 && [string first \" $text] < 0} {
    return $text
  }
  return "\"[string map {\" \"\"} $text]\""
}

set out [open $::env(OUT_CSV) w]
puts $out "name,role,master,group,x_um,y_um,orientation,state,function"
set used 0
foreach row [lsort -index 0 $rows] {
  puts $out [join [lmap field $row {csv_field $field}] ,]
  if {[lindex $row 7] eq "used"} {
    incr used
  }
}
close $out
puts "[llength $rows] spare cells of $design written, $used used by [file tail $table_file]"
