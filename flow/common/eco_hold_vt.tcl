# HOLD BY THRESHOLD SWAPS
# Hold misses left on the extracted routed level are repaired by swaps to a
# slower threshold of the same cell (SLVT to LVT to RVT), which keep each
# cell's outline and pins, so that no wire moves. The cells of a missing
# path's data part are taken from its start, the launching register
# included, up to the cell before the capturing register; clock tree cells
# are never swapped. A swap stands only where the worst setup slack through
# the cell's output stays at or over eco_hold_setup_floor and the path's
# hold slack rises; otherwise it is undone. Slack is in the SDC's unit (ps).

# The next slower threshold of a kit cell, or "" for an RVT cell
proc eco_hold_slower {master} {
  if {[regexp {^(.*_ASAP7_75t)_SL$} $master - base]} {
    return ${base}_L
  }
  if {[regexp {^(.*_ASAP7_75t)_L$} $master - base]} {
    return ${base}_R
  }
  return ""
}

# Hold slack of the worst path into an endpoint pin
proc eco_hold_end_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Setup slack of the worst path through a pin
proc eco_hold_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Repairs hold misses under target by swaps; at most rounds passes over
# at most max_paths missing endpoints. Returns the number of swaps.
proc eco_hold_vt {target setup_floor rounds max_paths} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried {}
    set ends [find_timing_paths -path_delay min -group_path_count $max_paths \
                -endpoint_path_count 1 -slack_max $target]
    if {![llength $ends]} {
      break
    }
    set round_swaps 0
    foreach path_end $ends {
      set path [$path_end path]
      set end_pin [[$path_end vertex] pin]
      set end_inst [get_cells -of_objects $end_pin]
      set end_name [get_full_name $end_inst]
      foreach pin [$path pins] {
        if {[eco_hold_end_slack $end_pin] >= $target} {
          break
        }
        # Output pins of the path's cells, before the capturing register
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {$name eq $end_name || [dict exists $tried $name]} continue
        dict set tried $name 1
        set master [get_property $inst ref_name]
        set slower [eco_hold_slower $master]
        if {$slower eq ""} continue
        set lib_cell [get_lib_cells -quiet */$slower]
        if {$lib_cell eq ""} continue
        if {[eco_hold_setup_slack $pin] < $setup_floor} continue
        set hold_before [eco_hold_end_slack $end_pin]
        replace_cell $inst [lindex $lib_cell 0]
        if {[eco_hold_setup_slack $pin] < $setup_floor || [eco_hold_end_slack $end_pin] <= $hold_before} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr swaps
        incr round_swaps
      }
    }
    puts [format "eco_hold_vt: round %d, %d paths under %.1f, %d swaps" $round [llength $ends] $target $round_swaps]
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}
