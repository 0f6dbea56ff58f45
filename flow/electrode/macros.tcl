set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

# tap banks by name, bank 0 first, and the baseline bank
set tap_banks {}
set baseline_bank ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_256x32* $master]} {
    lappend tap_banks [$inst getName]
  } elseif {[string match RM_IHPSG13_1P_256x32* $master]} {
    set baseline_bank [$inst getName]
  }
}
set tap_banks [lsort -dictionary $tap_banks]
if {[llength $tap_banks] != 4 || $baseline_bank eq ""} {
  error "expected 4 tap banks and 1 baseline bank, found $tap_banks and '$baseline_bank'"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size [lindex $tap_banks 0]] bank_width bank_height
lassign [macro_size $baseline_bank] baseline_width baseline_height

# vertical bands
# From north to south: bank 0, FIR U band, banks 1 and 2 back to back, FIR D band, bank 3,
# the south gap, then the baseline bank on the south edge. The two FIR bands share what is left.
# Banks 1 and 2 face each other with their unpinned edges, where the macro stops Metal2 30 nm and
# NWell 5 nm short, so abutted they leave a Metal2 gap and an NWell notch that break M2.b and
# NW.b1. A blocked strip of BANK_GAP keeps them apart.
set bank_gap $::env(BANK_GAP)
set fixed [expr {4 * $bank_height + $baseline_height + 6 * $halo + $bank_gap + $::env(SOUTH_GAP)}]
set fir_band [expr {($core_top - $fixed) / 2.0}]
set bank0_y [expr {$core_top - $bank_height}]
set bank1_y [expr {$bank0_y - 2 * $halo - $fir_band - $bank_height}]
set bank2_y [expr {$bank1_y - $bank_height - $bank_gap}]
set bank3_y [expr {$bank2_y - 2 * $halo - $fir_band - $bank_height}]

# pins of a macro lie on its bottom edge: R0 faces them south, MX north
# Banks sit on the west edge so that the east column stays free for the samples and the north pins.
place_macro -macro_name [lindex $tap_banks 0] -location [list 0 $bank0_y] -orientation R0
place_macro -macro_name [lindex $tap_banks 1] -location [list 0 $bank1_y] -orientation MX
place_macro -macro_name [lindex $tap_banks 2] -location [list 0 $bank2_y] -orientation R0
place_macro -macro_name [lindex $tap_banks 3] -location [list 0 $bank3_y] -orientation MX
place_macro -macro_name $baseline_bank -location {0 0} -orientation MX

# halos
# Hard blockages 15 um wide on the sides of each macro that face rows. The strip between banks 1
# and 2 is blocked from bank 1's halo.
foreach name [concat $tap_banks [list $baseline_bank]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo * $dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo * $dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo * $dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo * $dbu, [$core yMax])}]
  if {$name eq [lindex $tap_banks 1]} {
    set y0 [expr {[$box yMin] - round($bank_gap * $dbu)}]
  } elseif {$name eq [lindex $tap_banks 2]} {
    set y1 [$box yMax]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  $inst setPlacementStatus FIRM
}
