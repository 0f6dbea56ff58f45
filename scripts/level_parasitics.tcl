foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# routed wires are extracted, placed cells get estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "parasitics: extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "parasitics: estimated"
}
