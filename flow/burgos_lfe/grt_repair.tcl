# PORT BUDGETS
# The SDC is read again on the balanced tree, so that the port delays count
# from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing

# TIMING REPAIR
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
