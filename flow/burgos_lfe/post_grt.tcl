source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common clock_balance.tcl]
source [file join [file dirname [info script]] clock_level.tcl]

# GLOBAL-ROUTE PARASITICS
# The tree was balanced on placement estimates. Routed, the register clock
# pins arrive 5 to 235 ps later (top_cts_2), so branches and levels are
# balanced again here, and every edit is routed before it is timed.
proc clock_edit_begin {} {
  global_route -start_incremental
}

proc clock_edit_end {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# TREE BALANCE
set ::clock_leaf_pattern clk_*_leaf
balance_clock_branches clk 20 0.95 route_delay
level_to_banks post_grt route_level
global_connect

# PORT BUDGETS
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing

# TIMING REPAIR
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
