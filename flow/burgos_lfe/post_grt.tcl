source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common clock_balance.tcl]
source [file join [file dirname [info script]] clock_level.tcl]

# GLOBAL-ROUTE PARASITICS
# The tree was balanced on placement estimates. Routed, the register clock
# pins arrive 5 to 235 ps later (top_cts_2), so branches and levels are
# balanced again here, and every edit is routed before it is timed. The
# few gcells over their capacity after the stage's rounds are left to the
# detailed router, so the incremental routes allow them too.
# Buffers go in on placement estimates: with global-route parasitics each
# insert_buffer routes its nets on its own, which took over 15 minutes for
# one round of 200 buffers. The edits of a round are routed together at
# its end.
proc clock_edit_begin {} {
  global_route -start_incremental
  estimate_parasitics -placement
}

proc clock_edit_end {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Incremental routes of nets that keep the double-spacing rule stopped in
# the maze router (GRT-0183, heap underflow on a clock delay net), so the
# rule is taken off the few long clock nets that kept it.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The detailed placer is set up before the first buffer goes in, since
# insert_buffer legalises through it (an unset placer stops it with SIGFPE).
clock_edit_begin
clock_edit_end
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# TREE BALANCE
set ::clock_leaf_pattern clk_*_leaf
set ::clock_delay_strong_loads 1
balance_clock_branches clk 20 0.95 route_delay 10
level_to_banks post_grt route_level
global_connect
