# setup and hold on extracted wires
# Extraction can put the tree up to 0.7 ns earlier than the estimates did, which shrinks the
# SRAM clock offsets, so hold into the macros is repaired again once the wires exist.
source $::env(PROJECT)/flow/common/test_modes.tcl
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
