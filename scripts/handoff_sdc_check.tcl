# the written constraints alone, in a fresh session
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)

set text [read [set file [open $::env(SDC_FILE)]]]
close $file
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s} $line]} {
    puts "FAIL $::env(SDC_FILE) sources another file: $line"
    exit 1
  }
}

read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(READBACK_SDC)
