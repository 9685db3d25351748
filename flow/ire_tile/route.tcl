# Tile routing

# Reserve more of Metal2, where the cells' pins are reached, than of the
# upper layers. Crowding Metal2 slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_routing_layers -signal Metal2-Metal4 -clock Metal3-Metal4
