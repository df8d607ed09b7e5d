# ==========================================================================
# route.tcl
# Routing layers and global-route capacity
# ==========================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 takes most of the cell pin access, so it gives up the most
# capacity to keep detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
