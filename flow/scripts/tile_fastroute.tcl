# north-south layers of the spine
# The tile's wiring is north-south in and beside the spine, and the east-west
# layers carry little, so the vertical layers keep more of their tracks than
# the stock 25% cut allows.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
