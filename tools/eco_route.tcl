# routing of a metal-only change in laypnr, sourced by flow/eco/eco_patch.tcl
# The touched nets keep to Metal2 and Metal3, with Metal1 only inside the pins, so that no mask
# from Via3 up changes. Global routing takes the touched nets alone.
set_net_routing -layers Metal2-Metal3 $touched_names
set_nets_to_route $touched_names
global_route -end_incremental
# antennas are cured by metal bridges alone, since the change may add no cell
detailed_route -droute_end_iter 64 -bridge_antennas -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
puts "eco: antenna violations [check_antennas]"
