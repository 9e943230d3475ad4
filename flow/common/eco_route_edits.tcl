# ROUTING ECO EDITS
# Sourced by eco.tcl in place of its repairs when ECO_EDITS names this file.
# ECO_ROUTE_PLAN lists the nets that threshold swaps left over a slew limit
# (eco_route_plan.py): kind (data or clock), driver, and the loads over the
# limit, as sign-off names the pins. Each such net gets a buffer that drives
# those loads:
# - a data net: BUFx6f in SLVT, halfway from the driver to the loads'
#   centre, so that the long wire is cut in two;
# - a clock net: BUFx12f in SLVT at the loads' centre, so that the loads
#   far from the clock gate hang on a short net of their own.
# Every cell placed before keeps its place: they are LOCKED while the new
# buffers are legalised, and PLACED again after.

proc eco_db_name {name} {
  # Sign-off names a pin with plain brackets; the database escapes them.
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set eco_plan [open $::env(ECO_ROUTE_PLAN)]
set eco_items [split [string trim [read $eco_plan]] "\n"]
close $eco_plan
set eco_block [ord::get_db_block]
set eco_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_locked {}
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend eco_locked $inst
  }
}
# A second pass counts on from the first pass's highest buffer number, so
# that the name prefixes of the two passes differ.
set eco_count 0
foreach inst [$eco_block getInsts] {
  if {[regexp {^eco_slew_([0-9]+)$} [$inst getName] - index] && $index > $eco_count} {
    set eco_count $index
  }
}
set eco_first $eco_count
foreach item $eco_items {
  if {[string trim $item] eq ""} continue
  if {[llength $item] < 3} {
    error "eco_route_edits: unparsed plan line '$item'"
  }
  set loads [lassign $item kind driver]
  if {$kind ni {data clock}} {
    error "eco_route_edits: unknown kind $kind in '$item'"
  }
  set inst [$eco_block findInst $driver]
  if {$inst eq "NULL"} {
    error "eco_route_edits: no driver $driver"
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    error "eco_route_edits: $driver drives no net"
  }
  set places {}
  set pins {}
  foreach load $loads {
    set name [eco_db_name $load]
    set slash [string last / $name]
    set load_inst [$eco_block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$load_inst eq "NULL"} {
      error "eco_route_edits: no cell for the load $load"
    }
    set iterm [$load_inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$net getName]} {
      error "eco_route_edits: $load is not a load of [$net getName]"
    }
    lappend places [$load_inst getLocation]
    lappend pins [get_pins $name]
  }
  lassign [eco_centre $places] x y
  if {$kind eq "data"} {
    lassign [$inst getLocation] dx dy
    set x [expr {($x + $dx) / 2.0}]
    set y [expr {($y + $dy) / 2.0}]
    set cell BUFx6f_ASAP7_75t_SL
  } else {
    set cell BUFx12f_ASAP7_75t_SL
  }
  incr eco_count
  set location [list [expr {$x / $eco_dbu}] [expr {$y / $eco_dbu}]]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location $location -buffer_name eco_slew_$eco_count -net_name eco_slew_net_$eco_count
  puts "eco_route_edits: $kind net [$net getName]: $cell eco_slew_$eco_count at $location um drives [llength $pins] of its loads"
}
if {$eco_count == $eco_first} {
  error "eco_route_edits: the plan lists no net"
}
foreach inst $eco_locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}
