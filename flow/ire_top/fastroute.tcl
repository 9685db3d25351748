# Top global routing layers

# Keep 30% of Metal2 and Metal3 for pin access in the cell rows. Metal4 and
# above carry no cell pins at the top and are its only layers over the
# SRAMs and tiles, so they keep 15%.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
