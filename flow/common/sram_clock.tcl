# SRAM clock pins move from the leaves of the built tree to a buffer of their own, fed from the
# tree net whose arrival lies SRAM_CLOCK_OFFSET before the registers' mean arrival. The early
# edge gives that time to the read paths and to hold into the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset $::env(SRAM_CLOCK_OFFSET)

proc ::sram_rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    return $arrival
  }
  return ""
}

# mean register arrival and the target
set clock [get_clocks $::env(SRAM_CLOCK)]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "is_clock"] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [::sram_rise_arrival $pin]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
set target [expr {$mean - $offset}]
puts "sram_clock: registers' mean arrival [format %.3f $mean] ns, target [format %.3f $target] ns"

# tree buffers and their output arrival
set drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin [sta::db_to_sta_pin $output]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $::env(SRAM_CLOCK)]} continue
  set arrival [::sram_rise_arrival $pin]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend drivers [list [$inst getName] [$output getNet] $arrival $x $y]
}

# the clock's own port net, ahead of the tree's inverting root
# On a level whose tree is short, no buffer of the tree is early enough for the offset.
foreach source [get_property [get_clocks $::env(SRAM_CLOCK)] sources] {
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set arrival ""
  foreach iterm [[$bterm getNet] getITerms] {
    set load [::sram_rise_arrival [sta::db_to_sta_pin $iterm]]
    if {$load ne "" && ($arrival eq "" || $load < $arrival)} {
      set arrival $load
    }
  }
  if {$arrival eq ""} continue
  set box [$bterm getBBox]
  lappend drivers [list [$bterm getName] [$bterm getNet] $arrival \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the macros' clock pins, and those of the registers named in EARLY_CLOCK_FLOPS
set early {}
foreach inst [$block getInsts] {
  set names {}
  if {[[$inst getMaster] isBlock]} {
    set names $::env(SRAM_CLOCK_PINS)
  } elseif {[info exists ::env(EARLY_CLOCK_FLOPS)]} {
    foreach pattern $::env(EARLY_CLOCK_FLOPS) {
      if {[string match $pattern [$inst getName]]} {
        set names CLK
      }
    }
  }
  set pins {}
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    lappend early $inst $pins
  }
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set count 0
foreach {inst pins} $early {
  # the pins' middle, and the tree buffer that reaches it nearest the target
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set py [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best ""
  set best_cost 1e9
  foreach pair $drivers {
    lassign $pair driver driver_net arrival dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    set estimate [expr {$arrival + $::env(SRAM_CLOCK_STAGE_DELAY) + $distance * $::env(SRAM_CLOCK_WIRE_DELAY)}]
    set cost [expr {abs($estimate - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $pair
    }
  }
  lassign $best driver driver_net arrival dx dy

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts "sram_clock: [$inst getName] from $driver (arrival [format %.3f $arrival] ns)"
  incr count
}

# leaf buffers left without loads go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match clkbuf* [$inst getName]] || $output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

detailed_placement
estimate_parasitics -placement
foreach {inst pins} $early {
  foreach iterm $pins {
    set pin [sta::db_to_sta_pin $iterm]
    puts "sram_clock: [$inst getName]/[[$iterm getMTerm] getName] arrival [format %.3f [::sram_rise_arrival $pin]] ns, offset [format %.3f [expr {$mean - [::sram_rise_arrival $pin]}]] ns"
  }
}

# Extraction can put the tree up to 0.7 ns earlier than the estimates, and these offsets then
# shrink. Hold into the macros is therefore repaired with extra margin.
foreach {inst pins} $early {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm $pins {
    lappend ::sram_clock_pins [sta::db_to_sta_pin $iterm]
  }
}
