# LONG CLOCK NETS
# The tree builder stops its H-tree at 15 sinks a region and joins the
# clusters of a region to one buffer by a star. On the top the regions run
# along the spine, so such a star spans up to 150 um: the buffer of the data
# gate u_dir.g_data[0] drove 10 loads over 148 um, and the first level of the
# tck tree 9 leaf buffers over 135 um, which gave 403 ps at the leaf buffers'
# inputs at SS and 231 ps at the TAP's registers at TT (top_signoff_3). Its
# options for buffer distance, cluster size and diameter left these stars as
# they were in a probe on the placed top. These procedures split every such
# net after the tree step, so that no load of a tree net lies more than
# max_um (Manhattan) from its driver and none drives more than max_loads
# buffers or gates:
# - a net with more than max_loads such loads, or with three loads or more spread
#   over more than max_um / 2, is cut in two halves along its longer side,
#   each driven by a new buffer at the middle of its half, and the halves
#   are split again as needed;
# - otherwise a load far from the driver gets a repeater 0.75 max_um along
#   the way, with the loads near it, until the driver is near enough.
# Every load of a split net gets the same number of new buffers, so a split
# keeps the net's branches in step; the branch balance that follows lines up
# the branches of different nets.

proc clock_repeat_place {iterm_or_bterm} {
  if {[string match "*dbBTerm*" $iterm_or_bterm]} {
    set box [$iterm_or_bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$iterm_or_bterm getAvgXY] - x y
  return [list $x $y]
}

# The driver of a net, as an output pin or an input port
proc clock_repeat_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc clock_repeat_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A new buffer at x y (database units) driven by net, which takes the loads
# given over onto a net of its own. Returns that net.
proc clock_repeat_buffer {net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_repeat_master]
  set name "clock_repeat_$::clock_repeat_count"
  incr ::clock_repeat_count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $out
}

proc clock_repeat_middle {loads} {
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    lassign [clock_repeat_place $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $loads]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clock_repeat_span {loads} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [clock_repeat_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Splits the given nets and the nets that the splits make. Returns the
# number of buffers added.
proc clock_repeat_nets {nets max_um max_loads master} {
  set ::clock_repeat_master $master
  if {![info exists ::clock_repeat_count]} {
    set ::clock_repeat_count 0
  }
  set first $::clock_repeat_count
  set max [expr {$max_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set work $nets
  set guard 0
  while {[llength $work] > 0} {
    if {[incr guard] > 100000} {
      error "clock_repeat: no end to the splits"
    }
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver [clock_repeat_driver $net]
    if {$driver eq ""} {
      error "clock_repeat: [$net getName] has no driver"
    }
    set loads [clock_repeat_loads $net]
    if {[llength $loads] == 0} continue
    lassign [clock_repeat_place $driver] dx dy
    set far 0
    foreach iterm $loads {
      lassign [clock_repeat_place $iterm] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    set buffers 0
    foreach iterm $loads {
      if {![[[$iterm getInst] getMaster] isSequential]} {
        incr buffers
      }
    }
    set many [expr {$buffers > $max_loads}]
    if {$far <= $max && !$many} continue
    lassign [clock_repeat_span $loads] span_x span_y
    if {[llength $loads] >= 3 && ($many || $span_x + $span_y > $max / 2)} {
      # two halves along the longer side
      set index [expr {$span_x >= $span_y ? 1 : 2}]
      set ranked {}
      foreach iterm $loads {
        lappend ranked [list $iterm {*}[clock_repeat_place $iterm]]
      }
      set ranked [lsort -integer -index $index $ranked]
      set half [expr {[llength $ranked] / 2}]
      foreach part [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]] {
        set group [lmap entry $part {lindex $entry 0}]
        lassign [clock_repeat_middle $group] x y
        lappend work [clock_repeat_buffer $net $group $x $y]
      }
      lappend work $net
      continue
    }
    # a repeater three quarters of max_um from the driver toward the
    # farthest load, taking the loads that lie nearer to it than to the
    # driver; the quarter left over keeps the repeater's own input, whose
    # pin lies off the point, within max_um of the driver
    set target ""
    set best -1
    foreach iterm $loads {
      lassign [clock_repeat_place $iterm] x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $best} {
        set best $d
        set target [list $x $y]
      }
    }
    lassign $target tx ty
    set f [expr {0.75 * $max / $best}]
    set rx [expr {$dx + ($tx - $dx) * $f}]
    set ry [expr {$dy + ($ty - $dy) * $f}]
    set group {}
    foreach iterm $loads {
      lassign [clock_repeat_place $iterm] x y
      if {abs($x - $rx) + abs($y - $ry) < abs($x - $dx) + abs($y - $dy)} {
        lappend group $iterm
      }
    }
    lappend work [clock_repeat_buffer $net $group $rx $ry]
    lappend work $net
  }
  return [expr {$::clock_repeat_count - $first}]
}

# The nets of the tree builder's buffers, and for the given ports every net
# from the port down to the first buffer of the tree builder
proc clock_repeat_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    while {1} {
      lappend nets $net
      set loads [clock_repeat_loads $net]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {[string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} break
      set net [$out getNet]
    }
  }
  return $nets
}
