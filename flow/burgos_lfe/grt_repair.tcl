# WIRE CAPACITANCE
# The extracted top of top_route_4 had 11 to 30% more capacitance than the
# global-route estimate on the nets of its worst path, whose setup slack
# fell from +13 ps here to -71 ps at sign-off. The repair counts the routing
# layers' capacitance 25% above the platform's values.
set wire_cap_factor 1.25
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line - layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$wire_cap_factor * $capacitance}]
    puts [format "grt_repair: %s capacitance %.4f fF/um" $layer [expr {$wire_cap_factor * $capacitance}]]
    incr scaled
  }
}
close $rc_file
if {$scaled != 6} {
  error "grt_repair: found $scaled of the six routing layers M2 to M7 in setRC.tcl"
}

# PORT BUDGETS
# The SDC is read again on the balanced tree, so that the port delays count
# from the mean clock arrival at the registers.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -global_routing

# TIMING REPAIR
# The library's slew and capacitance limits with the margins. A cut of every
# wire at 120 um, for the selector's req_addr[7] D wire of 183 um (336 ps of
# slew at top_grt_10), put 4,539 buffers on 3,449 nets and read -56.5 ps of
# setup after the repair against -54.1 ps without it (top_grt_probe_3), so
# wires are not cut here.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The paths that bind, before the repair
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1

# Setup repair at this stage runs about 15 moves a minute at the top, and
# its worst path stopped moving after 890 of them (top_route_1), so the
# moves are bounded by GRT_SETUP_ITERATIONS. Buffer removal took a long
# wire's buffer out there and the worst slack fell from -44.8 to -75.8 ps,
# and the last-gasp pass left -143.4 ps on a bank's write data, so both are
# skipped. Hold is repaired after setup.
repair_timing_helper -setup -max_iterations $::env(GRT_SETUP_ITERATIONS) \
  -skip_buffer_removal -skip_last_gasp
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
