set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# Over a tile only the open third of M6 runs east to west, in bands of 1.92 um. The router's
# cells of 0.57 um count about half of a band's tracks, so M6 is given no further reduction.
set_global_routing_layer_adjustment M6 0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
