# ROUTING ECO: DETAILED ROUTE IN A SESSION OF ITS OWN
# Routes the nets without wires of ECO_ROUTE_DB (written by eco.tcl with the
# ECO's buffers placed and the changed nets' wires taken), on the level's
# layers with the blockages of its route stage, then fills and writes
# 6_1_fill.odb. The nets on the pins listed in ECO_RIPUP_FILE, one pin a
# line as the router names them, lose their wires first: the router stops
# on a pin without an access point (DRT-1231) even on a net that it was not
# given, and the make target lists that pin and runs this session again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_DB) [file rootname $::env(ECO_ROUTE_DB)].sdc
set block [ord::get_db_block]

set ripped 0
if {[file exists $::env(ECO_RIPUP_FILE)]} {
  set f [open $::env(ECO_RIPUP_FILE)]
  foreach pin [split [string trim [read $f]] "\n"] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route_fresh: no cell for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route_fresh: no net on the pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
    puts "eco_route_fresh: [$net getName] on $pin loses its wires"
  }
  close $f
}
# NETS IN VIOLATION
# The route stage's router is bounded at 15 iterations and can end with a
# few violations (top_route_10 kept 11 until its last iteration). The signal
# nets named in its report lose their wires too, a clock net only where no
# data net shares the violation, and are routed again here.
if {[info exists ::env(ECO_ROUTE_VIOLATIONS)] && $::env(ECO_ROUTE_VIOLATIONS) ne ""} {
  set f [open $::env(ECO_ROUTE_VIOLATIONS)]
  set report [read $f]
  close $f
  set taken 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line - sources]} continue
    set data {}
    set clocks {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route_fresh: no net $name from the violation report"
      }
      if {[$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $net
      } else {
        lappend data $net
      }
    }
    foreach net [expr {[llength $data] ? $data : $clocks}] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
        incr taken
        puts "eco_route_fresh: [$net getName] in the route stage's violations loses its wires"
      }
    }
  }
  puts "eco_route_fresh: $taken nets taken from [regexp -all -line {^\s*violation type:} $report] violations of the route stage"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route_fresh: $unrouted signal nets without wires ($ripped from the pin list)"

# The router's options as the flow's route stage gives them
set route_args {}
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $flag $::env($var)
  }
}
if {[info exists ::env(DISABLE_VIA_GEN)] && $::env(DISABLE_VIA_GEN)} {
  lappend route_args -disable_via_gen
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source_step_tcl PRE DETAIL_ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args -verbose 1
if {![design_is_routed]} {
  error "eco_route_fresh: unrouted nets are left"
}
set f [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $f]]
close $f
puts "eco_route_fresh: $violations violations in the router's report"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
