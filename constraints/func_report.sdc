# functional timing as sign-off reads it
# The flow's functional constraints leave scan_en free, so that repair also sees the shift paths
# and gives them hold delay. Its reports of the functional mode hold scan_en low, as the
# functional mode does on silicon.
set_case_analysis 0 [get_ports scan_en]
