read_db $::env(ODB_FILE)
foreach name {SPARE_DISTANCE SPARE_REPORT SPARE_GROUP SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_HIGH_PINS
    SPARE_TIE_FANOUT SPARE_CLOCK SPARE_SCAN_ENABLE PATCH_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spare cells: $name is not set"
    exit 1
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set limit $::env(SPARE_DISTANCE)

# Every fault is counted, and the first ones are printed.
set faults 0
proc fault {message} {
  global faults
  incr faults
  if {$faults <= 60} {
    puts "FAIL $message"
  }
}

# expected roles and masters
# The ties are counted as the insertion counts them: every data input of a gate is a load,
# on the tie-high cells if its pin is named in SPARE_TIE_HIGH_PINS, else on the tie-low cells.
# A group in a channel leaves out the roles in SPARE_CHANNEL_LEAVE_OUT, and the ties they loaded.
proc expected_roles {leave_out} {
  global db
  set expected {}
  set tie_low_loads 0
  set tie_high_loads 0
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] role name
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      puts "FAIL spare cells: SPARE_GROUP names $name, which no library holds"
      exit 1
    }
    if {$role in $leave_out} continue
    dict set expected $role $name
    if {[string match diode* $role]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$pin in {CLK SCE SCD}} continue
      if {$pin in $::env(SPARE_TIE_HIGH_PINS)} {
        incr tie_high_loads
      } else {
        incr tie_low_loads
      }
    }
  }
  for {set index 0} {$index * $::env(SPARE_TIE_FANOUT) < $tie_low_loads} {incr index} {
    dict set expected tie_low$index $::env(SPARE_TIE_LOW)
  }
  for {set index 0} {$index * $::env(SPARE_TIE_FANOUT) < $tie_high_loads} {incr index} {
    dict set expected tie_high$index $::env(SPARE_TIE_HIGH)
  }
  return $expected
}
set expected [expected_roles {}]
set channel_expected [expected_roles [expr {[info exists ::env(SPARE_CHANNEL_LEAVE_OUT)] ? $::env(SPARE_CHANNEL_LEAVE_OUT) : ""}]]

# patch table
# A level without a patch has a table of the header alone. Net and instance names are compared
# without the database's escapes, as the table writes them.
proc plain {name} {
  return [string map {\\ ""} $name]
}
source [file join [file dirname [info script]] patch_table.tcl]
set patch_rows [read_patch_table $::env(PATCH_TABLE) "spare cells"]

# every row's pin on the row's net
set patched {}
set used_groups {}
foreach fields $patch_rows {
  lassign $fields number kind inst_name cell pin net_name
  set spare [string match spare_* $inst_name]
  if {$kind ni {spare design} || ($kind eq "spare") != $spare} {
    fault "row $number: $inst_name is of kind $kind in the patch table"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fault "row $number: no instance $inst_name"
    continue
  }
  if {[[$inst getMaster] getName] ne $cell} {
    fault "row $number: $inst_name is a [[$inst getMaster] getName], the patch table gives $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fault "row $number: $inst_name has no pin $pin"
    continue
  }
  set net [$iterm getNet]
  set actual [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
  if {$actual ne $net_name} {
    fault "row $number: $inst_name/$pin is on $actual, the patch table gives $net_name"
  }
  dict set patched [plain [$inst getName]]/$pin $number
  if {$spare && [regexp {^spare_([0-9]+)_} $inst_name -> group]} {
    dict set used_groups [scan $group %d] 1
  }
}

# kind of each group, from the insertion's report
set kinds {}
set report [open $::env(SPARE_REPORT)]
while {[gets $report line] >= 0} {
  if {[llength $line] != 6 || [lindex $line 5] ni {full channel}} {
    puts "FAIL spare cells: unparsed line in $::env(SPARE_REPORT): $line"
    exit 1
  }
  dict set kinds [lindex $line 2] [lindex $line 5]
}
close $report

# spare instances by group
set groups {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([0-9]{2,})_(.+)$} $name -> number role]} {
    fault "$name: not named spare_NN_<role>"
    continue
  }
  set number [scan $number %d]
  if {![dict exists $expected $role]} {
    fault "$name: role $role is not in the group"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $expected $role]} {
    fault "$name: $master, expected [dict get $expected $role]"
  }
  dict set groups $number $role $inst
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  incr spare_count
}
if {[dict size $groups] == 0} {
  puts "FAIL spare cells $design: no spare cell in the database"
  exit 1
}

# groups complete and numbered without a gap
set last [tcl::mathfunc::max {*}[dict keys $groups]]
for {set number 0} {$number <= $last} {incr number} {
  set prefix [format spare_%02d $number]
  if {![dict exists $groups $number]} {
    fault "$prefix: the whole group is missing"
    continue
  }
  set roles [expr {[dict exists $kinds $number] && [dict get $kinds $number] eq "channel" ? $channel_expected : $expected}]
  foreach role [dict keys $roles] {
    if {![dict exists $groups $number $role]} {
      fault "${prefix}_$role: missing from its group"
    }
  }
}

# the insertion's report against the database
# Every cell the insertion placed must still stand where it was placed, and no other.
set report [open $::env(SPARE_REPORT)]
set reported {}
while {[gets $report line] >= 0} {
  lassign $line name master number x y
  dict set reported $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault "$name: placed by the insertion but missing from the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fault "$name: [[$inst getMaster] getName] in the database, $master in the insertion's report"
  }
  lassign [$inst getLocation] ix iy
  if {abs($ix / double($dbu) - $x) > 0.001 || abs($iy / double($dbu) - $y) > 0.001} {
    fault [format "%s: at (%.2f, %.2f), placed at (%.2f, %.2f)" $name [expr {$ix / double($dbu)}] \
      [expr {$iy / double($dbu)}] $x $y]
  }
}
close $report
dict for {number roles} $groups {
  dict for {role inst} $roles {
    if {![dict exists $reported [$inst getName]]} {
      fault "[$inst getName]: not in the insertion's report"
    }
  }
}

# roots of the clock and the scan enable, each a port or a cell's pin
proc root_net {path} {
  set block [ord::get_db_block]
  if {[string first / $path] >= 0} {
    lassign [split $path /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      return NULL
    }
    return [[$inst findITerm $pin] getNet]
  }
  set bterm [$block findBTerm $path]
  if {$bterm eq "NULL"} {
    return NULL
  }
  return [$bterm getNet]
}
set clock_root [root_net $::env(SPARE_CLOCK)]
set enable_root [root_net $::env(SPARE_SCAN_ENABLE)]
if {$clock_root eq "NULL" || $enable_root eq "NULL"} {
  puts "FAIL spare cells $design: no net at $::env(SPARE_CLOCK) or $::env(SPARE_SCAN_ENABLE)"
  exit 1
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc sequential {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# a net back to its root through cells of one input, never through a clock gate, and
# through an even number of inverters
proc trace_root {net root} {
  set inverters 0
  for {set depth 0} {$net ne $root} {incr depth} {
    if {$depth > 200} {
      return "no root within 200 stages"
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return "[$net getName] has no driving cell"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return "passes the clock gate [$inst getName]"
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [sequential [$inst getMaster]]} {
      return "passes [$inst getName] ($master)"
    }
    if {[string match sg13g2_*inv_* $master]} {
      incr inverters
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$inverters % 2} {
    return "is inverted ($inverters inverters)"
  }
  return ""
}

# the chain before SCD: buffers back to a register, a lockup latch or a port
proc chain_source {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return "[$net getName] has no driving cell"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[sequential $master] || [$master getType] eq "PAD" || [string match PAD_* [$master getType]]} {
      return ""
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return "driven through [$inst getName] ([$master getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "no register within 200 stages"
}

# the chain after Q: through buffers to scan inputs, latches and ports only
proc chain_sinks {net} {
  set nets [list $net]
  set sinks 0
  set problems {}
  for {set depth 0} {[llength $nets] > 0 && $depth < 200} {incr depth} {
    set next {}
    foreach net $nets {
      incr sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([$master findMTerm GATE] ne "NULL" && $pin eq "D")
            || [$master getType] eq "PAD" || [string match PAD_* [$master getType]]} {
          incr sinks
        } elseif {[llength [signal_inputs $inst]] == 1 && ![sequential $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend problems "[$inst getName]/$pin"
        }
      }
    }
    set nets $next
  }
  if {[llength $problems] > 0} {
    return "reaches [join [lrange $problems 0 2] {, }]"
  }
  if {$sinks == 0} {
    return "reaches no scan input"
  }
  return ""
}

# the net of a pin, or NULL
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# connections of each group
dict for {number roles} $groups {
  set prefix [format spare_%02d $number]
  set ties {}
  dict for {role inst} $roles {
    if {[string match tie_* $role]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set ties $role [$iterm getNet]
        }
      }
    }
  }

  # tie nets: own group's gate inputs only
  dict for {role net} $ties {
    set tie_name ${prefix}_$role
    if {$net eq "NULL"} {
      fault "$tie_name: output open"
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      fault "$tie_name: net [$net getName] reaches a port"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getName] eq $tie_name} continue
      if {[dict exists $patched [plain [$inst getName]]/[[$iterm getMTerm] getName]]} continue
      if {![string match ${prefix}_* [$inst getName]] || [string match ${prefix}_tie* [$inst getName]]
          || [string match ${prefix}_diode* [$inst getName]]} {
        fault "$tie_name: net [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr loads
    }
    if {$loads > $::env(SPARE_TIE_FANOUT)} {
      fault "$tie_name: $loads loads, more than $::env(SPARE_TIE_FANOUT)"
    }
  }

  dict for {role inst} $roles {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fault "$name: [$inst getPlacementStatus], not FIRM"
    }
    if {[string match tie_* $role]} {
      if {![$inst isDoNotTouch]} {
        fault "$name: not dont_touch"
      }
      continue
    }
    if {[string match diode* $role]} {
      if {![$inst isDoNotTouch]} {
        fault "$name: not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $patched $name/$pin]} continue
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
          fault "$name/$pin: used (on [plain [[$iterm getNet] getName]]) but not in the patch table"
        }
      }
      continue
    }
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {!$flop && ![$inst isDoNotTouch]} {
      fault "$name: not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$flop && $pin in {CLK SCE SCD Q}} continue
      if {[dict exists $patched $name/$pin]} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fault "$name/$pin: used (output on [plain [$net getName]]) but not in the patch table"
        }
        continue
      }
      if {$net eq "NULL"} {
        fault "$name/$pin: input left floating"
        continue
      }
      set kind [expr {$pin in $::env(SPARE_TIE_HIGH_PINS) ? "tie_high" : "tie_low"}]
      set own 0
      dict for {role tie_net} $ties {
        if {[string match $kind* $role] && $tie_net eq $net} {
          set own 1
        }
      }
      if {!$own} {
        fault "$name/$pin: used (on [plain [$net getName]], not a [string map {_ -} $kind] net of $prefix) but not in the patch table"
      }
    }

    # the flip-flop's clock, scan enable and chain
    if {!$flop} continue
    set net [pin_net $inst CLK]
    if {$net eq "NULL"} {
      fault "$name/CLK: left floating"
    } elseif {[set problem [trace_root $net $clock_root]] ne ""} {
      fault "$name/CLK: [$net getName] $problem on the way to $::env(SPARE_CLOCK)"
    }
    set net [pin_net $inst SCE]
    if {$net eq "NULL"} {
      fault "$name/SCE: left floating"
    } elseif {[set problem [trace_root $net $enable_root]] ne ""} {
      fault "$name/SCE: [$net getName] $problem on the way to $::env(SPARE_SCAN_ENABLE)"
    }
    set net [pin_net $inst SCD]
    if {$net eq "NULL"} {
      fault "$name/SCD: left floating"
    } elseif {[set problem [chain_source $net]] ne ""} {
      fault "$name/SCD: [$net getName] $problem"
    }
    set net [pin_net $inst Q]
    if {$net eq "NULL"} {
      fault "$name/Q: not on the chain"
    } elseif {[set problem [chain_sinks $net]] ne ""} {
      fault "$name/Q: [$net getName] $problem"
    }
  }
}

# group centres
set centres {}
dict for {number roles} $groups {
  set x_low {}
  set y_low {}
  set x_high {}
  set y_high {}
  dict for {role inst} $roles {
    set box [$inst getBBox]
    lappend x_low [$box xMin]
    lappend y_low [$box yMin]
    lappend x_high [$box xMax]
    lappend y_high [$box yMax]
  }
  dict set centres $number [list [format spare_%02d $number] \
    [expr {([tcl::mathfunc::min {*}$x_low] + [tcl::mathfunc::max {*}$x_high]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$y_low] + [tcl::mathfunc::max {*}$y_high]) / 2.0 / $dbu}]]
}

# every standard cell, counted as the hold buffer check counts them
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  if {[string match sg13g2_decap_* [$master getName]] || [string match sg13g2_fill_* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set cell_count [llength $cells]
if {$cell_count == 0} {
  puts "FAIL spare cells $design: no standard cell in the design"
  exit 1
}

# farthest cell from the given groups: cell, distance, group, cells beyond the limit
proc reach {cells centres limit} {
  set farthest {"" -1.0 ""}
  set beyond 0
  foreach cell $cells {
    lassign $cell name x y
    set nearest ""
    set distance 1e12
    foreach centre $centres {
      lassign $centre group cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$d < $distance} {
        set distance $d
        set nearest $group
      }
    }
    if {$distance > $limit} {
      incr beyond
    }
    if {$distance > [lindex $farthest 1]} {
      set farthest [list $name $distance $nearest]
    }
  }
  return [list {*}$farthest $beyond]
}

# reach of every group, which the placement of release 1.4 must still meet
lassign [reach $cells [dict values $centres] $limit] farthest distance nearest beyond
if {$beyond > 0} {
  foreach cell $cells {
    lassign $cell name x y
    lassign [reach [list $cell] [dict values $centres] $limit] - cell_distance cell_nearest
    if {$cell_distance > $limit} {
      fault [format "%s: %.1f um from the nearest group %s (limit %.0f um)" $name $cell_distance $cell_nearest $limit]
    }
  }
}

# spare cells that the table uses, and their masters
set used_cells {}
set used_masters {}
foreach key [dict keys $patched] {
  set inst_name [lindex [split $key /] 0]
  if {[string match spare_* $inst_name]} {
    lappend used_cells $inst_name
    dict set used_masters [[[$block findInst $inst_name] getMaster] getName] 1
  }
}
set used_cells [lsort -unique $used_cells]
set used_list [lsort -integer [dict keys $used_groups]]
if {[llength $used_list] == 0} {
  set used_list none
}

puts [format "  spare cells %s: %d groups, %d cells, %.1f um2 (%.2f%% of the %.1f um2 of other standard cells)" \
  $design [dict size $groups] $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "  farthest cell %s: %.1f um from %s (limit %.0f um), %d of %d cells beyond the limit" \
  $farthest $distance $nearest $limit $beyond $cell_count]
puts [format "  patch table %s: %d rows, %d spare cells used, %d left free, groups with a used cell: %s" \
  [file tail $::env(PATCH_TABLE)] [llength $patch_rows] [llength $used_cells] \
  [expr {$spare_count - [llength $used_cells]}] $used_list]

# free reach
# A group reaches a cell for a master while the table leaves at least one of the group's cells of
# that master unused. The reach is reported and does not fail the check, because no spare can be
# added by a metal-only change. Masters that the table does not use keep the reach above.
foreach master [lsort [dict keys $used_masters]] {
  set free {}
  set free_cells 0
  dict for {number roles} $groups {
    set left 0
    dict for {role inst} $roles {
      if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $used_cells} {
        incr left
      }
    }
    if {$left > 0} {
      lappend free [dict get $centres $number]
      incr free_cells $left
    }
  }
  if {[llength $free] == 0} {
    puts "  free $master: none left"
    continue
  }
  lassign [reach $cells $free $limit] master_farthest master_distance master_nearest master_beyond
  puts [format "  free %s: %d cells in %d groups, farthest cell %s: %.1f um from %s (limit %.0f um), %d of %d cells beyond the limit" \
    $master $free_cells [llength $free] $master_farthest $master_distance $master_nearest $limit $master_beyond $cell_count]
}
if {$faults > 0} {
  puts "FAIL spare cells $design: $faults faults"
  exit 1
}
puts "PASS spare cells $design: [dict size $groups] complete groups, every cell within $limit um of one, every used pin in the patch table"
