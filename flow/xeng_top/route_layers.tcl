# ---------------------------------------------------------------------------
# route_layers.tcl: global routing capacity of the top's layers
# ---------------------------------------------------------------------------

# Every east-west top signal passes through the crossing under the PHY on
# M2, M4 and M6, and the stock reserve of a quarter of each layer left it
# several tracks short there. M4 and M6 carry no cell pins and keep the
# least.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
