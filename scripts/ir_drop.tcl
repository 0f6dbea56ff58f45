# static IR drop of each rail of one level at the typical corner
# Of a cell in two libraries the last one read gives the power, so the recipe names the
# typical libraries last. The others stay for the SDC's driving cells.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

# wire and via resistance of the kit
# The database keeps the platform's fitted estimates on Metal1 to Metal5 (1.37 ohm a square on
# Metal1 against the kit's 0.135), which hold for narrow signal wires and not for rails and straps.
# Every layer therefore takes its figure from the technology LEF.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set resistances {}
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    dict set resistances $layer $ohms
  }
}
close $lef
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $resistances [$layer getName]]} {
    error "ir_drop: $::env(TECH_LEF) gives no resistance of [$layer getName]"
  }
}
puts "ir_drop: resistances $resistances"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach {net pad} $::env(RAILS) {
  set volts [expr {$net eq "VSS" ? 0.0 : $::env(SUPPLY_VOLTAGE)}]
  set_pdnsim_net_voltage -net $net -voltage $volts
  set sources $::env(OUT_DIR)/$net.vsrc
  set vsrc [open $sources w]
  set count 0
  if {$pad eq "straps"} {
    # a partition is fed along its top-layer supply pins
    # The Metal1 rail ends at the partition's sides are pins as well, and the solver would hold
    # them at the supply, but nothing joins them at the top. Only the pins on the top layer
    # (the TopMetal1 straps) are sources, with a point every strap width.
    set boxes {}
    set top 0
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level > $top} {
            set top $level
            set boxes {}
          }
          if {$level == $top} {
            lappend boxes $box
          }
        }
      }
    }
    foreach box $boxes {
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      set upright [expr {[$box getDY] > [$box getDX]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set start [expr {($upright ? [$box yMin] : [$box xMin]) / double($dbu) + $width / 2.0}]
      set end [expr {($upright ? [$box yMax] : [$box xMax]) / double($dbu)}]
      for {set at $start} {$at <= $end} {set at [expr {$at + $width}]} {
        if {$upright} {
          puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $at $width $volts]
        } else {
          puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $at $y $width $volts]
        }
        incr count
      }
    }
    close $vsrc
    if {$count == 0} {
      error "ir_drop: $net has no pin"
    }
    puts "ir_drop: $net fed at [llength $boxes] pins on [[[lindex $boxes 0] getTechLayer] getName], $count points"
  } else {
    # the top is fed at the core-side edge of its supply pads
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $pad} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
      set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set x [expr {[$box xMax] / double($dbu) - 5.0}] }
        1 { set x [expr {[$box xMin] / double($dbu) + 5.0}] }
        2 { set y [expr {[$box yMax] / double($dbu) - 5.0}] }
        3 { set y [expr {[$box yMin] / double($dbu) + 5.0}] }
      }
      puts $vsrc [format "%.2f, %.2f, 70, %.3f" $x $y $volts]
      incr count
    }
    close $vsrc
    if {$count == 0} {
      error "ir_drop: no $pad pad feeds $net"
    }
  }
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}
