# ============================================================================
# fastroute.tcl - top routing layers and capacity
# ============================================================================

# The band carries some 1.8 m of wire. Under the platform's flat reduction
# of 0.25 a 77.76 um band left 216,799 overflow after ten extra iterations
# (route-2 trial). The upper layers keep more of their tracks
# for global routing; M2 and M3 keep the platform's reduction, since pin
# access crowds them.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
