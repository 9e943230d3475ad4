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

# BANK EDGES
# A bank's abstract leaves the band between its obstructions and its north
# edge open on the bank's layers. The routed bank reaches further into that
# band than its tree-stage abstract says (obstructions to 99.527 um against
# 99.383 um of its 99.9 um height), so the top routes nothing there: the
# band of each bank is blocked on M1 to M6 before the detailed route. The
# bank's pins lie on its south edge, outside the band.
set tech [ord::get_db_tech]
set bank_layers [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
# A database that has the bands already (the ECO stage's) keeps them.
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set kept "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
}
set bands 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set top 0
  foreach box [$master getObstructions] {
    set top [expr {max($top, [$box yMax])}]
  }
  set height [$master getHeight]
  if {$top == 0 || $top >= $height} {
    error "pre_drt: no open band above the obstructions of [$master getName]"
  }
  set outline [$inst getBBox]
  set band [expr {$height - $top}]
  switch [$inst getOrient] {
    R0 - MY {
      set y0 [expr {[$outline yMax] - $band}]
      set y1 [$outline yMax]
    }
    MX - R180 {
      set y0 [$outline yMin]
      set y1 [expr {[$outline yMin] + $band}]
    }
    default {
      error "pre_drt: bank [$inst getName] in orientation [$inst getOrient]"
    }
  }
  foreach layer $bank_layers {
    if {[dict exists $kept "[$layer getName] [$outline xMin] $y0 [$outline xMax] $y1"]} continue
    odb::dbObstruction_create $block $layer [$outline xMin] $y0 [$outline xMax] $y1
  }
  incr bands
}
puts "pre_drt: the north band of $bands banks blocked on M1 to M6"
