read_db $::env(ODB_FILE)
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/layer_rc.tcl

# routed wires are extracted, placed cells get estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The extractor takes the bond pads' six stacked pin plates for wires once a Liberty file is
# read, which puts 1.58 pF on every pad net. The extraction therefore runs before any Liberty,
# and the bond pad's own capacitance is added to the SPEF afterwards from the kit's figures.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  puts "parasitics: extracted"
} else {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "parasitics: estimated"
}
