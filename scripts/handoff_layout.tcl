read_db $::env(ODB_FILE)

# netlists for simulation and for LVS
# The simulation netlist leaves out the cells without logic that the level uses.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/$::env(DESIGN_NAME).v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/$::env(DESIGN_NAME)_lvs.v

if {[info exists ::env(OUT_LEF)] && $::env(OUT_LEF) ne ""} {
  write_abstract_lef $::env(OUT_LEF)
}

# one extraction a corner, with the model of the rules that the corner names
foreach {corner model} $::env(RC_MODELS) {
  define_process_corner -ext_model_index $model X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
