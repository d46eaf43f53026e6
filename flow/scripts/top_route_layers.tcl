# The horizontal layers are short of tracks where the band narrows beside the
# ring memories, so their capacity is derated less than the platform's 0.25.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
