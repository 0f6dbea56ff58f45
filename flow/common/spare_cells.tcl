# The flow sources this inside a procedure, so what the procedures below share is global.
global db tie_fanout row_y free group_rows group_width row_height min_span row_origin row_site reach uncovered

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set group_width [expr {round($::env(SPARE_GROUP_WIDTH) * $dbu)}]
set min_span [expr {round($::env(SPARE_MIN_SPAN) * $dbu)}]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set channels_allowed $::env(SPARE_IN_CHANNELS)

# clock and scan enable of the design's own ungated flip-flops
# The spare flip-flop hangs on the clock's root net, so the tree builder gives it an ungated
# leaf. Its scan enable is whatever the scan flip-flops on that net already use; a clock gate's
# test pin, on the same net, carries test_mode AND scan_en instead.
if {[string first / $::env(SPARE_CLOCK)] >= 0} {
  lassign [split $::env(SPARE_CLOCK) /] clock_inst clock_pin
  set clock_net [[[$block findInst $clock_inst] findITerm $clock_pin] getNet]
} else {
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
}
set scan_enable NULL
foreach iterm [$clock_net getITerms] {
  if {![string match $::env(SCAN_FLOP_CELLS) [[[$iterm getInst] getMaster] getName]]} continue
  set sce [[$iterm getInst] findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
    set scan_enable [$sce getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  error "spare_cells: no scan flip-flop on [$clock_net getName] gives the scan enable"
}

# group contents, widest first, packed into rows of the group's width
# group contents, widest first, packed into rows of the group's width
# A group in a channel leaves out SPARE_CHANNEL_LEAVE_OUT: at the top a flip-flop there would
# take a clock branch far from the strip's tree, and the tree would delay every register by it.
proc ::spare_packing {leave_out} {
  global db group_width tie_fanout
  set members {}
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] role name
    if {$role in $leave_out} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare_cells: no cell $name"
    }
    lappend members [list $role $master [$master getWidth]]
  }

  set tie_low_loads 0
  set tie_high_loads 0
  foreach member $members {
    lassign $member role master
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
  set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
  set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
  for {set index 0} {$index * $tie_fanout < $tie_low_loads} {incr index} {
    lappend members [list tie_low$index $tie_low [$tie_low getWidth]]
  }
  for {set index 0} {$index * $tie_fanout < $tie_high_loads} {incr index} {
    lappend members [list tie_high$index $tie_high [$tie_high getWidth]]
  }
  set members [lsort -integer -decreasing -index 2 $members]

  set packing {}
  set fill {}
  set area 0
  foreach member $members {
    lassign $member role master width
    set area [expr {$area + $width * [$master getHeight]}]
    set placed 0
    for {set row 0} {$row < [llength $fill]} {incr row} {
      if {[lindex $fill $row] + $width <= $group_width} {
        lappend packing [list {*}$member $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend packing [list {*}$member [llength $fill] 0]
      lappend fill $width
    }
  }
  return [list $packing [llength $fill] [tcl::mathfunc::max {*}$fill] $area]
}

lassign [::spare_packing {}] packing group_rows group_width group_area
set leave_out [expr {[info exists ::env(SPARE_CHANNEL_LEAVE_OUT)] ? $::env(SPARE_CHANNEL_LEAVE_OUT) : ""}]
lassign [::spare_packing $leave_out] channel_packing channel_rows channel_width channel_area
if {$channel_rows > $group_rows || $channel_width > $group_width} {
  error "spare_cells: a channel group does not fit the footprint of a full group"
}

# free stretches of each row
# Macros, blocks, pads and placement blockages are taken out of the rows, halos included.
set obstacles {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "BLOCK" && ![string match PAD* $type]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::spare_subtract {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span from to
    if {$high <= $from || $low >= $to} {
      lappend result $span
      continue
    }
    if {$low > $from} {
      lappend result [list $from $low]
    }
    if {$high < $to} {
      lappend result [list $high $to]
    }
  }
  return $result
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [$site getWidth]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 0]}]
set row_y {}
set row_origin {}
set row_orient {}
set row_site {}
set free {}
foreach row $rows {
  lassign $row y x_low x_high top orient site
  set spans [list [list $x_low $x_high]]
  foreach obstacle $obstacles {
    lassign $obstacle ox_low oy_low ox_high oy_high
    if {$oy_high <= $y || $oy_low >= $top} continue
    set spans [::spare_subtract $spans $ox_low $ox_high]
  }
  if {[dict exists $free $y]} {
    dict set free $y [lsort -integer -index 0 [concat [dict get $free $y] $spans]]
  } else {
    lappend row_y $y
    dict set row_origin $y $x_low
    dict set row_orient $y $orient
    dict set row_site $y $site
    dict set free $y $spans
  }
}
set initial_free $free

proc ::spare_span_at {spans low high} {
  foreach span $spans {
    if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} {
      return $span
    }
  }
  return ""
}

# a footprint at row index and x, or "" where it does not fit
# It is a channel where its stretch is narrower than the least span across or along the rows.
proc ::spare_footprint {index x} {
  global row_y free group_rows group_width row_height min_span
  if {$index + $group_rows > [llength $row_y]} {
    return ""
  }
  set widest 0
  for {set row 0} {$row < $group_rows} {incr row} {
    set y [lindex $row_y [expr {$index + $row}]]
    if {$y != [lindex $row_y $index] + $row * $row_height} {
      return ""
    }
    set span [::spare_span_at [dict get $free $y] $x [expr {$x + $group_width}]]
    if {$span eq ""} {
      return ""
    }
    set widest [expr {max($widest, [lindex $span 1] - [lindex $span 0])}]
  }
  set height [expr {$group_rows * $row_height}]
  foreach direction {-1 1} {
    set next [expr {$direction < 0 ? $index - 1 : $index + $group_rows}]
    set expected [expr {[lindex $row_y $index] + ($direction < 0 ? -$row_height : $height)}]
    while {$next >= 0 && $next < [llength $row_y] && [lindex $row_y $next] == $expected} {
      if {[::spare_span_at [dict get $free [lindex $row_y $next]] $x [expr {$x + $group_width}]] eq ""} break
      set height [expr {$height + $row_height}]
      incr next $direction
      set expected [expr {$expected + $direction * $row_height}]
    }
  }
  set channel [expr {$widest < $min_span || $height < $min_span}]
  return [list $index $x $channel]
}

proc ::spare_center {footprint} {
  global row_y group_width group_rows row_height
  lassign $footprint index x
  return [list [expr {$x + $group_width / 2}] [expr {[lindex $row_y $index] + $group_rows * $row_height / 2}]]
}

# nearest footprint to a point, within a distance, in or out of channels
proc ::spare_nearest {px py limit in_channel} {
  global row_y free row_origin row_site group_width group_rows row_height
  set best ""
  set best_distance [expr {$limit + 1}]
  for {set index 0} {$index < [llength $row_y]} {incr index} {
    set cy [expr {[lindex $row_y $index] + $group_rows * $row_height / 2}]
    set dy [expr {abs($cy - $py)}]
    if {$dy > $limit} continue
    set y [lindex $row_y $index]
    set origin [dict get $row_origin $y]
    set site [dict get $row_site $y]
    foreach span [dict get $free $y] {
      lassign $span low high
      if {$high - $low < $group_width} continue
      set x [expr {min(max($px - $group_width / 2, $low), $high - $group_width)}]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {$x < $low} {
        incr x $site
      }
      if {$x + $group_width > $high} continue
      set distance [expr {$dy + abs($x + $group_width / 2 - $px)}]
      if {$distance >= $best_distance} continue
      set footprint [::spare_footprint $index $x]
      if {$footprint eq "" || [lindex $footprint 2] != $in_channel} continue
      set best $footprint
      set best_distance $distance
    }
  }
  return $best
}

proc ::spare_take {footprint} {
  global row_y free group_rows group_width
  lassign $footprint index x
  for {set row 0} {$row < $group_rows} {incr row} {
    set y [lindex $row_y [expr {$index + $row}]]
    dict set free $y [::spare_subtract [dict get $free $y] $x [expr {$x + $group_width}]]
  }
}

# groups on a grid of the pitch, each moved to the nearest free place outside channels
set core [$block getCoreArea]
set groups {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$pitch > 0 && $y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set footprint [::spare_nearest $x $y [expr {$pitch / 4}] 0]
    if {$footprint ne ""} {
      ::spare_take $footprint
      lappend groups $footprint
    }
  }
}
set grid_groups [llength $groups]

# every free stretch of the rows within reach of a group
# Sample points every 10 um on every second row. A point out of reach gets a group of its own,
# in a channel only where the level allows it and nothing else is within reach.
set step [expr {10 * $dbu}]
set uncovered {}
for {set index 0} {$index < [llength $row_y]} {incr index 2} {
  set y [lindex $row_y $index]
  foreach span [dict get $initial_free $y] {
    lassign $span low high
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend uncovered [list $x [expr {$y + $row_height / 2}]]
    }
  }
}
proc ::spare_reached {points footprint} {
  global reach
  lassign [::spare_center $footprint] cx cy
  set left {}
  foreach point $points {
    lassign $point px py
    if {abs($px - $cx) + abs($py - $cy) > $reach} {
      lappend left $point
    }
  }
  return $left
}
foreach footprint $groups {
  set uncovered [::spare_reached $uncovered $footprint]
}

# a point out of reach: of the free places near five targets around it, the one that reaches
# the most points still out of reach
# The points are taken in order of rows, so the targets lie above and beside the point.
proc ::spare_best {px py in_channel} {
  global reach uncovered
  set far [expr {$reach * 9 / 10}]
  set half [expr {$far / 2}]
  set best ""
  set best_left 0
  foreach {dx dy} [list 0 $far $far 0 $half $half -$half $half 0 0] {
    set footprint [::spare_nearest [expr {$px + $dx}] [expr {$py + $dy}] $reach $in_channel]
    if {$footprint eq ""} continue
    lassign [::spare_center $footprint] cx cy
    if {abs($px - $cx) + abs($py - $cy) > $reach} continue
    set left [llength [::spare_reached $uncovered $footprint]]
    if {$best eq "" || $left < $best_left} {
      set best $footprint
      set best_left $left
    }
  }
  return $best
}

set channel_groups 0
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] px py
  set footprint [::spare_best $px $py 0]
  if {$footprint eq "" && $channels_allowed} {
    set footprint [::spare_best $px $py 1]
    incr channel_groups
  }
  if {$footprint eq ""} {
    error [format "spare_cells: no free place for a group within %.0f um of (%.1f, %.1f)" \
      [expr {$reach / double($dbu)}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  }
  ::spare_take $footprint
  lappend groups $footprint
  set uncovered [::spare_reached $uncovered $footprint]
}

# cells, ties and power of each group
# Gates, ties and diodes are dont_touch, so that no repair resizes or removes them. The
# flip-flop is left free, because the tree builder stops on a dont_touch sink. Every group is
# fixed in place, since nothing pulls an unconnected cell and the placer would let it drift.
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
set number 0
foreach footprint $groups {
  lassign $footprint index x channel
  set prefix [format "spare_%02d" $number]
  set insts {}
  set kind [expr {$channel ? "channel" : "full"}]
  foreach entry [expr {$channel ? $channel_packing : $packing}] {
    lassign $entry role master width row offset
    set y [lindex $row_y [expr {$index + $row}]]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus FIRM
    dict set insts $role $inst
    puts $report [format "%s %s %d %.2f %.2f %s" ${prefix}_$role [$master getName] $number \
      [expr {($x + $offset) / double($dbu)}] [expr {$y / double($dbu)}] $kind]
  }

  set low_nets {}
  foreach role [lsort [dict keys $insts tie_low*]] {
    set net [odb::dbNet_create $block ${prefix}_[string map {tie_ ""} $role]]
    [[dict get $insts $role] findITerm L_LO] connect $net
    lappend low_nets $net
  }
  set high_nets {}
  foreach role [lsort [dict keys $insts tie_high*]] {
    set net [odb::dbNet_create $block ${prefix}_[string map {tie_ ""} $role]]
    [[dict get $insts $role] findITerm L_HI] connect $net
    lappend high_nets $net
  }

  set low_loads 0
  set high_loads 0
  foreach role [dict keys $insts] {
    set inst [dict get $insts $role]
    if {[string match tie* $role]} {
      $inst setDoNotTouch 1
      continue
    }
    if {[string match diode* $role]} {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      switch -- $pin {
        CLK { $iterm connect $clock_net }
        SCE { $iterm connect $scan_enable }
        SCD {}
        default {
          if {$pin in $::env(SPARE_TIE_HIGH_PINS)} {
            $iterm connect [lindex $high_nets [expr {$high_loads / $tie_fanout}]]
            incr high_loads
          } else {
            $iterm connect [lindex $low_nets [expr {$low_loads / $tie_fanout}]]
            incr low_loads
          }
        }
      }
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets $high_nets] {
    $net setDoNotTouch 1
  }
  incr number
}
close $report

puts [format "spare_cells: %d groups (%d on the grid, %d in channels), %d cells a group, %.1f um2 a group, %.1f um2 in all, %d x %.2f um" \
  [llength $groups] $grid_groups $channel_groups [llength $packing] [expr {$group_area / double($dbu) / $dbu}] \
  [expr {[llength $groups] * $group_area / double($dbu) / $dbu}] $group_rows [expr {$group_width / double($dbu)}]]
