source [file join [file dirname [info script]] geometry.tcl]

# Port names that match a pattern, bits in the order given (msb first unless
# ascending is set).
proc port_bits {pattern {ascending 0}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![string match $pattern $name]} continue
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend names [list $name $bit]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  return [lmap item [lsort -integer $order -index 1 $names] {lindex $item 0}]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# PLACEMENT ON AN EDGE
# Pins of a list sit on one edge, centred on a point, a fixed number of
# tracks apart.
proc place_edge {names edge layer center tracks} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [dbu_um [$die xMax]]
  set die_height [dbu_um [$die yMax]]
  set pitch [expr {$tracks * 0.048}]
  set first [expr {$center - ($pitch * ([llength $names] - 1)) / 2.0}]
  set index 0
  foreach name $names {
    set along [on_track [expr {$first + $index * $pitch}] 0.012 0.048]
    switch $edge {
      west  { set location [list 0.120 $along] }
      east  { set location [list [expr {$die_width - 0.120}] $along] }
      north { set location [list $along [expr {$die_height - 0.120}]] }
    }
    set size [expr {$edge eq "north" ? {0.024 0.240} : {0.240 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [list $first [expr {$first + $pitch * ([llength $names] - 1)}]]
}

# WEST EDGE: REQUEST LINK
# From the bottom up, req_key, req_tag and req_valid, each from its msb, so
# that lane 1 lies below lane 0 in every group, and req_ready on top, all
# centred on the spine.
set west [concat \
  [port_bits req_key*] [port_bits req_tag*] [port_bits req_valid*] [port_bits req_ready]]
place_edge $west west M4 $spine_middle 3

# EAST EDGE: RESPONSE LINK
set east [concat [port_bits rsp_data*] [port_bits rsp_valid*] [port_bits rsp_ready]]
place_edge $east east M4 $spine_middle 3

# NORTH EDGE
# clk is at the middle of the edge, over the centre channel. APB lies to its
# west and the resets, JTAG and test controls to its east, over the
# management logic in the middle of the spine.
set middle [expr {$die_width / 2.0}]
place_edge clk north M5 $middle 1

set apb [concat pclk presetn [port_bits psel] [port_bits penable] [port_bits pwrite] \
  [port_bits paddr*] [port_bits pwdata*] [port_bits prdata*] [port_bits pready] [port_bits pslverr]]
set apb_width [expr {4 * 0.048 * [llength $apb]}]
place_edge [lreverse $apb] north M5 [expr {$middle - 1.0 - $apb_width / 2.0}] 4

set controls {rst_n irq test_mode scan_en tck trst_n tms tdi tdo}
set controls_width [expr {4 * 0.048 * [llength $controls]}]
place_edge $controls north M5 [expr {$middle + 1.0 + $controls_width / 2.0}] 4

# Scan pins go in pairs (scan_in[i] beside scan_out[i]) spread evenly over
# the rest of the north edge, so that each link drops straight to the spine.
# A bank chain's pair sits over its bank's column, and the pairs of the top's
# own chains are spread over the whole edge between them.
set scan_inputs [port_bits scan_in* 1]
set scan_outputs [port_bits scan_out* 1]
set chains [llength $scan_inputs]
if {$chains != [llength $scan_outputs]} {
  error "scan_in and scan_out differ in width"
}
set bank_chains $::env(SCAN_FIRST_CHAIN)
set per_bank [expr {$bank_chains / 8}]
set top_chains [expr {$chains - $bank_chains}]
set pairs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $bank_chains} {
    set column [expr {($chain / $per_bank) % 4}]
    set target [expr {$channel_west + $column * ($bank_width + $channel_bank) \
      + $bank_width * ($chain % $per_bank + 0.5) / $per_bank}]
  } else {
    set target [expr {$die_width * ($chain - $bank_chains + 0.5) / $top_chains}]
  }
  lappend pairs [list $target [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]]
}
set reserved_west [expr {$middle - 2.0 - $apb_width}]
set reserved_east [expr {$middle + 2.0 + $controls_width}]
set usable [expr {($reserved_west - 12.0) + ($die_width - 12.0 - $reserved_east)}]
set step [expr {$usable / $chains}]
set slot 0
foreach pair [lsort -real -index 0 $pairs] {
  set along [expr {12.0 + ($slot + 0.5) * $step}]
  if {$along > $reserved_west} {
    set along [expr {$along - $reserved_west + $reserved_east}]
  }
  place_edge [lrange $pair 1 2] north M5 $along 2
  incr slot
}

# CHECK
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
    error "port [$bterm getName] has no place on an edge"
  }
  incr count
}
puts "placed $count pins: [llength $west] west, [llength $east] east,\
  [expr {$count - [llength $west] - [llength $east]}] north"
