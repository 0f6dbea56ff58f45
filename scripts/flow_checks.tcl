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

# constraints that match nothing
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-} $line]} {
    puts $report "sdc_warning $line"
    incr unmatched
  }
}
puts $report "sdc_warnings $unmatched"

# the timer's own setup check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]

# each object listed, under the kind of its heading
set kinds {
  {unconstrained endpoint} unconstrained_endpoint
  {unclocked register} unclocked_register
  {multiple clocks} multiple_clocks
  {combinational loop} loop
  {generated clock} generated_clock
}
set items 0
set kind ""
set loop {}
set cut 0
foreach line [split $setup_log \n] {
  if {[string trim $line] == ""} continue
  set unparsed 0
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading]} {
    if {$loop != {} || $cut} {
      puts $report "check_setup_unparsed unfinished loop: $loop"
      incr items
    }
    set kind ""
    set loop {}
    set cut 0
    foreach {pattern name} $kinds {
      if {[string match "*$pattern*" $heading]} {
        set kind $name
        break
      }
    }
    if {$kind == ""} {
      puts $report "check_setup_warning $line"
      incr items
    } else {
      puts $report "check_setup_count $kind $count"
    }
  } elseif {[regexp -nocase {^\[?warning} $line]} {
    set kind ""
    puts $report "check_setup_warning $line"
    incr items
  } elseif {$kind == "loop" && [regexp {^  (.+)$} $line -> object]} {
    # A loop is printed pin by pin and closed by its cut point and a ruled line.
    if {$object == "| loop cut point" && !$cut && $loop != {}} {
      set cut 1
    } elseif {$cut == 1 && [regexp {^\S+$} $object]} {
      set cut 2
    } elseif {$cut == 2 && [regexp {^-+$} $object]} {
      puts $report "loop [join $loop]"
      incr items
      set loop {}
      set cut 0
    } elseif {!$cut && [regexp {^\S+$} $object]} {
      lappend loop $object
    } else {
      set unparsed 1
    }
  } elseif {$kind != "" && $kind != "loop" && [regexp {^  (\S+)$} $line -> object]} {
    puts $report "$kind $object"
    incr items
  } else {
    set unparsed 1
  }
  if {$unparsed} {
    puts $report "check_setup_unparsed $line"
    incr items
  }
}
if {$loop != {} || $cut} {
  puts $report "check_setup_unparsed unfinished loop: $loop"
  incr items
}
puts $report "check_setup_items $items"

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
