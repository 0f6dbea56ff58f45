# one corner and one mode in this session
# With several corners loaded the fast model takes the slow clock-to-output.
foreach lib $::env([string toupper $::env(CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index $::env(RC_MODEL) X
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# the hand-off constraints without the board's driving cells, which would count into every arc
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(OUT_LIB)
