# ==============================================================================
# fastroute.tcl  Global routing layers and capacity adjustments
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back from global routing, heaviest where the cells' pins and
# the SRAM pin edges crowd Metal2. This keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
