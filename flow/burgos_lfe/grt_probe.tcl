# Global route of the clocked top as it stands, to judge a change before the
# flow's route stage: overflow by round, the worst slack of each corner with
# global-route parasitics in the flow's mode, the overflow by 25 um column,
# and the congestion picture of the spine.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] geometry.tcl]
set out $::env(PROBE_DIR)
file mkdir $out

# CLOCK ARRIVALS AT PLACEMENT
# The register clock pins' arrival at SS with the tree's own wire estimate, as
# the tree step balanced them, to compare with global-route parasitics.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_pins {}
foreach pin [get_pins */CLK] {
  if {[llength [get_property $pin clocks]] > 0} {
    lappend clock_pins $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lfe_bank" *] -filter "name == clk"] {
  lappend clock_pins $pin
}
set placed_arrival [dict create]
foreach pin $clock_pins {
  dict set placed_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
}

source [file join [file dirname [info script]] pre_grt.tcl]
set start [clock seconds]
global_route -allow_congestion -congestion_iterations $::env(PROBE_ROUNDS) \
  -congestion_report_file [file join $out overflow.rpt] -verbose
puts "grt_probe: global route took [expr {[clock seconds] - $start}] s"

# OVERFLOW BY COLUMN
set columns {}
set total 0
set stream [open [file join $out overflow.rpt]]
while {[gets $stream line] >= 0} {
  if {[regexp {violation type: (\S+)} $line -> direction]} continue
  if {[regexp {overflow:(\d+)} $line -> overflow]} continue
  if {[regexp {bbox = \(([0-9.]+),} $line -> x]} {
    set key [format "%s %3d" $direction [expr {int($x / 25) * 25}]]
    dict incr columns $key $overflow
    incr total $overflow
  }
}
close $stream
set report [open [file join $out columns.rpt] w]
puts $report "overflow by 25 um column after $::env(PROBE_ROUNDS) rounds: $total"
foreach key [lsort [dict keys $columns]] {
  puts $report [format "%-22s %6d" $key [dict get $columns $key]]
}
close $report
puts [exec cat [file join $out columns.rpt]]

# TIMING
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set report [open [file join $out timing.rpt] w]
puts $report [format "setup WNS slow %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold WNS fast %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $out hold.rpt]
puts [exec cat [file join $out timing.rpt]]

# CLOCK ARRIVALS AFTER GLOBAL ROUTE
set report [open [file join $out clock.rpt] w]
set changes {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set before [dict get $placed_arrival $name]
  set after [get_property $pin arrival_max_rise]
  if {$before eq "" || $after eq "" || $before eq "INF" || $after eq "INF"} continue
  set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  lappend changes [list [expr {$after - $before}] $before $after $name $driver]
}
set changes [lsort -real -index 0 $changes]
set count [llength $changes]
set sum_before 0
set sum_after 0
foreach change $changes {
  set sum_before [expr {$sum_before + [lindex $change 1]}]
  set sum_after [expr {$sum_after + [lindex $change 2]}]
}
puts $report [format "%d clock pins, mean arrival %.1f ps at placement, %.1f ps after global route" \
  $count [expr {$sum_before / $count}] [expr {$sum_after / $count}]]
foreach quantile {0 0.01 0.1 0.5 0.9 0.99 1} {
  set index [expr {min($count - 1, int($quantile * $count))}]
  puts $report [format "change at quantile %4.2f: %7.1f ps" $quantile [lindex $changes $index 0]]
}
puts $report "largest changes (change, placement, global route, pin, driver):"
foreach change [lrange [lreverse $changes] 0 19] {
  puts $report [format "%7.1f %7.1f %7.1f %s %s" {*}$change]
}
close $report
puts [exec cat [file join $out clock.rpt]]
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > [file join $out setup_paths.rpt]
report_checks -path_delay min -group_path_count 2 -digits 1 > [file join $out hold_paths.rpt]

write_guides [file join $out route.guide]
write_db [file join $out 5_1_probe.odb]

# PICTURE
if {[info commands save_image] ne ""} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area [list 0 [expr {$spine_bottom - 30}] $die_width [expr {$spine_top + 30}]] \
    -resolution 0.5 [file join $out congestion.png]
}
