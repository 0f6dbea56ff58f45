set core_right [expr {[[[ord::get_db_block] getCoreArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set column_start [expr {$core_right - $::env(EAST_COLUMN)}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# north edge, in the east column above the sample path
set_io_pin_constraint -region top:$column_start-$core_right \
  -pin_names [port_names $::env(PINS_NORTH)]

# south edge, east of the baseline bank, over the ADC pads
set adc_start [expr {$core_right / 2.0}]
set_io_pin_constraint -region bottom:$adc_start-$core_right -pin_names [port_names $::env(PINS_SOUTH)]
