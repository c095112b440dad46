# TOP_GRT_ADJUSTMENT changes the reduction of every layer but M6 (0.15 cleared the channel's
# M2 and M4 in probe top_route_32p3)
set adjustment [expr {[info exists ::env(TOP_GRT_ADJUSTMENT)] ? $::env(TOP_GRT_ADJUSTMENT) : 0.25}]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
# M6 is the only layer across the tiles, in bands of 1.92 um that the router counts in full
# now that it reads the tiles as cells. With the same 0.25 reduction as the other layers,
# global routing ended with 53,772 overflow, against 34,222 without (top_route_fix_1 and 2).
set_global_routing_layer_adjustment M6 0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
