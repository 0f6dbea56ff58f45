# Pad ring and core ring corrections of bpm_chip, on the database after the metal-only patch
#
# 1. The kit's IOVDD pad breaks Cont spacing (Cnt.b) where another pad abuts its east side. Each
#    ADC group's IOVDD pad moves 10 um west with its bond pad, and an I/O filler closes the new
#    gap, as beside the core supply pads. Its signal pads stay where they are.
# 2. The core ring's two TopMetal2 sides on the north and south stood 3 um apart over their whole
#    length, against the kit's 5 um beside a line wider than 5 um (TM2.bR). The inner side (VSS)
#    moves 2 um towards the core, with its TopVia2 arrays, and the VSS straps that end at its
#    outer edge follow it.
# 3. A pad strap that took in a grid strap beside it could grow past the 30 um that TopMetal1
#    and TopMetal2 allow without a slit (Slt.c). Such a strap is cut back to 30 um from the side
#    that holds the grid strap, and the TopVia2 columns that no longer fit on it are removed.
#
# Every box that a step changes, before and after, is written to CORRECTED_AREAS with the layers
# that may differ in it, for the GDS comparison with the base.

read_db $::env(CORRECTION_ODB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set areas [open $::env(CORRECTED_AREAS) w]
puts $areas "# written by flow/bpm_chip/ring_correction.tcl: x0 y0 x1 y1 (um) layers reason"

proc um {value} {
  return [ord::microns_to_dbu $value]
}
proc fmt {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
# A moved cell's layout reaches up to 0.62 um past its outline, so its areas are 1 um wider. A
# bond pad keeps metal fill 7 um away, and the fill copied from the base loses its shapes of up
# to 5 um that reach into that margin, so a bond pad's areas are 13 um wider.
proc area {x0 y0 x1 y1 layers reason {margin 1.0}} {
  if {$layers eq "all"} {
    set grow [um $margin]
    set x0 [expr {$x0 - $grow}]
    set y0 [expr {$y0 - $grow}]
    set x1 [expr {$x1 + $grow}]
    set y1 [expr {$y1 + $grow}]
  }
  puts $::areas "[fmt $x0] [fmt $y0] [fmt $x1] [fmt $y1] $layers $reason"
}

# 1. IOVDD pads of the ADC groups
set shift [um 10.0]
set fillers {{sg13g2_Filler10000 50.0} {sg13g2_Filler4000 20.0} {sg13g2_Filler2000 10.0}
             {sg13g2_Filler1000 5.0} {sg13g2_Filler400 2.0} {sg13g2_Filler200 1.0}}

# instances of the south pad row, as x intervals
proc south_row {} {
  set row {}
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match "sg13g2_IOPad*" $name] && ![string match "sg13g2_Filler*" $name]
        && ![string match "sg13g2_Corner" $name]} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$::core yMin]} continue
    lappend row [list [$box xMin] [$box xMax] $inst]
  }
  return [lsort -integer -index 0 $row]
}

# the free intervals of the south row between x0 and x1
proc free_intervals {x0 x1} {
  set free {}
  set x $x0
  foreach entry [south_row] {
    lassign $entry left right
    if {$right <= $x0 || $left >= $x1} continue
    if {$left > $x} {
      lappend free [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < $x1} {
    lappend free [list $x $x1]
  }
  return $free
}

proc fill_gap {x0 x1 y prefix} {
  set x $x0
  set count 0
  foreach filler $::fillers {
    lassign $filler master width
    set step [um $width]
    while {$x + $step <= $x1} {
      set inst [odb::dbInst_create $::block [$::db findMaster $master] "${prefix}_[incr count]"]
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      # the filler's supply pins join the ring's nets as every other pad cell's do
      foreach iterm [$inst getITerms] {
        set net [$::block findNet [string toupper [[$iterm getMTerm] getName]]]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          error "ring_correction: $master pin [[$iterm getMTerm] getName] has no supply net"
        }
        $iterm connect $net
        $iterm setSpecial
      }
      incr x $step
    }
  }
  if {$x != $x1} {
    error "ring_correction: gap [fmt $x0] to [fmt $x1] um not closed by fillers"
  }
  return $count
}

set db [ord::get_db]
set pads_moved 0
set fillers_removed 0
set fillers_added 0
foreach k {0 1 2 3} {
  set pad [$block findInst pad_iovdd_adc$k]
  set bond [$block findInst IO_BOND_pad_iovdd_adc$k]
  if {$pad eq "NULL" || $bond eq "NULL"} {
    error "ring_correction: no pad_iovdd_adc$k or its bond pad"
  }
  if {[[$pad getMaster] getName] ne "sg13g2_IOPadIOVdd"} {
    error "ring_correction: pad_iovdd_adc$k is a [[$pad getMaster] getName]"
  }
  set old [$pad getBBox]
  set x0 [$old xMin]
  set x1 [$old xMax]
  set y [$old yMin]
  # the neighbour on the east must be the group's first signal pad, abutting
  set east {}
  foreach entry [south_row] {
    if {[lindex $entry 0] == $x1} {
      set east [lindex $entry 2]
    }
  }
  if {$east eq "" || [[$east getMaster] getName] ne "sg13g2_IOPadIn"} {
    error "ring_correction: pad_iovdd_adc$k has no abutting input pad on its east side"
  }
  # fillers under the new place go, the pad and its bond pad move
  set removed_left $x0
  foreach entry [south_row] {
    lassign $entry left right inst
    if {$right <= $x0 - $shift || $left >= $x0} continue
    if {![string match "sg13g2_Filler*" [[$inst getMaster] getName]]} {
      error "ring_correction: [$inst getName] stands where pad_iovdd_adc$k moves"
    }
    set removed_left [expr {min($removed_left, $left)}]
    odb::dbInst_destroy $inst
    incr fillers_removed
  }
  foreach inst [list $pad $bond] {
    set box [$inst getBBox]
    set from [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x_inst y_inst
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x_inst - $shift}] $y_inst
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    area [expr {min([lindex $from 0], [$box xMin])}] [lindex $from 1] [expr {max([lindex $from 2], [$box xMax])}] \
      [lindex $from 3] all "[$inst getName] moved 10 um west" [expr {$inst eq $bond ? 13.0 : 1.0}]
  }
  # the gaps on both sides are closed again
  foreach gap [free_intervals $removed_left [expr {$x1 + [um 1.0]}]] {
    lassign $gap g0 g1
    incr fillers_added [fill_gap $g0 $g1 $y IO_FILL_IO_SOUTH_adc${k}_[expr {int(round([ord::dbu_to_microns $g0]))}]]
    area $g0 $y $g1 [expr {$y + [um 180.0]}] all "I/O fillers beside pad_iovdd_adc$k"
  }
  incr pads_moved
}
puts "ring_correction: $pads_moved IOVDD pads moved 10 um west with their bond pads, $fillers_removed fillers removed, $fillers_added placed"

# 2. the inner TopMetal2 side of the core ring, south and north
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set ring_move [um 2.0]
set vss [$block findNet VSS]

proc via_box {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  set boxes [$via getBoxes]
  set names {}
  foreach shape $boxes {
    lappend names [[$shape getTechLayer] getName]
  }
  return [list [expr {[$box xMin]}] [expr {[$box yMin]}] [expr {[$box xMax]}] [expr {[$box yMax]}] $names]
}

set sides {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $topmetal2 || [$box getWireShapeType] ne "RING"} continue
    if {[$box xMax] - [$box xMin] <= [$box yMax] - [$box yMin]} continue
    set side [expr {[$box yMax] < [$core yMin] ? "south" : "north"}]
    lappend sides [list $swire $box $side]
  }
}
if {[llength $sides] != 2 || [lindex $sides 0 2] eq [lindex $sides 1 2]} {
  error "ring_correction: the VSS ring has [llength $sides] TopMetal2 sides along the north and south, not one on each"
}
set vias_moved 0
set straps_followed 0
foreach entry $sides {
  lassign $entry swire box side
  set dy [expr {$side eq "south" ? $ring_move : -$ring_move}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  # the edge that faces the core, where the VSS pad straps end
  set core_edge [expr {$side eq "south" ? $y1 : $y0}]
  # TopVia2 arrays on the side, and VSS TopMetal1 straps that end at its core edge
  set vias {}
  set straps {}
  foreach other [$vss getSWires] {
    foreach shape [$other getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        if {$vx < $x0 || $vx > $x1 || $vy <= $y0 || $vy >= $y1} continue
        lassign [via_box $shape] b0 b1 b2 b3 layers
        if {"TopVia2" ni $layers} continue
        lappend vias [list $other $shape]
        continue
      }
      if {[$shape getTechLayer] ne $topmetal1 || [$shape getWireShapeType] eq "RING"} continue
      if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1} continue
      if {($side eq "south" && [$shape yMax] == $core_edge && [$shape yMin] < $core_edge)
          || ($side eq "north" && [$shape yMin] == $core_edge && [$shape yMax] > $core_edge)} {
        lappend straps [list $other $shape]
      }
    }
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $topmetal2 $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}] RING
  # the side is also a shape of the VSS port, which moves with it
  set pin_shapes 0
  foreach bterm [$vss getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] ne $topmetal2 || [$shape xMin] != $x0 || [$shape yMin] != $y0
            || [$shape xMax] != $x1 || [$shape yMax] != $y1} continue
        odb::dbBox_destroy $shape
        odb::dbBox_create $bpin $topmetal2 $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]
        incr pin_shapes
      }
    }
  }
  if {$pin_shapes != 1} {
    error "ring_correction: the VSS ring side ($side) is $pin_shapes shapes of the VSS port, not one"
  }
  area $x0 [expr {min($y0, $y0 + $dy)}] $x1 [expr {max($y1, $y1 + $dy)}] TopMetal2,TopVia2,TopMetal1 \
    "VSS ring side ($side) moved 2 um towards the core"
  foreach pair $vias {
    lassign $pair other shape
    lassign [$shape getViaXY] vx vy
    set via [$shape getBlockVia]
    if {$via eq "NULL"} {
      set via [$shape getTechVia]
    }
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $other $via $vx [expr {$vy + $dy}] $type
    incr vias_moved
  }
  foreach pair $straps {
    lassign $pair other shape
    set s0 [$shape xMin]
    set t0 [$shape yMin]
    set s1 [$shape xMax]
    set t1 [$shape yMax]
    if {$side eq "south"} {
      set t1 [expr {$t1 + $dy}]
    } else {
      set t0 [expr {$t0 + $dy}]
    }
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $other $topmetal1 $s0 $t0 $s1 $t1 $type
    incr straps_followed
  }
}
puts "ring_correction: [llength $sides] VSS ring sides moved 2 um towards the core, $vias_moved TopVia2 arrays moved, $straps_followed TopMetal1 straps lengthened 2 um"

# 3. pad straps wider than 30 um
set slit_width [um 30.0]
set topvia2 [$tech findLayer TopVia2]
set straps_cut 0
set vias_removed 0
set wide {}
foreach net [list $vss [$block findNet VDD]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "RING"} continue
      set layer [$box getTechLayer]
      if {$layer ne $topmetal1 && $layer ne $topmetal2} continue
      if {[$box xMax] - [$box xMin] <= $slit_width || [$box yMax] - [$box yMin] <= $slit_width} continue
      lappend wide [list $net $swire $box]
    }
  }
}
foreach entry $wide {
  lassign $entry net swire box
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$y1 > [$core yMin] && $y0 < [$core yMax]} {
    error "ring_correction: a [$layer getName] strap of [$net getName] wider than 30 um beside the core rows, [fmt $x0] [fmt $y0]"
  }
  # the side that a narrower strap of the same net runs along is kept
  set keep {}
  set cuts {}
  foreach other [$net getSWires] {
    foreach shape [$other getWires] {
      if {[$shape isVia]} {
        lassign [via_box $shape] b0 b1 b2 b3 layers
        if {"TopVia2" ni $layers} continue
        if {$b2 <= $x0 || $b0 >= $x1 || $b3 <= $y0 || $b1 >= $y1} continue
        lappend cuts [list $shape $b0 $b2]
        continue
      }
      if {[$shape getTechLayer] ne $layer || [$shape xMax] - [$shape xMin] >= $slit_width} continue
      if {[$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
      if {[$shape xMin] == $x0} {
        lappend keep left
      } elseif {[$shape xMax] == $x1} {
        lappend keep right
      }
    }
  }
  set keep [lsort -unique $keep]
  if {$keep eq "left"} {
    set n0 $x0
    set n1 [expr {$x0 + $slit_width}]
  } elseif {$keep eq "right"} {
    set n0 [expr {$x1 - $slit_width}]
    set n1 $x1
  } else {
    error "ring_correction: the [$layer getName] strap of [$net getName] at [fmt $x0] [fmt $y0] is [fmt [expr {$x1 - $x0}]] um wide with no grid strap along one side ($keep)"
  }
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $n0 $y0 $n1 $y1 $type
  area $x0 $y0 $x1 $y1 TopMetal1,TopVia2,TopMetal2 "[$net getName] [$layer getName] strap cut back to 30 um"
  incr straps_cut
  foreach cut $cuts {
    lassign $cut shape b0 b2
    if {$b0 >= $n0 && $b2 <= $n1} continue
    odb::dbSBox_destroy $shape
    incr vias_removed
  }
}
puts "ring_correction: $straps_cut straps cut back to 30 um, $vias_removed TopVia2 arrays removed from them"

close $areas
write_db $::env(CORRECTION_ODB_OUT)
