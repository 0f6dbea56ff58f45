# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The band between the south ring side and each partition is kept free of the core grid's
# TopMetal1 straps, which would stop short at the partition. pdn_feeds.tcl lifts the blockage
# and runs the partition's own supply pins down to the ring there.
set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "electrode"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer TopMetal1] \
    [$box xMin] [expr {$core_bottom - [ord::microns_to_dbu 60.0]}] [$box xMax] [$box yMin]
}

# core grid and ring, fed by the core supply pads on every edge
# The ring's sides stand 5 um apart, the kit's space beside a TopMetal2 line wider than 5 um
# over a run of more than 50 um (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {20.0} -spacings {5.0} \
  -core_offsets {6.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 20.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions bring their own grid with supply pins on TopMetal1. The top's TopMetal2
# straps cross them, and this grid only adds the vias.
define_pdn_grid -name partition_grid -macro -cells electrode -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4: Metal5 straps cross them and rise to TopMetal1
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_*} -halo {0.0 0.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
