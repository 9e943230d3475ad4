source [file join [file dirname [info script]] geometry.tcl]

# CLOCK TRUNK
# clk enters at the middle of the north edge, drops through the centre
# channel to the middle of the spine and runs west and east along it. Each
# half splits at its midpoint into taps at the centres of its two bank
# columns and a tap at its end of the die, where the request and response
# port registers sit. Repeaters stand at most 80 um apart on every segment.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_spacing 80.0
set repeaters 0

proc trunk_buffer {name x y input} {
  upvar trunk_master master block block
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  return $output
}

# A buffered wire from one point to another, in x then y, that returns the
# net at its far end.
proc trunk_segment {name from to input} {
  upvar repeater_spacing spacing repeaters count
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set run [expr {abs($x2 - $x1)}]
    if {$along <= $run} {
      set x [expr {$x1 + ($x2 > $x1 ? $along : -$along)}]
      set y $y1
    } else {
      set x $x2
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - $run)}]
    }
    set net [uplevel 1 [list trunk_buffer "${name}_$step" $x $y $net]]
    incr count
  }
  return $net
}

# GATE CLONES
# A clock gate whose registers stand under several bank columns, such as the
# spine's write bus and result registers, gets one clone for each further
# column with at least 16 of them. Each clone takes the same enable and is
# placed at the middle of its registers. With one gate the
# tree builder ran a single tree 400 um along the spine, whose far leaves
# came 400 ps late at global route (hold -406 ps on u_spine_ctl.wr_addr).
set clone_min_sinks 16
set column_x {}
foreach bank [lrange [top_banks] 0 3] {
  set box [[lindex $bank 1] getBBox]
  lappend column_x [expr {([dbu_um [$box xMin]] + [dbu_um [$box xMax]]) / 2.0}]
}
proc nearest_column {x column_x} {
  set best 0
  for {set column 1} {$column < [llength $column_x]} {incr column} {
    if {abs([lindex $column_x $column] - $x) < abs([lindex $column_x $best] - $x)} {
      set best $column
    }
  }
  return $best
}
set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    dict lappend groups [nearest_column [dbu_um $x] $column_x] $iterm
  }
  lassign [$gate getLocation] gate_x
  set home [nearest_column [dbu_um $gate_x] $column_x]
  dict for {column sinks} $groups {
    if {$column == $home || [llength $sinks] < $clone_min_sinks} continue
    set name "[$gate getName]_column$column"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      set input [[$gate findITerm $pin] getNet]
      if {$input ne "NULL"} {
        [$clone findITerm $pin] connect $input
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_column$column"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $clone setPlacementStatus PLACED
    puts [format "clock gate %s: clone %s for %d registers under column %d" [$gate getName] $name [llength $sinks] $column]
    incr clones
  }
}
global_connect
puts "clock gates: $clones clones"

# SINKS
# Every clock pin on the port's net, bank pins apart. Clock gates and lockup
# latches count with the flops.
set clock_net [[$block findBTerm clk] getNet]
set bank_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "lfe_bank"} {
    lappend bank_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
foreach iterm [concat $bank_pins $flop_pins] {
  $iterm disconnect
}

# TRUNK
set middle [expr {$die_width / 2.0}]
set quarter [expr {$die_width / 4.0}]
set root [trunk_segment clk_drop [list $middle $die_height] [list $middle $spine_middle] $clock_net]
set branches [dict create \
  west [trunk_segment clk_west [list $middle $spine_middle] [list $quarter $spine_middle] $root] \
  east [trunk_segment clk_east [list $middle $spine_middle] [list [expr {$die_width - $quarter}] $spine_middle] $root]]

# TAPS
set taps {}
set banks [top_banks]
for {set column 0} {$column < 4} {incr column} {
  set box [[lindex $banks $column 1] getBBox]
  set x [expr {([dbu_um [$box xMin]] + [dbu_um [$box xMax]]) / 2.0}]
  set side [expr {$x < $middle ? "west" : "east"}]
  set branch_x [expr {$side eq "west" ? $quarter : $die_width - $quarter}]
  set net [trunk_segment clk_column$column [list $branch_x $spine_middle] [list $x $spine_middle] [dict get $branches $side]]
  lappend taps [list column$column $x $net]
}

# The end taps serve the port registers at the west and east ends, and are
# built only where some register is nearer to them than to a column tap.
proc nearest_tap {x positions} {
  set best ""
  set best_distance Inf
  foreach {name tap_x} $positions {
    if {abs($tap_x - $x) < $best_distance} {
      set best $name
      set best_distance [expr {abs($tap_x - $x)}]
    }
  }
  return $best
}

set end_west [expr {$channel_west + 10.0}]
set end_east [expr {$die_width - $channel_west - 10.0}]
set positions [list west_end $end_west east_end $end_east]
foreach tap $taps {
  lappend positions [lindex $tap 0] [lindex $tap 1]
}
set sink_taps {}
foreach iterm $flop_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([dbu_um [$box xMin]] + [dbu_um [$box xMax]]) / 2.0}]
  lappend sink_taps [nearest_tap $x $positions]
}
if {"west_end" in $sink_taps} {
  lappend taps [list west_end $end_west \
    [trunk_segment clk_west_end [list $quarter $spine_middle] [list $end_west $spine_middle] [dict get $branches west]]]
}
if {"east_end" in $sink_taps} {
  lappend taps [list east_end $end_east \
    [trunk_segment clk_east_end [list [expr {$die_width - $quarter}] $spine_middle] [list $end_east $spine_middle] [dict get $branches east]]]
}

# Bank clock pins hang on their column's tap net itself, because the bank's
# own tree stands in for the tree that the top's registers get below the tap.
foreach iterm $bank_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([dbu_um [$box xMin]] + [dbu_um [$box xMax]]) / 2.0}]
  foreach tap $taps {
    lassign $tap name tap_x net
    if {[string match column* $name] && abs($tap_x - $x) < 1.0} {
      $iterm connect $net
    }
  }
}

# The top's clock pins go to the nearest tap, each through a leaf net of its
# own that the tree builder balances.
set leaf_nets {}
set counts {}
foreach iterm $flop_pins name $sink_taps {
  if {![dict exists $leaf_nets $name]} {
    set tap_x [lindex [lsearch -inline -index 0 $taps $name] 1]
    set net [lindex [lsearch -inline -index 0 $taps $name] 2]
    dict set leaf_nets $name [trunk_buffer clk_${name}_leaf $tap_x $spine_middle $net]
  }
  $iterm connect [dict get $leaf_nets $name]
  dict incr counts $name
}

foreach tap $taps {
  set name [lindex $tap 0]
  puts [format "clock tap %-9s at x %6.1f: %5d register clock pins" $name [lindex $tap 1] \
    [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
puts "clock trunk: $repeaters repeaters, [llength $bank_pins] bank clock pins on the column taps"

# The tree builder works on the listed nets only, so the trunk stays as
# placed here. Nets behind clock gates, and the pclk and tck nets, get a tree
# only when listed.
#
# DIRECT GATES
# A clock gate with at most 16 registers within a box of 80 um half
# perimeter, and nothing else on its output, drives them itself: it gets no
# tree and stands at the middle of its registers. The tree builder gave each
# of the directory's 144 gates of 8 registers a root and two leaf buffers
# (432 BUFx12f), which packed x 260 to 282 um, y 100 to 140 um of the spine,
# where the detailed router left 88 of its 90 violations in top_route_4.
# ICGx1 and ICGx2 give 100 ps of slew into 11.5 fF at TT, so such a gate
# becomes ICGx5 (26 ps, 46 ps into 23 fF) for up to 8 registers within
# 30 um and ICGx8DC (16 ps, 28 ps into 23 fF) otherwise. A limit of 50 um
# left 115 of the directory's gates, whose registers span up to 52 um, to
# the tree builder, and with ICGx8DC above 40 um the gates, then stacked at
# the middle of their registers, raised the directory's densest 10 um
# square to 0.65. With ICGx5 up to 60 um the directory's registers read up
# to 81 ps at TT, 131 of them over 60 ps (top_signoff_3); with ICGx8DC the
# worst of these nets fell from 72 ps to 57 ps at SS in a probe on the
# clocked top of top_route_6 (placement estimate).
# These branches come out early, and the balance below the tree delays them
# at their roots, where neighbouring gates share the delay buffer.
#
# A gate stands on one of its registers, the nearest to their middle whose
# 5 um square holds fewer than two direct gates. At the middle itself, the
# directory's gates, whose registers share one middle, stacked 38 gates and
# 55 of their delay buffers in 8 x 8 um at x = 274 um, y = 130 um, a cell
# density of 0.76, and 827 of the router's 839 violations after its sixth
# iteration lay in that square and one other like it (top_route_6).
set direct_max_sinks 16
set direct_site_um 5.0
set direct_site_gates 2
set gate_sites {}
proc direct_gate_place {sinks sites site_um site_gates} {
  set sum_x 0.0
  set sum_y 0.0
  set places {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend places [list $x $y]
  }
  set mid_x [expr {$sum_x / [llength $sinks]}]
  set mid_y [expr {$sum_y / [llength $sinks]}]
  set ranked {}
  foreach place $places {
    lassign $place x y
    lappend ranked [list [expr {hypot($x - $mid_x, $y - $mid_y)}] $x $y]
  }
  set site [expr {round($site_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set chosen ""
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate - x y
    set key [expr {int($x) / $site}],[expr {int($y) / $site}]
    if {![dict exists $sites $key] || [dict get $sites $key] < $site_gates} {
      set chosen [list $x $y $key]
      break
    }
  }
  if {$chosen eq ""} {
    lassign [lindex [lsort -real -index 0 $ranked] 0] - x y
    set chosen [list $x $y [expr {int($x) / $site}],[expr {int($y) / $site}]]
  }
  lassign $chosen x y key
  dict incr sites $key
  return [list [expr {round($x)}] [expr {round($y)}] $sites]
}
set direct_max_span_um 80.0
set small_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set direct_gates 0
set direct_registers 0
set tree_nets [lmap net [dict values $leaf_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  set direct 1
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![[[$iterm getInst] getMaster] isSequential]} {
      set direct 0
    }
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    lappend sinks $iterm
  }
  if {$direct && [llength $sinks] > 0} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [dbu_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    set direct [expr {[llength $sinks] <= $direct_max_sinks && $span <= $direct_max_span_um}]
  } else {
    set direct 0
  }
  if {!$direct} {
    lappend tree_nets [$gated getName]
    continue
  }
  if {[llength $sinks] <= 8 && $span <= 30.0} {
    $inst swapMaster $small_gate
  } else {
    $inst swapMaster $large_gate
  }
  lassign [direct_gate_place $sinks $gate_sites $direct_site_um $direct_site_gates] x y gate_sites
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr direct_gates
  incr direct_registers [llength $sinks]
}
puts "clock gates: $direct_gates drive their $direct_registers registers without a tree"
puts "clock gates: at most [tcl::mathfunc::max 0 {*}[dict values $gate_sites]] direct gates in a $direct_site_um um square"
foreach port {pclk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts "clock trunk: [llength $tree_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -clk_nets [join $tree_nets " "]]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M4 and M5 at about 20, so the builder sizes the tree for M5.
set_wire_rc -clock -layer M5
