# The bank's flops are clocked after its clock pin by the insertion delay
# inside the bank, which its slow view gives as max_clock_tree_path.
proc bank_insertion {} {
  set view [open $::env(BANK_VIEWS)/lfe_bank_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    error "clock_level: no max_clock_tree_path in the bank's slow view"
  }
  return $delay
}

# Mean arrival at the top's registers on the clk tree, and at the banks'
# flops through their clock pins
proc clock_means {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {"clk" ni $names} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set bank_total 0.0
  set banks 0
  foreach bank [top_banks] {
    set pin [get_pins [[lindex $bank 1] getName]/clk]
    set bank_total [expr {$bank_total + [get_property $pin arrival_max_rise]}]
    incr banks
  }
  return [list [expr {$total / $count}] [expr {$bank_total / $banks + [bank_insertion]}] $count]
}

# BALANCE TO THE BANKS
# The banks hang on the column taps of the trunk. Whichever side is early,
# the top's leaf trees or the banks' clock pins, gets a delay buffer a round
# until the mean arrival at the top's registers is within 10 ps of the
# banks' flops, so that paths between the two levels see no skew.
proc level_to_banks {stage prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clk_*_leaf [$inst getName]]} {
      lappend leaves [$inst getName]
    }
  }
  if {![llength $leaves]} {
    error "$stage: no leaf buffers of the clock trunk"
  }
  set delays 0
  set last_early 0.0
  for {set round 0} {$round < 12} {incr round} {
    lassign [clock_means] top_mean bank_mean count
    set early [expr {$bank_mean - $top_mean}]
    puts [format "%s: round %d, %d top registers at %.1f ps, bank flops at %.1f ps" \
      $stage $round $count $top_mean $bank_mean]
    if {abs($early) < 10.0} break
    # A buffer moves a side by 17 to 28 ps, more than twice the tolerance, so
    # the rounds stop where the early side changes within 20 ps. In the
    # global route stage of e218f5b they went on to twelve rounds, and both
    # sides gained 50 ps.
    if {$early * $last_early < 0 && abs($early) < 20.0} break
    set last_early $early
    set cell [expr {abs($early) > 30 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    if {$early > 0} {
      set pins [lmap leaf $leaves {string cat $leaf /A}]
    } else {
      set pins [lmap bank [top_banks] {string cat [[lindex $bank 1] getName] /clk}]
    }
    clock_edit_begin
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      set location [$inst getLocation]
      if {$early < 0} {
        set location [[$inst findITerm clk] getAvgXY]
        set location [lrange $location 1 2]
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -location [list [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]] \
        -buffer_name ${prefix}_$delays -net_name ${prefix}_net_$delays
      incr delays
    }
    clock_edit_end
  }
  puts "$stage: $delays delay buffers between the top and the banks"
  return $delays
}
