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

# GATE DRIVE
# The clones above keep the ICGx1 of their original: clone_1 of
# u_spine_ctl.u_result_gate drove its 9 registers over 50 um with 254 ps at
# SS, and the registers behind such clones had up to 167 ps at TT in
# top_signoff_3. A gate that drives registers alone takes the size that the
# clock plan gives a direct gate, and a gate that drives a tree is at least
# ICGx5: the ICGx1 of u_dir.g_data[0] gave 103 ps at the root buffer of its
# tree (placement estimate at SS, top_route_6 probe).
set small_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks 0
  set direct 1
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set direct 0
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {!$sinks} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [dbu_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  if {$direct && ($sinks > 8 || $span > 30.0)} {
    set size $large_gate
  } elseif {[regexp {^ICGx[123]_} $master]} {
    set size $small_gate
  } else {
    continue
  }
  if {[$size getName] eq $master} continue
  $inst swapMaster $size
  incr resized
}
puts "post_cts: $resized clock gates resized"

# LONG CLOCK NETS
# No load of a tree net more than 40 um from its driver, and no tree buffer
# driving more than 6 buffers or gates. In the probe on the clocked top of
# top_route_6 this took 246 repeaters and brought the worst input slew of
# the tree builder's buffers from 306 ps to 103 ps at SS (placement
# estimate), with 29 inputs over 45 ps against 368; 40 um and 8 loads left
# 62 over, and 30 um took 318 repeaters.
source [file join [file dirname [info script]] clock_repeat.tcl]
set repeaters [clock_repeat_nets [clock_repeat_tree_nets {tck pclk}] 40 6 BUFx12f_ASAP7_75t_L]
puts "post_cts: $repeaters clock repeaters"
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
set ::clock_delay_strong_loads 1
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
