# rows of a patch table, each a list of its eight fields
# A level without a patch has a table of the header alone. A missing file, another header or a
# line that does not split into the eight fields stops the script with a FAIL line for "what".
proc read_patch_table {path what} {
  set columns {row kind instance cell pin net was function}
  if {![file isfile $path]} {
    puts "FAIL $what: no patch table $path"
    exit 1
  }
  set rows {}
  set table [open $path]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line ,]
    if {![info exists header]} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $columns] || ![string is integer -strict [lindex $fields 0]]} {
      puts "FAIL $what: unparsed line in $path: $line"
      exit 1
    }
    lappend rows $fields
  }
  close $table
  if {![info exists header] || $header ne $columns} {
    puts "FAIL $what: $path has no header [join $columns ,]"
    exit 1
  }
  return $rows
}
