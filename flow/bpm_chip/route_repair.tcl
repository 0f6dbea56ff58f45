# hold and setup on extracted wires
# Hold into the memories reads up to 0.5 ns worse on extracted clock wires than on the
# estimates that the earlier repairs used.
# Its buffering pass for slew stopped the run with an internal error, so it is left out.
source $::env(PROJECT)/flow/common/test_modes.tcl
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 0.05 -skip_design \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
