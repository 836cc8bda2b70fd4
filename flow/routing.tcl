# =============================================================================
# routing.tcl : routing layers and global route capacity
# =============================================================================

# M8 and M9 belong to the top's power grid
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 gives half its tracks to the pins of the cells, and M3 the vias that
# reach them
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20
