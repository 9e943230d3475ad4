# BRANCH BALANCE
# The tree builder leaves gated branches and ungated registers apart. A
# branch is the registers below one clock gate, or the ungated registers
# (below one leaf of a hand-placed trunk, where ::clock_leaf_pattern names
# the leaf buffers). Each branch whose mean arrival is early is delayed by a
# buffer at its roots, one buffer a round, until all come within 10 ps of
# the target. With share_um set, neighbouring branches on one net share
# the buffer.

# EDITS
# Delay buffers go in between these two calls. After the tree step the
# parasitics are placement estimates; a caller at global route replaces both
# to route the edited nets again.
proc clock_edit_begin {} {}

proc clock_edit_end {} {
  estimate_parasitics -placement
}

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Timer pins of database pins, one name at a time: a list of names with
# escaped brackets matches nothing as a whole, and insert_buffer then does
# nothing but warn.
proc clock_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
      error "clock_balance: no timer pin for [$iterm getName]"
    }
    lappend pins $pin
  }
  return $pins
}

proc clock_is_leaf {inst} {
  return [expr {[info exists ::clock_leaf_pattern] && [string match $::clock_leaf_pattern [$inst getName]]}]
}

proc clock_branch {inst leaf} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst getName]
  }
  if {[$master isSequential]} {
    return [expr {$leaf eq "" ? "ungated" : "ungated:$leaf"}]
  }
  return ""
}

proc clock_branches {net {leaf ""}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set branch [clock_branch $inst $leaf]
    if {$branch ne ""} {
      set ::pin_branches([$iterm getName]) [list $branch]
      lappend found $branch
      continue
    }
    set below_leaf [expr {[clock_is_leaf $inst] ? [$inst getName] : $leaf}]
    set below {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below {*}[clock_branches [$output getNet] $below_leaf]
      }
    }
    set below [lsort -unique $below]
    set ::pin_branches([$iterm getName]) $below
    lappend found {*}$below
  }
  set found [lsort -unique $found]
  set ::net_branches([$net getName]) $found
  return $found
}

# Root pins of a branch are the loads, on a net shared with other branches,
# below which only that branch lies.
proc branch_roots {net roots_name} {
  upvar 1 $roots_name roots
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![info exists ::pin_branches([$iterm getName])]} {
      continue
    }
    set below $::pin_branches([$iterm getName])
    if {[llength $below] == 1 && [llength $::net_branches([$net getName])] > 1} {
      lappend roots([lindex $below 0]) $iterm
      continue
    }
    set inst [$iterm getInst]
    if {[clock_branch $inst ""] ne ""} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        branch_roots [$output getNet] roots
      }
    }
  }
}

# Mean arrival and register count of each branch, for the registers whose
# clock comes from the named port
proc branch_means {block port} {
  array set total {}
  array set count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set gate ""
    set leaf ""
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          set root [$bterm getName]
        }
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        if {$gate eq ""} {
          set gate [$driver getName]
        }
        set input [$driver findITerm CLK]
      } else {
        if {$leaf eq "" && [clock_is_leaf $driver]} {
          set leaf [$driver getName]
        }
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$root ne $port} {
      continue
    }
    if {$gate ne ""} {
      set branch $gate
    } else {
      set branch [expr {$leaf eq "" ? "ungated" : "ungated:$leaf"}]
    }
    set arrival [clock_arrival [$inst getName]/CLK]
    if {![info exists count($branch)]} {
      set total($branch) 0.0
      set count($branch) 0
    }
    set total($branch) [expr {$total($branch) + $arrival}]
    incr count($branch)
  }
  set means {}
  foreach branch [array names count] {
    dict set means $branch [list [expr {$total($branch) / $count($branch)}] $count($branch)]
  }
  return $means
}

# The target stays where the tree as built puts it: at the latest branch,
# or, for a quantile under 1, at the arrival that that share of the
# registers' branches reach. A buffer adds about 20 ps, so a branch less
# than 10 ps early is left alone, because chasing a moving target only
# raises the insertion delay.
proc balance_clock_branches {port rounds quantile {prefix clock_delay} {share_um 0}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $port] getNet]
  set means [branch_means $block $port]
  set weighted [lsort -real -index 0 [dict values $means]]
  set registers 0
  foreach entry $weighted {
    incr registers [lindex $entry 1]
  }
  set seen 0
  set target [lindex $weighted end 0]
  foreach entry $weighted {
    incr seen [lindex $entry 1]
    if {$seen >= $quantile * $registers} {
      set target [lindex $entry 0]
      break
    }
  }
  puts [format "clock_balance: %d branches of %d registers, target %.1f ps" [dict size $means] $registers $target]

  set delay_count 0
  for {set round 0} {$round < $rounds} {incr round} {
    array unset ::pin_branches
    array unset ::net_branches
    array unset roots
    clock_branches $clock_net
    branch_roots $clock_net roots
    set means [branch_means $block $port]
    set inserted 0
    set late 0
    clock_edit_begin
    # With share_um set, early branches whose roots all lie on one net and
    # in one square of that size share one buffer, which takes all their
    # roots, so that neighbouring gates get one delay chain between them and
    # not one each. Sharing over a whole leaf net put one buffer on wires of
    # up to 200 um, whose delay at global route was far from the estimate.
    array unset group_pins
    array unset group_early
    set order {}
    dict for {branch entry} $means {
      set early [expr {$target - [lindex $entry 0]}]
      if {$early < -10} {
        incr late
      }
      if {$early < 10 || ![info exists roots($branch)]} {
        continue
      }
      set key "branch:$branch"
      if {$share_um > 0} {
        set places {}
        foreach iterm $roots($branch) {
          lassign [$iterm getAvgXY] - x y
          set column [expr {int($x / ($share_um * $micron))}]
          set row [expr {int($y / ($share_um * $micron))}]
          lappend places "[[$iterm getNet] getName]@$column,$row"
        }
        set places [lsort -unique $places]
        if {[llength $places] == 1} {
          set key "net:[lindex $places 0]"
        }
      }
      if {![info exists group_pins($key)]} {
        lappend order $key
      }
      lappend group_pins($key) {*}$roots($branch)
      if {![info exists group_early($key)] || $early < $group_early($key)} {
        set group_early($key) $early
      }
    }
    foreach key $order {
      # With ::clock_delay_strong_loads set, a buffer shared by more roots
      # than that is a BUFx4 whatever its delay: on the top a BUFx2 gave
      # four clock gates 122 ps at SS and two 75 ps (placement estimate,
      # probes on the clocked top of top_route_6).
      # Above twice that it is a BUFx6f: a BUFx4 still gave four of the
      # top's ICGx8DC gates 79 ps.
      set loads [llength $group_pins($key)]
      set strong [expr {[info exists ::clock_delay_strong_loads] && $loads > $::clock_delay_strong_loads}]
      set cell [expr {$group_early($key) > 24 || $strong ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      if {$strong && $loads > 2 * $::clock_delay_strong_loads} {
        set cell BUFx6f_ASAP7_75t_L
      }
      set pins [clock_pins $group_pins($key)]
      # A shared buffer stands at the middle of its loads, any other at its
      # first root.
      set located [expr {$share_um > 0 ? $group_pins($key) : [lrange $group_pins($key) 0 0]}]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $located {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set n [llength $located]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sum_x / $n / $micron}] [expr {$sum_y / $n / $micron}]] \
        -buffer_name ${prefix}_$delay_count -net_name ${prefix}_net_$delay_count
      incr delay_count
      incr inserted
    }
    clock_edit_end
    puts [format "clock_balance: round %d, %d delay buffers, %d branches more than 10 ps late" $round $inserted $late]
    if {!$inserted} {
      break
    }
  }
  puts "clock_balance: $delay_count delay buffers at branch roots"
  return $delay_count
}
