read_db $::env(ODB_FILE)

# an edit of the database before it is written, for the scan check's bad input
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# physical-only cells (pads' bond openings, corners, fillers, supply pads) carry no logic
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
