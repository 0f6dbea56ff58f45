set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# partitions in a row along the south edge, electrode 0 at the west
# Their positions snap up to the 0.48 um site grid, so each one is placed from the east edge
# of the one before it, and the channel is the whole number of sites within the 30 um limit
# (29.76 um).
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set channel [expr {floor(30.0 / $site) * $site}]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "electrode"} continue
  $inst getName
}]]
set x $core_left
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set x [expr {[ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]] + $channel}]
}

# Top memories sit against the north edge of the core in R0, so their pins face the
# logic of the strip below them. The gate table is next to the slot timer, the two
# sums banks next to the averager.
set memory_x {
  RM_IHPSG13_1P_256x16_c2_bm_bist 1200
  RM_IHPSG13_1P_256x64_c2_bm_bist 2300
  RM_IHPSG13_1P_256x32_c2_bm_bist 3150
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $memory_x [$master getName]]} continue
  set height [ord::dbu_to_microns [$master getHeight]]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_left + [dict get $memory_x [$master getName]]}] [expr {$core_top - $height}]] \
    -orientation R0
}
