set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# one corner in this session
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# behind the clock tree the port budgets follow it
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}
source [file dirname [file normalize [info script]]]/layer_rc.tcl

switch $parasitics {
  placement - placement_tree {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  spef {
    read_spef $::env(SPEF_FILE)
  }
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, parasitics from $parasitics"
puts $report "wns [format %.3f [worst_slack -max]] ns"
puts $report "tns [format %.3f [total_negative_slack -max]] ns"
puts $report "hold wns [format %.3f [worst_slack -min]] ns"
puts $report "hold tns [format %.3f [total_negative_slack -min]] ns"

# standard-cell utilization of the core left by macros and halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set cell_area 0.0
set hold_area 0.0
set clock_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set clock_area [expr {$clock_area + $area}]
  }
}
set free_area [expr {$core_area - $blocked_area}]
puts $report "utilization [format %.1f [expr {100.0 * $cell_area / $free_area}]] % ([format %.0f $cell_area] um2 of cells in [format %.0f $free_area] um2 left by macros and halos)"
puts $report "hold buffers [format %.2f [expr {100.0 * $hold_area / $cell_area}]] % of cell area ($hold_count cells, [format %.0f $hold_area] um2)"

# clock arrival at register and macro clock pins
if {$parasitics ne "placement"} {
  foreach clock [all_clocks] {
    set arrivals {}
    set macro_arrivals {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] < 0} continue
      set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
      # the edge that clocks the register arrives first, the other half a period later
      set edges {}
      foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend edges $arrival
        }
      }
      if {![llength $edges]} continue
      if {$macro} {
        lappend macro_arrivals [tcl::mathfunc::min {*}$edges]
      } else {
        lappend arrivals [tcl::mathfunc::min {*}$edges]
      }
    }
    if {[llength $arrivals]} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      puts $report "clock [get_name $clock]: [llength $arrivals] registers, arrival [format %.3f $low] to [format %.3f $high] ns, mean [format %.3f $mean] ns, spread [format %.3f [expr {$high - $low}]] ns"
      if {[llength $macro_arrivals]} {
        set offsets [lmap arrival $macro_arrivals {expr {$mean - $arrival}}]
        puts $report "clock [get_name $clock]: [llength $macro_arrivals] macro clock pins, offset [format %.3f [tcl::mathfunc::min {*}$offsets]] to [format %.3f [tcl::mathfunc::max {*}$offsets]] ns before the registers' mean"
      }
    }
  }
}
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $::env(REPORT)
