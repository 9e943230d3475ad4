# ROUTE CLEAN-UP, ONE ROUND
# The detailed router is bounded by DETAILED_ROUTE_END_ITERATION and leaves
# some violations. In a round, the signal nets of its violation report lose
# their wires and are routed again from their kept guides, in a route of at
# most ROUTE_CLEAN_ITERATIONS iterations. The router keeps every wire it is
# given, so only those nets move. A second route in the session of the
# first kept the first's view of the wires and moved nothing (a trial on the
# flow's small example design: 62 violations before and after, where a
# session of its own cleared them), so each round is a session of its own,
# and the make target (top-route) runs the rounds.
#
# ROUTE_CLEAN_IN and ROUTE_CLEAN_OUT are database names in RESULTS_DIR,
# ROUTE_CLEAN_IN_REPORT and ROUTE_CLEAN_OUT_REPORT the violation reports, and
# ROUTE_CLEAN_BLOCKED a file of cells whose pins had no access point.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CLEAN_IN).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set clean_block [ord::get_db_block]

# The router's options without its report, its bound and its report step
set clean_args {}
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                    OR_SEED -or_seed OR_K -or_k REPAIR_PDN_VIA_LAYER -repair_pdn_vias dbProcessNode -db_process_node} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend clean_args $flag $::env($var)
  }
}
if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN)} {
  lappend clean_args -disable_via_gen
}
# The level's own layer range, as the route stage gives it to the router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Signal nets of a violation report: those that it names, and with a margin
# of ROUTE_CLEAN_MARGIN_UM every net whose pins span a violation's box grown
# by the margin. Wires that only pass over a cell kept its pins from access
# in a first version, which took only the nets on the cells near a violation
# (DRT-1231 on a scan enable pin), so nets that cross the box go too. The
# cells of BLOCKED, whose pins lost access in an earlier attempt, count as
# violation boxes of their own. A violation between a net and a cell or the
# grid names only the one signal net.
proc clean_report_nets {block report margin {blocked {}}} {
  set names {}
  set boxes {}
  set count 0
  set f [open $report r]
  while {[gets $f line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      foreach src [split [string trim $srcs] " "] {
        if {[string match "net:*" $src]} {
          dict set names [string range $src 4 end] 1
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $f
  if {[llength $boxes] != $count} {
    error "route_clean: $count violations but [llength $boxes] boxes in $report"
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_clean: net $name of $report is not in the design"
    }
    dict set nets $net 1
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach name $blocked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route_clean: blocked cell $name is not in the design"
    }
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                        [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
  }
  if {$margin > 0 && [llength $boxes] > 0} {
    # Boxes in bins of 10 um, in database units
    set bin [expr {10 * $dbu}]
    set grown {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set g [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                  [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
      for {set i [expr {[lindex $g 0] / $bin}]} {$i <= [lindex $g 2] / $bin} {incr i} {
        for {set j [expr {[lindex $g 1] / $bin}]} {$j <= [lindex $g 3] / $bin} {incr j} {
          dict lappend grown "$i,$j" $g
        }
      }
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      set b [$net getTermBBox]
      set nx0 [$b xMin]; set ny0 [$b yMin]; set nx1 [$b xMax]; set ny1 [$b yMax]
      set hit 0
      for {set i [expr {$nx0 / $bin}]} {!$hit && $i <= $nx1 / $bin} {incr i} {
        for {set j [expr {$ny0 / $bin}]} {!$hit && $j <= $ny1 / $bin} {incr j} {
          if {![dict exists $grown "$i,$j"]} continue
          foreach g [dict get $grown "$i,$j"] {
            lassign $g gx0 gy0 gx1 gy1
            if {$nx0 <= $gx1 && $nx1 >= $gx0 && $ny0 <= $gy1 && $ny1 >= $gy0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        dict set nets $net 1
      }
    }
  }
  set signal {}
  foreach net [dict keys $nets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend signal $net
  }
  return [list $count $signal]
}

set in_report $::env(ROUTE_CLEAN_IN_REPORT)
set out_report $::env(ROUTE_CLEAN_OUT_REPORT)
if {![file exists $in_report]} {
  error "route_clean: no violation report $in_report"
}
set iterations $::env(ROUTE_CLEAN_ITERATIONS)
set margin $::env(ROUTE_CLEAN_MARGIN_UM)
set blocked {}
if {[info exists ::env(ROUTE_CLEAN_BLOCKED)] && [file exists $::env(ROUTE_CLEAN_BLOCKED)]} {
  set f [open $::env(ROUTE_CLEAN_BLOCKED) r]
  set blocked [lsort -unique [split [string trim [read $f]] "\n"]]
  close $f
}
lassign [clean_report_nets $clean_block $in_report $margin $blocked] violations nets
puts "route_clean: $violations violations before, [llength $blocked] blocked cells, [llength $nets] signal nets to route again"

if {[llength $nets] == 0} {
  error "route_clean: the violations of $in_report name no signal net"
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out_report -droute_end_iter $iterations {*}$clean_args -verbose 1
if {![file exists $out_report]} {
  error "route_clean: the router wrote no report $out_report"
}
if {![design_is_routed]} {
  error "route_clean: unrouted nets are left"
}
lassign [clean_report_nets $clean_block $out_report 0] violations nets
puts "route_clean: $violations violations after"
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_CLEAN_OUT).odb
