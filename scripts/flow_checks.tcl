foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# constraints that match nothing
# Behind the clock tree the port budgets follow it.
if {$::env(STAGE) == "route"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set sdc_log [sta::redirect_string_end]
if {$::env(STAGE) == "route"} {
  set_propagated_clock [all_clocks]
}
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/layer_rc.tcl
if {$::env(STAGE) == "route"} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]

# slack at the slow corner
puts $report "setup_wns [format %.3f [worst_slack -max]]"
puts $report "setup_tns [format %.3f [total_negative_slack -max]]"
puts $report "hold_wns [format %.3f [worst_slack -min]]"

# constraints that match nothing, unconstrained endpoints
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-} $line]} {
    puts $report "sdc_warning $line"
    incr unmatched
  }
}
puts $report "sdc_warnings $unmatched"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
set unconstrained 0
foreach line [split $setup_log \n] {
  if {[regexp {^\s+(\S+)} $line -> endpoint]} {
    puts $report "unconstrained_endpoint $endpoint"
    incr unconstrained
  }
  if {[regexp {^Warning} $line]} {
    puts $report "check_setup $line"
  }
}
puts $report "unconstrained_endpoints $unconstrained"

# macros inside the core, on the grid, not overlapping
set illegal 0
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $report "illegal_macro_outside [$inst getName]"
    incr illegal
  }
  if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED"} {
    puts $report "illegal_macro_not_fixed [$inst getName]"
    incr illegal
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts $report "illegal_macro_overlap [$inst getName] [$other getName]"
      incr illegal
    }
  }
  lappend macros $inst
}
puts $report "illegal_macros $illegal"

# supply pins on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} continue
    set net [$iterm getNet]
    if {$net == "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 20} {
        puts $report "unconnected_supply_pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "unconnected_supplies $unconnected"

# signal nets without wires, once routed
if {$::env(STAGE) == "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] == "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts $report "unrouted_net [$net getName]"
      }
    }
  }
  puts $report "unrouted_nets $unrouted"
}
close $report
