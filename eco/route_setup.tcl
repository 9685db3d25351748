# Top routing setup

# Set the top's routing layers and reserves, as its ECO stages do
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-Metal3 0.20
set_global_routing_layer_adjustment Metal4-TopMetal1 0.10
set ::ire_fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set ::ire_diode_cell sg13g2_antennanp
