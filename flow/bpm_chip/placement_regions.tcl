set block [ord::get_db_block]

# Registers that must sit next to their pads get a region each. The flat netlist keeps
# register names only, so the gates between them follow by the placer's wire pull.
proc place_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name holds $count instances"
}

# The SPI block sits at the west end of the north strip, beside its pads. The core reset
# synchronizer is left to the placer, because its release reaches every partition and a
# place at the west end costs the far partition 0.4 ns.
place_in_region spi {380 1830 900 2098} {u_core.u_spi.*}

# result transmitter at the foot of the east column, above the result pads
place_in_region result_transmitter {4100 382 4340 700} {u_core.u_transmitter.*}
