read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every spare cell, with its placement origin
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]+)_(.+)$} $name -> group role]} {
    puts "FAIL $name: not named spare_NN_<role>"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $role [[$inst getMaster] getName] [scan $group %d] \
    [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] [$inst getOrient]]
}
if {[llength $rows] == 0} {
  puts "FAIL [$block getName]: no spare cell in the database"
  exit 1
}

set out [open $::env(OUT_CSV) w]
puts $out "name,role,master,group,x_um,y_um,orientation"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
puts "[llength $rows] spare cells of [$block getName] written"
