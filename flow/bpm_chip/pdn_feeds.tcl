set block [ord::get_db_block]
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]

# ring sides along the north and south rows, by net
set rings {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $topmetal2 || [$box getWireShapeType] ne "RING"} continue
      set side [expr {[$box yMax] < [$core yMin] ? "south" : "north"}]
      dict set rings $net_name $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set ring_height [expr {[lindex [dict get $rings VSS south] 3] - [lindex [dict get $rings VSS south] 1]}]

# the grid's TopVia2 array for a 2.2 um strap across a ring side
set cut NULL
foreach via [$block getVias] {
  if {[string match "via6_7_2200_${ring_height}_*" [$via getName]]} {
    set cut $via
  }
}
if {$cut eq "NULL"} {
  error "pdn_feeds: the grid has no TopVia2 array for a 2.2 um strap across the ring"
}
set cut_pitch [ord::microns_to_dbu 4.0]
set cut_margin [ord::microns_to_dbu 1.1]

# TopVia2 columns already on the ring sides, one box each
# A new column goes in only where it keeps the cut spacing to all of them: where the grid's own
# strap already joins the ring, a second column would overlap its cuts.
set topvia2 [$tech findLayer TopVia2]
set ::cut_space [$topvia2 getSpacing]
proc via_cuts {via x y} {
  set cuts {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne "TopVia2"} continue
    lappend cuts [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  if {$cuts eq {}} {
    return {}
  }
  lassign [lindex $cuts 0] left bottom right top
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  return [list $left $bottom $right $top]
}
set ::ring_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set column [via_cuts $via {*}[$box getViaXY]]
      if {$column ne {}} {
        lappend ::ring_cuts $column
      }
    }
  }
}
proc add_cut {swire via x y} {
  lassign [via_cuts $via $x $y] left bottom right top
  foreach column $::ring_cuts {
    lassign $column x0 y0 x1 y1
    if {$x0 < $right + $::cut_space && $x1 > $left - $::cut_space
        && $y0 < $top + $::cut_space && $y1 > $bottom - $::cut_space} {
      return
    }
  }
  odb::dbSBox_create $swire $via $x $y STRIPE
  lappend ::ring_cuts [list $left $bottom $right $top]
}

# a pad's supply rail on one layer, the one nearest the core edge at core_y
proc pad_rail {inst pin_name layer core_y} {
  set transform [$inst getTransform]
  set best {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} continue
      set rect [$shape getBox]
      $transform apply $rect
      if {[$rect dx] < [ord::microns_to_dbu 50]} continue
      set distance [expr {abs(([$rect yMin] + [$rect yMax]) / 2 - $core_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return [lrange $best 1 end]
}

# partition pins, run down to the south ring
# Each TopMetal1 supply pin of a partition is extended over the ring and joins its own net's
# side by TopVia2, so that the south pads feed the partitions from below as well as through
# the TopMetal2 straps.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $topmetal1} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "electrode"} continue
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    lassign [dict get $rings $net_name south] ring_left ring_bottom ring_right ring_top
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin getTechLayer] ne $topmetal1} continue
        set rect [$pin getBox]
        $transform apply $rect
        odb::dbSBox_create $swire $topmetal1 [$rect xMin] $ring_bottom [$rect xMax] \
          [expr {[$rect yMin] + [ord::microns_to_dbu 2.0]}] STRIPE
        add_cut $swire $cut [expr {([$rect xMin] + [$rect xMax]) / 2}] \
          [expr {($ring_bottom + $ring_top) / 2}]
      }
    }
  }
}

# supply pads of the north and south rows
# The ring's north and south sides are TopMetal2, and pdngen joins only the pads of the west
# and east rows to it. Each supply pad here gets two 30 um straps from its rail to its net's
# ring side: VDD on TopMetal2 into the outer side, VSS on TopMetal1 under the outer side and
# up into the inner one by TopVia2.
set strap_width [ord::microns_to_dbu 30.0]
set strap_inset [ord::microns_to_dbu 5.0]
set strap_gap [ord::microns_to_dbu 10.0]
set strap_space [ord::microns_to_dbu 2.0]
set strap_least [ord::microns_to_dbu 4.0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} continue
  set side [expr {[$box yMax] <= [$core yMin] ? "south" : "north"}]
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set layer [expr {$net_name eq "VDD" ? $topmetal2 : $topmetal1}]
  set core_y [expr {$side eq "south" ? [$core yMin] : [$core yMax]}]
  lassign [pad_rail $inst [string tolower $net_name] $layer $core_y] rail_left rail_bottom rail_right rail_top
  lassign [dict get $rings $net_name $side] ring_left ring_bottom ring_right ring_top
  if {$side eq "south"} {
    set y0 $rail_bottom
    set y1 $ring_top
  } else {
    set y0 $ring_bottom
    set y1 $rail_top
  }
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set pieces {}
  set x0 [expr {[$box xMin] + $strap_inset}]
  foreach piece {0 1} {
    lappend pieces [list $x0 [expr {$x0 + $strap_width}]]
    set x0 [expr {$x0 + $strap_width + $strap_gap}]
  }

  # A strap of the same net that ends beside a piece is taken into it, to avoid a notch, and the
  # piece keeps its 30 um from that side: TopMetal1 and TopMetal2 need a slit above 30 um
  # (Slt.c).
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getWireShapeType] eq "RING"} continue
      if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
      set widened {}
      foreach piece $pieces {
        lassign $piece left right
        if {[$shape xMin] < $left && [$shape xMax] > $left - $strap_space && [$shape xMax] < $right} {
          set left [$shape xMin]
          set right [expr {$left + $strap_width}]
        }
        if {[$shape xMax] > $right && [$shape xMin] < $right + $strap_space && [$shape xMin] > $left} {
          set right [$shape xMax]
          set left [expr {$right - $strap_width}]
        }
        lappend widened [list $left $right]
      }
      set pieces $widened
    }
  }

  # The pad's obstruction covers its whole face, so a strap stays within the rail's width.
  set clipped {}
  foreach piece $pieces {
    lassign $piece left right
    lappend clipped [list [expr {max($left, $rail_left)}] [expr {min($right, $rail_right)}]]
  }
  set pieces $clipped

  # Straps of the other net on the same layer cross here: the pieces step around them.
  foreach swire [[$block findNet $other] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
      if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
      set keep_out_left [expr {[$shape xMin] - $strap_space}]
      set keep_out_right [expr {[$shape xMax] + $strap_space}]
      set cut_pieces {}
      foreach piece $pieces {
        lassign $piece left right
        if {$keep_out_right <= $left || $keep_out_left >= $right} {
          lappend cut_pieces $piece
          continue
        }
        if {$keep_out_left - $left >= $strap_least} {
          lappend cut_pieces [list $left $keep_out_left]
        }
        if {$right - $keep_out_right >= $strap_least} {
          lappend cut_pieces [list $keep_out_right $right]
        }
      }
      set pieces $cut_pieces
    }
  }

  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach piece $pieces {
    lassign $piece x0 x1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    if {$net_name eq "VSS"} {
      set y [expr {($ring_bottom + $ring_top) / 2}]
      for {set x [expr {$x0 + $cut_margin}]} {$x <= $x1 - $cut_margin} {incr x $cut_pitch} {
        add_cut $swire $cut $x $y
      }
    }
  }
}
