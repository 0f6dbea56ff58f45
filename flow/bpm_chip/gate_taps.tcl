# The tree builder balances the subtrees behind clock gates coarsely, and at the top it left
# every gated group 0.06 to 0.24 ns after the ungated registers. The register bus's command
# registers are among them, and they launch into the SRAMs on their early branch. Each gate
# whose registers arrive off the ungated registers' mean by more than GATE_TAP_TOLERANCE is
# fed, through a buffer of its own at the tap's driver, from the tree net that brings them
# nearest the mean. The few taps that the estimate ranks best are each tried and taken back,
# and the best of them stays.
source $::env(PROJECT)/flow/bpm_chip/gate_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_clock [get_name [get_clocks $::env(GATE_TAP_CLOCK)]]
set buffer_master [[ord::get_db] findMaster $::env(GATE_TAP_BUFFER)]
set max_fanout 8
set trials 4

proc ::gate_rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    return $arrival
  }
  return ""
}

proc ::gate_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [::gate_rise_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
}

# The gate must keep its phase, so a tap's rising edge must come from the clock's rising edge.
proc ::gate_positive {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  return [expr {[string is double -strict $rise] && [string is double -strict $fall] && $rise < $fall}]
}

# Feeds the gate's clock pin from a net through its tap buffer, made on first use.
proc ::gate_feed {block master input net x y} {
  set buffer [[[$input getNet] getFirstOutput] getInst]
  if {![string match gate_tap_buffer_* [$buffer getName]]} {
    set index [expr {$::gate_tap_count + 1}]
    set buffer [odb::dbInst_create $block $master gate_tap_buffer_$index]
    set tap_net [odb::dbNet_create $block gate_tap_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm X] connect $tap_net
    $input disconnect
    $input connect $tap_net
  } else {
    [$buffer findITerm A] disconnect
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
}

# A tree cell that lost its last load goes, and so on up the tree.
proc ::gate_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} return
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set net_above [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $net_above
  }
}

# gates of the clock, and the mean of the registers behind none of the gates
set ::gate_tap_count 0
set gates {}
set gated_nets {}
set gated_pins {}
foreach {inst pins} [::gate_groups $block] {
  foreach iterm $pins {
    dict set gated_pins [get_full_name [sta::db_to_sta_pin $iterm]] 1
  }
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks] {get_name $clock}]
  if {$clocks eq [list $gate_clock]} {
    lappend gates $inst [lmap iterm $pins {sta::db_to_sta_pin $iterm}]
  }
}
set free_pins {}
foreach pin [get_pins -of_objects [all_registers -rise_clock [get_clocks $gate_clock] -edge_triggered] -filter "is_clock"] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  if {![dict exists $gated_pins [get_full_name $pin]] && [::gate_rise_arrival $pin] ne ""} {
    lappend free_pins $pin
  }
}

set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend tree_cells [$inst getName]
  }
}

# nets inside the gated subtrees are no taps
foreach {inst pins} $gates {
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set gated_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [string match clkbuf* [[$iterm getInst] getName]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

foreach round {1 2} {
  set free_mean [::gate_mean $free_pins]
  puts "gate_taps: round $round, [llength $free_pins] ungated registers at [format %.3f $free_mean] ns on average"

  foreach {inst pins} $gates {
    set lateness [expr {[::gate_mean $pins] - $free_mean}]
    if {abs($lateness) <= $::env(GATE_TAP_TOLERANCE)} continue

    # outputs of the ungated tree with a load to spare, ranked by the estimate
    set input [$inst findITerm CLK]
    set target [expr {[::gate_rise_arrival [sta::db_to_sta_pin $input]] - $lateness}]
    lassign [$inst getLocation] gx gy
    set ranked {}
    foreach name $tree_cells {
      set tap_inst [$block findInst $name]
      if {$tap_inst eq "NULL"} continue
      set output [$tap_inst findITerm X]
      if {$output eq "NULL"} {
        set output [$tap_inst findITerm Y]
      }
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || $net eq [$input getNet]} continue
      if {[dict exists $gated_nets [$net getName]] || [llength [$net getITerms]] > $max_fanout} continue
      set pin [sta::db_to_sta_pin $output]
      if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne [list $gate_clock] || ![::gate_positive $pin]} continue
      lassign [$tap_inst getLocation] x y
      set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
      set estimate [expr {[::gate_rise_arrival $pin] + $::env(GATE_TAP_STAGE_DELAY) + $distance * $::env(GATE_TAP_WIRE_DELAY)}]
      lappend ranked [list 0.0 [$tap_inst getName] $net $x $y $estimate]
    }

    # Each try corrects the estimate by what the one before missed at the gate.
    set best ""
    set best_error [expr {abs($lateness)}]
    set miss 0.0
    for {set try 0} {$try < $trials && [llength $ranked]} {incr try} {
      set ranked [lsort -real -index 0 [lmap tap $ranked {lreplace $tap 0 0 [expr {abs([lindex $tap 5] + $miss - $target)}]}]]
      lassign [lindex $ranked 0] cost driver net x y estimate
      set ranked [lrange $ranked 1 end]
      begin_trial
      ::gate_feed $block $buffer_master $input $net $x $y
      estimate_parasitics -placement
      set error [expr {abs([::gate_mean $pins] - [::gate_mean $free_pins])}]
      set miss [expr {[::gate_rise_arrival [sta::db_to_sta_pin $input]] - $estimate}]
      end_trial -undo
      if {$error < $best_error} {
        set best_error $error
        set best [list $driver $net $x $y]
      }
    }
    if {$best eq ""} continue
    lassign $best driver net x y
    set old_net [$input getNet]
    set feeder [[$old_net getFirstOutput] getInst]
    set first [expr {![string match gate_tap_buffer_* [$feeder getName]]}]
    if {!$first} {
      set old_net [[$feeder findITerm A] getNet]
    }
    ::gate_feed $block $buffer_master $input $net $x $y
    if {$first} {
      incr ::gate_tap_count
    }
    ::gate_prune $old_net
    estimate_parasitics -placement
    puts "gate_taps: [$inst getName] registers [format %+.3f $lateness] ns off the mean, fed from $driver, now [format %+.3f [expr {[::gate_mean $pins] - [::gate_mean $free_pins]}]] ns"
  }
}

detailed_placement
estimate_parasitics -placement
set free_mean [::gate_mean $free_pins]
puts "gate_taps: $::gate_tap_count gates fed anew, ungated registers at [format %.3f $free_mean] ns on average"
foreach {inst pins} $gates {
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {::gate_rise_arrival $pin}]]
  puts "gate_taps: [$inst getName] registers [format %+.3f [expr {[::gate_mean $pins] - $free_mean}]] ns off the mean, last [format %+.3f [expr {$latest - $free_mean}]] ns"
}
