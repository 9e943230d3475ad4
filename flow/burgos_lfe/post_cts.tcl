source [file join [file dirname [info script]] geometry.tcl]

# TREE TIMING
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLONED CLOCK GATES
# The tree builder can clone a clock gate whose registers lie far apart, and
# then leaves the clone's clock pin unconnected. The clone takes its clock
# from the nearest leaf net of the trunk's column trees, and the balance
# below delays it like any other branch.
set column_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_column*_leaf_net [$inst getName]]} continue
  lappend column_leaves [list [$inst findITerm Y] [[$inst findITerm Y] getNet]]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  lassign [$clock_pin getAvgXY] - x y
  set nearest ""
  set best 1e30
  foreach leaf $column_leaves {
    lassign $leaf driver net
    lassign [$driver getAvgXY] - dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no leaf net for the clock pin of [$inst getName]"
  }
  $clock_pin connect $nearest
  puts [format "post_cts: %s takes its clock from %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$best / $micron}]]
}
global_connect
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
