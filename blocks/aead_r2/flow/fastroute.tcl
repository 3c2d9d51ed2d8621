# Global routing layers

# Reserve less of Metal2 and Metal3 for pin access than the first revision does, because the
# region of the rounds overflowed the derated capacity by about 9,000 tracks, most of it within
# 30 um of the region's edge where every net between the rounds and the rest crosses
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5
