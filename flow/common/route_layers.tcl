# Metal2 is kept lightly loaded, because crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# repair after global routing sees every mode
source $::env(PROJECT)/flow/common/test_modes.tcl
