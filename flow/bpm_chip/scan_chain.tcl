# Chain 4 runs from the scan_in4 pad through every scan flip-flop of the top to the scan_out4
# pad. Chains 0 to 3 run through the partitions and are wired in the netlist.
set block [ord::get_db_block]

proc ::chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock source and edge, through buffers and inverters
proc ::chain_clock {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [::chain_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    if {![regexp {_(inv|buf)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list unclocked 0]
}

proc ::chain_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups by clock source and edge
set groups {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_CELLS) [[$inst getMaster] getName]]} continue
  dict lappend groups [::chain_clock [$inst findITerm CLK]] $inst
}

# In shift mode every clock comes from core_clk, and the groups behind the test clock
# multiplexers are clocked later than those on the pad's tree. Those groups go first, so
# that no shift path runs from an early clock to a late one. Falling-edge groups start the
# chain, so that scan_out4 leaves a rising-edge register and has the whole shift period.
set order {}
foreach edge {1 0} {
  foreach late {1 0} {
    foreach key [lsort [dict keys $groups]] {
      lassign $key source key_edge
      set behind_mux [expr {$source ne $::env(SCAN_CLOCK_PAD)}]
      if {$key_edge == $edge && $behind_mux == $late} {
        lappend order $key
      }
    }
  }
}

# nearest neighbour within each group, from the scan_in pad on
set scan_in_pad [$block findInst $::env(SCAN_IN_PAD)]
set scan_out_pad [$block findInst $::env(SCAN_OUT_PAD)]
lassign [::chain_centre $scan_in_pad] x y
set chain {}
foreach key $order {
  set left {}
  foreach inst [dict get $groups $key] {
    lappend left [list {*}[::chain_centre $inst] $inst]
  }
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend chain $inst
    set left [lreplace $left $best $best]
  }
}

# a synchronizer's first stage must not end the chain
set last [expr {[llength $chain] - 1}]
for {set index $last} {$index >= 0} {incr index -1} {
  set name [[lindex $chain $index] getName]
  set first_stage 0
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} {
      set first_stage 1
    }
  }
  if {!$first_stage} break
}
if {$index != $last} {
  set flop [lindex $chain $index]
  set chain [linsert [lreplace $chain $index $index] end $flop]
}

# stitch
set previous [[$scan_in_pad findITerm p2c] getNet]
set count 0
foreach inst $chain {
  set scan_data [$inst findITerm SCD]
  $scan_data disconnect
  $scan_data connect $previous
  set output [$inst findITerm Q]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_chain4_$count"]
    $output connect $previous
  }
  incr count
}

# The scan_out pad leaves its tie cell for the last flip-flop. The tie cell goes only if
# nothing else reads it.
set scan_out_pin [$scan_out_pad findITerm c2p]
set old [$scan_out_pin getNet]
$scan_out_pin disconnect
if {$old ne "NULL"} {
  set readers 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}
$scan_out_pin connect $previous

set report [open $::env(REPORTS_DIR)/scan_chain4.txt w]
foreach inst $chain {
  puts $report [$inst getName]
}
close $report
set summary [lmap key $order {format "%s %s: %d" [lindex $key 0] [expr {[lindex $key 1] ? "fall" : "rise"}] [llength [dict get $groups $key]]}]
puts "scan_chain: $count flip-flops on chain 4 ([join $summary {, }])"
