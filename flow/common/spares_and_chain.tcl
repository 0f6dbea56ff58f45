# spare groups before the chain, so that it takes their flip-flops by place
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
