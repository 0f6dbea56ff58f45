# Metal2 is kept lightly loaded, because crowding it there slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# partition edge antennas
# The partition's abstract gives the gate and diffusion area at each pin, but not the wire
# behind it, so a diode goes beside each input pin of a partition that a standard cell drives,
# and beside each gate that a partition drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
set diode_count 0

proc ::add_diode {block master net x y} {
  set name "partition_diode_$::diode_index"
  incr ::diode_index
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach iterm [$diode getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $net
    }
  }
}
set ::diode_index 0
set pad_nets {}
set south_nets {}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(PARTITION_MASTER)} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set driven_by_cell 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isPad]} {
          set driven_by_cell 1
        }
      }
      # A pad's output pin states no diffusion area, so a pad-driven input gets its diode and
      # stays on the lowest metals. Long TopMetal1 runs between the pad row and the partitions
      # broke the ratio, and Metal4 and Metal5 runs alone reached 243.
      if {!$driven_by_cell} {
        lappend pad_nets [$net getName]
      }

      # just outside the partition edge that carries the pin
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + 1000}]
      } else {
        # No rows lie south of a partition, so the diode lands in a channel far from a south
        # pin. Kept to Metal2 and Metal3, the net joins the diode before Metal4 is made.
        set y [expr {[$box yMin] - 5000}]
        if {$driven_by_cell} {
          lappend south_nets [$net getName]
        }
      }
      ::add_diode $block $diode_master $net $x $y
      incr diode_count
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        set sink_inst [$sink getInst]
        if {[[$sink_inst getMaster] isBlock] || [[$sink_inst getMaster] isPad]} continue
        lassign [$sink_inst getLocation] x y
        ::add_diode $block $diode_master $net $x $y
        incr diode_count
      }
    }
  }
}
# The pad nets run from the south pad row straight into the partitions' south pins. With
# Metal4 and Metal5 open to them, two ADC data nets reached cumulative ratios of 244 and 272
# on Metal4, so like the other south nets they stay on Metal2 and Metal3, where they meet
# their diodes before any upper metal is made.
set_net_routing -layers Metal2-Metal3 [get_nets $pad_nets]
if {[llength $south_nets]} {
  set_net_routing -layers Metal2-Metal3 [get_nets $south_nets]
}
puts "partition edge antennas: $diode_count diodes, [llength $pad_nets] pad nets kept on Metal2 and Metal3"

# weak drivers of the scan enable
# Repair leaves size-1 inverters on the long scan_en nets into the partitions, which the diodes
# below then freeze. Sign-off times scan_en into each partition's ADC domain in the functional
# mode, and there one of them took 1.2 ns. The last inverter or buffer before each partition's
# scan_en pin becomes size 4 where it drives that pin alone. Stages further back also feed the
# top's scan flip-flops, whose hold repair grew from 218 to 582 cells when they were made faster.
set resized 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock] || [string match RM_* [[$partition getMaster] getName]]} continue
  set iterm [$partition findITerm scan_en]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match partition_diode_* [[$load getInst] getName]]} {
      incr loads
    }
  }
  set inst [$driver getInst]
  if {$loads != 1 || [string match hold* [$inst getName]]} continue
  if {[regexp {^sg13g2_(inv|buf)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 4} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
    incr resized
  }
}
puts "scan enable: $resized weak drivers made size 4"

# A repair buffer after global routing would leave the diode on the driver's side of the net
# (once at a partition's adc_rst_n, ratio 249), so the nets with a diode are not touched again.
set diode_nets {}
foreach inst [$block getInsts] {
  if {![string match partition_diode_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set diode_nets [$net getName] 1
    }
  }
}
set_dont_touch [get_nets [dict keys $diode_nets]]
puts "partition edge antennas: [dict size $diode_nets] nets with a diode kept as they are"

global_connect
detailed_placement

# repair after global routing sees every mode
source $::env(PROJECT)/flow/common/test_modes.tcl
