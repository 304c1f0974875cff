# global routing capacity, set only before global routing

# Crowding Metal2 slows the detailed router most, so the global router gets
# less of it than of the upper layers. The placer reads these too and would
# inflate the cells by them, so they are left out of the floorplan.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
