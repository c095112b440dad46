# Every layer but M6 is reduced by 0.15, not the platform's 0.25. With 0.25 the channel
# between tile rows 1 and 2 beside the tx box was full on M2, M4 and M6, and top run 31's
# global route stage left 58 overflow; with 0.15 from the first route the same tree routed
# with none, and setup +8.4 ps and hold +2.3 ps after the stage's repair (top_route_34p).
# TOP_GRT_ADJUSTMENT sets another value.
set adjustment [expr {[info exists ::env(TOP_GRT_ADJUSTMENT)] ? $::env(TOP_GRT_ADJUSTMENT) : 0.15}]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
# M6 is the only layer across the tiles, in bands of 1.92 um that the router counts in full
# now that it reads the tiles as cells. With the same 0.25 reduction as the other layers,
# global routing ended with 53,772 overflow, against 34,222 without (top_route_fix_1 and 2).
set_global_routing_layer_adjustment M6 0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
