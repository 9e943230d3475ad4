# HOLD BY THRESHOLD SWAPS (PROBE, NOT IN THE STAGE)
# Hold misses left on the extracted routed level, to be repaired by swaps to
# a slower threshold of the same cell (SLVT to LVT to RVT), which keep each
# cell's outline and pins, so that no wire moves. The combinational cells of
# a missing path's data part are taken from its start up to the cell before
# the capturing register; the clock network, registers, latches and clock
# gates keep their threshold. A swap stands only where the worst setup slack
# through the cell's output stays at or over the setup floor, the path's
# hold slack rises and the die's worst setup and hold slacks do not fall;
# each round stops the run if either worst slack fell. Slack is in the
# SDC's unit (ps).
#
# It is not part of any stage: on the routed top of top_route_7
# (top_hold_probe_1) the per-swap checks let swaps through after which the
# round's check read a worst setup of -715.7 ps against -79.8 ps (20 swaps of
# buffers and gates), and -5530.6 ps when registers were swapped too, so the
# timing that a swap leaves is not what the next query reads. Earlier
# versions that took the launching clock's buffers worsened hold elsewhere
# (-27.2 to -40.2 ps), and replace_cell stopped the session.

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
  # Timing updates after a cell swap crashed on several threads (an edge
  # table index assertion in sta, top_hold_probe_1), so the swaps run on one.
  sta::set_thread_count 1
  set db [ord::get_db]
  set block [ord::get_db_block]
  set setup_start [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_start [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set tried {}
    set ends [find_timing_paths -path_delay min -group_path_count $max_paths \
                -endpoint_path_count 1 -slack_max $target]
    if {![llength $ends]} {
      break
    }
    set round_swaps 0
    # Endpoints and the output pins of their paths, by name, since a swap
    # makes new pin objects
    set work {}
    foreach path_end $ends {
      set end_pin [get_full_name [[$path_end vertex] pin]]
      set end_name [get_full_name [get_cells -of_objects [get_pins $end_pin]]]
      # The path's pins, in the order from the endpoint back to the start
      # here, run through the data part to the launching register's clock
      # pin and on through the clock network. The data part ends before that
      # clock pin (all of it, for a path from an input port). Asking a bank
      # pin for its clocks stopped the session (top_hold_probe_1).
      set pins [[$path_end path] pins]
      if {[get_full_name [lindex $pins 0]] ne $end_pin} {
        set pins [lreverse $pins]
      }
      if {[get_full_name [lindex $pins 0]] ne $end_pin} {
        error "eco_hold_vt: the path to $end_pin does not end at it"
      }
      set last [llength $pins]
      for {set i 0} {$i < [llength $pins]} {incr i} {
        if {[get_property [lindex $pins $i] is_register_clock]} {
          set last $i
          break
        }
      }
      set data_pins [lrange $pins 0 [expr {$last - 1}]]
      set outputs {}
      foreach pin [lreverse $data_pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set name [get_full_name $inst]
        if {$name eq $end_name} continue
        lappend outputs [list $name [get_full_name $pin]]
      }
      lappend work [list $end_pin $outputs]
    }
    foreach item $work {
      lassign $item end_pin outputs
      if {[llength [get_pins -quiet $end_pin]] != 1} {
        error "eco_hold_vt: pin $end_pin not found by its name"
      }
      foreach output $outputs {
        lassign $output name pin
        if {[llength [get_pins -quiet $pin]] != 1} {
          error "eco_hold_vt: pin $pin not found by its name"
        }
        if {[eco_hold_end_slack [get_pins $end_pin]] >= $target} {
          break
        }
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {$inst eq "NULL" || $inst eq ""} {
          error "eco_hold_vt: cell $name not found in the database"
        }
        set master [[$inst getMaster] getName]
        # Registers, latches and clock gates keep their threshold: 183 swaps
        # of SDFHx1 from LVT to RVT took the worst setup from -79.8 to
        # -5530.6 ps (top_hold_probe_1)
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} continue
        set slower [eco_hold_slower $master]
        if {$slower eq ""} continue
        # A master without a timing view in every loaded corner is never taken
        set slower_master [$db findMaster $slower]
        if {$slower_master eq "NULL" || [llength [get_lib_cells -quiet */$slower]] < [llength [get_lib_cells -quiet */$master]]} continue
        if {[eco_hold_setup_slack [get_pins $pin]] < $setup_floor} continue
        set hold_before [eco_hold_end_slack [get_pins $end_pin]]
        set worst_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set worst_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
        $inst swapMaster $slower_master
        # A slower output slew can raise a capturing pin's hold time on
        # another path (top_hold_probe_1: -27.2 to -28.5 ps), so the die's
        # worst slacks are checked too.
        if {[eco_hold_setup_slack [get_pins $pin]] < $setup_floor || [eco_hold_end_slack [get_pins $end_pin]] <= $hold_before
            || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst_setup_before - 0.05
            || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $worst_hold_before - 0.05} {
          $inst swapMaster [$db findMaster $master]
          continue
        }
        puts "eco_hold_vt: swap $name $master $slower"
        incr swaps
        incr round_swaps
      }
    }
    set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco_hold_vt: round %d, %d paths under %.1f, %d swaps; worst setup %.1f, worst hold %.1f" \
            $round [llength $ends] $target $round_swaps $setup_now $hold_now]
    # The swaps only add delay to data paths, so neither worst slack may fall
    if {$setup_now < $setup_start - 0.5 || $hold_now < $hold_start - 0.5} {
      error [format "eco_hold_vt: worst setup %.1f and hold %.1f against %.1f and %.1f before the swaps" \
               $setup_now $hold_now $setup_start $hold_start]
    }
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}
