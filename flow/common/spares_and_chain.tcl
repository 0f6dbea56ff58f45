# spare groups before the chain, so that it takes their flip-flops by place
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]
source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# supplies of the spares and the chain's lockup latch
# A global connection before the stitch leaves the latch, made after it, unconnected.
global_connect
