set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock source and number of inversions up to it, through buffers and inverters
proc ::scan_clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [::scan_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(inv|buf)_[0-9]+$} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
  }
  return [list unclocked 0]
}

proc ::scan_location {bterm} {
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$box xMax] > 0} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# group the scan flip-flops by clock source and edge
set groups {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_CELLS) [[$inst getMaster] getName]]} continue
  lassign [::scan_clock_source [$inst findITerm CLK]] source edge
  dict lappend groups [list $source $edge] $inst
}

# a clock straight from a port or from an input pad counts as the port's
# A clock gate's group sorts with the groups of the clock ahead of the gate, so that the chain
# passes each clock's groups in one run.
set ports {}
set others {}
foreach key [dict keys $groups] {
  lassign $key source edge
  set inst [$block findInst $source]
  while {$inst ne "NULL" && [string match *lgcp* [[$inst getMaster] getName]]} {
    set source [lindex [::scan_clock_source [$inst findITerm CLK]] 0]
    set inst [$block findInst $source]
  }
  set entry [list $source [lindex $key 0] $key]
  if {[$block findBTerm $source] ne "NULL" || ($inst ne "NULL" && [string match PAD* [[$inst getMaster] getType]])} {
    lappend ports $entry
  } else {
    lappend others $entry
  }
}
# Rising-edge groups of the port's clock come first, then those behind the test clock
# multiplexer, then the falling-edge ones, so that shift never passes from a falling-edge
# flip-flop to a rising-edge one.
set order {}
foreach edge {0 1} {
  foreach entry [concat [lsort $ports] [lsort $others]] {
    set key [lindex $entry 2]
    if {[lindex $key 1] == $edge} {
      lappend order $key
    }
  }
}

# At a top with a pad ring the chain runs between the pads' core-side pins (SCAN_IN_PIN and
# SCAN_OUT_PIN, instance/pin), and starts from the scan_in pad's centre.
if {[info exists ::env(SCAN_IN_PIN)]} {
  lassign [split $::env(SCAN_IN_PIN) /] pad pin
  set scan_in [[$block findInst $pad] findITerm $pin]
  set box [[$block findInst $pad] getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [split $::env(SCAN_OUT_PIN) /] pad pin
  set scan_out [[$block findInst $pad] findITerm $pin]
} else {
  set scan_in [$block findBTerm scan_in]
  set scan_out [$block findBTerm scan_out]
  set start [::scan_location $scan_in]
}

# ports not yet placed stand at the middle of the north edge of the east column
if {$start eq ""} {
  set die [$block getDieArea]
  set column [expr {round($::env(EAST_COLUMN) * $dbu)}]
  set start [list [expr {[$die xMax] - $column / 2}] [$die yMax]]
}

# serpentine through bands, starting from the band and the side nearest the chain's end so far
set chain {}
lassign $start x y
foreach key $order {
  set bands {}
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] ix iy
    dict lappend bands [expr {$iy / $band}] [list $ix $inst]
  }
  set rows [lsort -integer [dict keys $bands]]
  if {abs([lindex $rows end] * $band - $y) < abs([lindex $rows 0] * $band - $y)} {
    set rows [lreverse $rows]
  }
  set flops [dict get $groups $key]
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set east [expr {$x > $middle}]
  foreach row $rows {
    set sorted [lsort -integer -index 0 [dict get $bands $row]]
    if {$east} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend chain [lindex $pair 1]
    }
    set east [expr {!$east}]
  }
  lassign [[lindex $chain end] getLocation] x y
}

# a synchronizer's first stage must not end the chain
set last [expr {[llength $chain] - 1}]
for {set index $last} {$index >= 0} {incr index -1} {
  set matched 0
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern [[lindex $chain $index] getName]]} {
      set matched 1
    }
  }
  if {!$matched} break
}
if {$index != $last} {
  set flop [lindex $chain $index]
  set chain [linsert [lreplace $chain $index $index] end $flop]
}

# stitch
set previous [$scan_in getNet]
set count 0
foreach inst $chain {
  set scan_data [$inst findITerm SCD]
  $scan_data disconnect
  $scan_data connect $previous
  set output [$inst findITerm Q]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain_$count"]
    $output connect $previous
  }
  incr count
}

# lockup latch behind a falling-edge end
# It is open while the group's clock is high, so scan_out changes on the rising edge like every
# other output, and the last falling-edge flip-flop keeps its bit until then. It shares that
# clock, so that no functional crossing ends at it.
lassign [lindex $order end] source edge
if {$edge == 1} {
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    set clock [$port getNet]
  } else {
    foreach iterm [[$block findInst $source] getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock [$iterm getNet]
      }
    }
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup]
  lassign [[lindex $chain end] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE] connect $clock
  set previous [odb::dbNet_create $block scan_lockup_q]
  [$latch findITerm Q] connect $previous
}

# scan_out leaves its tie cell for the chain's end, and the tie cell goes unless something
# else reads it
set old [$scan_out getNet]
$scan_out disconnect
if {$old ne "NULL"} {
  set readers [llength [$old getBTerms]]
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}
$scan_out connect $previous

set report [open $::env(REPORTS_DIR)/scan_chain.txt w]
foreach inst $chain {
  puts $report [$inst getName]
}
close $report
set summary [lmap key $order {format "%s %s: %d" [lindex $key 0] [expr {[lindex $key 1] ? "fall" : "rise"}] [llength [dict get $groups $key]]}]
puts "scan_stitch: $count flip-flops on one chain ([join $summary {, }])"
