# The global router ran with a capacity-free layer above M7 (grt_layers.tcl).
# The detailed router gets the design's own layer range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set above 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > [$top getRoutingLevel]} {
      incr above
    }
  }
}
if {$above} {
  error "pre_drt: $above route guides above $::env(MAX_ROUTING_LAYER)"
}
