# GLOBAL ROUTE LAYERS
# GRT_LAYER_ADJUST lists layer and adjustment pairs. The platform derates
# every layer by 0.25. M2 and M3 keep that margin for pin access; above them
# the spine's horizontal demand is the limit, and the detailed router needs
# less room there.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global router takes the top routing layer over a block as blocked when
# the layer under it is obstructed, so with M7 on top no net crossed a bank,
# and nets from the north pins went round through the channels. M8 is given
# to it with no capacity, which leaves M7 over the banks open and keeps every
# signal route on M7 or below. pre_drt.tcl sets M7 back as the top layer.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GRT_TOP_LAYER)
set_global_routing_layer_adjustment $::env(GRT_TOP_LAYER) 1.0
