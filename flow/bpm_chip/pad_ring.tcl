# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows, 140 um in from the die edge (seal ring and bond pad)
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# Each ADC group's signal pads are centred under its partition, which repeats every 929.76 um
# from x = 380 (a 29.76 um channel on the 0.48 um site grid), to the nearest micrometre of the
# pad sites. The groups keep the board's order at the 80 um pad pitch. The kit's IOVDD pad
# breaks Cont spacing where another pad abuts its east side, so each group's IOVDD pad stands
# 10 um west of its first signal pad.
set pad_pitch 80
set south {}
foreach k {0 1 2 3} {
  set x [expr {round(380 + 929.76 * $k) + 90}]
  lappend south iovdd_adc$k [expr {$x - 10}]
  incr x $pad_pitch
  foreach pad [list adc${k}_d5 adc${k}_d4 adc${k}_d3 adc${k}_dco \
                 adc${k}_d2 adc${k}_d1 adc${k}_d0 iovss_adc$k] {
    lappend south $pad $x
    incr x $pad_pitch
  }
}

# result group right after electrode 3
set x 3990
foreach pad {iovdd_result res_d7 res_d6 res_d5 res_d4 res_clk res_frame
             res_d3 res_d2 res_d1 res_d0 iovss_result} {
  lappend south $pad $x
  incr x $pad_pitch
}

# core supplies in the gaps between the ADC groups
lappend south vdd_south01 1200 vss_south01 1290 vdd_south 2130 vss_south 2220 \
  vdd_south23 3060 vss_south23 3150

set west {vdd_west 560 vss_west 650 vdd_west1 1000 vss_west1 1090
          iovss_west 1390 iovdd_west 1480
          rst_n 1570 spi_miso 1650 spi_mosi 1730 spi_csn 1810 spi_sck 1890
          vdd_west2 1980 vss_west2 2070}
set north {vdd_north0 900 vss_north0 990 turn_mark 1800 iovss_north 2230 core_clk 2320
           iovdd_north 2410 vdd_north 3400 vss_north 3490 vdd_north2 4150 vss_north2 4240}
set east {vdd_east 560 vss_east 650 iovdd_east 1000
          scan_out0 1090 scan_out1 1170 scan_out2 1250 scan_out3 1330 scan_out4 1410
          scan_in0 1490 scan_in1 1570 scan_in2 1650 scan_in3 1730 scan_in4 1810
          scan_en 1890 test_mode 1970 iovss_east 2060}

# Supply pads are not in the netlist: they are made here from the kit's cells.
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss
                    iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
foreach {row pads} [list IO_SOUTH $south IO_WEST $west IO_NORTH $north IO_EAST $east] {
  foreach {name location} $pads {
    set kind [lindex [split $name _] 0]
    if {[dict exists $supply_masters $kind]} {
      place_pad -row $row -location $location -master [dict get $supply_masters $kind] pad_$name
    } else {
      place_pad -row $row -location $location pad_$name
    }
  }
}

place_corners sg13g2_Corner

# Core supply pads stand 10 um off their neighbours, because some of the kit's supply
# pads break its rules where they abut another pad. Fillers close every gap.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) pad_* -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)]

remove_io_rows

# The ports sit on the bond pads, and the bond pads reach TopMetal1 too. Each port's shape
# moves to TopMetal1, because no signal may run above it.
set block [ord::get_db_block]
set port_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
      }
    }
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
  }
}
