set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# one corner in this session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# setup and hold at the enable and test pins of every clock gate
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
set pins [get_pins -of_objects $gates -filter "direction == input && name != CLK"]
if {[llength $gates] == 0 || [llength $pins] == 0} {
  puts "FAIL no clock gate in the design"
  exit 1
}
foreach {side word} {max setup min hold} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "gate $word: [llength $gates] gates, no timed path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "gate %s: %d gates, worst slack %.3f ns at %s" $word [llength $gates] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
