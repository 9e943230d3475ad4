source [file join [file dirname [info script]] geometry.tcl]

# TREE TIMING
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BRANCH BALANCE
# The leaf trees below the trunk and the gated branches below them come out
# of the tree builder up to 300 ps apart. Every branch is delayed to the
# arrival that 95% of the registers reach, one buffer a round, so that a
# few deep gated branches do not set the insertion delay of the whole top.
# Gates on one leaf net and in one 10 um square share their delay
# buffers. In top_route_3 one chain for each gate put 370 delay buffers
# beside the directory's gates, where the detailed router left 907 of its
# 909 violations.
source [file join [file dirname [info script]] .. common clock_balance.tcl]
source [file join [file dirname [info script]] clock_level.tcl]
set ::clock_leaf_pattern clk_*_leaf
balance_clock_branches clk 20 0.95 clock_delay 10

# BALANCE TO THE BANKS
level_to_banks post_cts clock_level
global_connect
detailed_placement

# PORT BUDGETS
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) \
  -verbose
detailed_placement
check_placement -verbose
