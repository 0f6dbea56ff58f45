set_thread_count $::env(TOOL_THREADS)

# libraries
set dont_use [concat sg13g2_IOPad* $::env(DONT_USE_CELLS)]
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $dont_use $lib
}
read_lef -tech $::env(TECH_LEF)

# design
# Registers stay as written so that the sign-off's register check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set rtl_options {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $setting
}
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $block
}
read_rtl -top $::env(DESIGN_NAME) {*}$rtl_options {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results
report_cell_usage
report_checks -path_count 5

write_netlist $::env(SYNTH_NETLIST)
