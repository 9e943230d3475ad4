# PATCH ECO EDITS
# Sourced by eco.tcl in place of its repairs when ECO_EDITS names this file.
# ECO_PATCH names a patch of netlist and placement edits for the routed and
# filled level, one edit a line ('#' starts a comment, locations in um):
#
#   move INST X Y             INST goes to X Y
#   clone INST NEW X Y [PIN...]  a copy NEW of INST at X Y, its inputs on
#                             the nets of INST's, that drives the PINs, which
#                             leave INST's output net, or nothing until a
#                             rewire gives it loads
#   rewire PIN FROM           PIN leaves its net for the net on the pin FROM
#   buffer CELL NEW X Y PIN...  a buffer NEW of CELL at X Y on the net of the
#                             PINs, which it drives
#   delay CELL NEW PIN        a buffer NEW of CELL that drives PIN alone,
#                             at PIN's cell (a hold delay)
#   remove INST               INST, which must drive no pin any more
#   reroute PIN               the net on PIN loses its wires, so that the
#                             routing ECO routes it again (a marker of the
#                             sign-off deck that the router does not see)
#   swap INST CELL            INST becomes a CELL of the same outline and
#                             pins (a threshold swap), in place and wired
#   keepout LAYER X0 Y0 X1 Y1  a routing obstruction on LAYER, where the
#                             router must place no shape (a cut that breaks
#                             a rule of the sign-off deck that the router
#                             does not have); it stays in the database and
#                             is not written to the GDS
#
# Pins are named INST/PIN as sign-off names them (plain brackets). Every
# edit is checked as it is made, and an edit that does not apply stops the
# session: a patch is written for one database and applies to it only.
# Every cell placed before keeps its place, except the moved ones: the
# others are LOCKED while the new and moved cells are legalised, and PLACED
# again after.

proc patch_db_name {name} {
  # Sign-off names a pin with plain brackets; the database escapes them.
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_inst {name} {
  set inst [$::patch_block findInst [patch_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_patch_edits: no cell $name"
  }
  return $inst
}

proc patch_iterm {pin} {
  set slash [string last / $pin]
  if {$slash < 1} {
    error "eco_patch_edits: '$pin' names no pin"
  }
  set inst [patch_inst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_patch_edits: no pin $pin"
  }
  return $iterm
}

proc patch_output {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "eco_patch_edits: [$inst getName] has [llength $found] outputs"
  }
  return [lindex $found 0]
}

proc patch_place {inst x y} {
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "eco_patch_edits: location '$x $y' of [$inst getName] is not in um"
  }
  $inst setLocation [expr {round($x * $::patch_dbu)}] [expr {round($y * $::patch_dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::patch_placed $inst
}

# A buffer NEW of CELL at X Y: its input on the net of the ITERMS, which
# move to its output net. The database alone is edited, as for the other
# edits; the timer follows the database.
proc patch_buffer {cell new x y iterms} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_patch_edits: no cell $cell in the libraries"
  }
  if {[$::patch_block findInst $new] ne "NULL" || [$::patch_block findNet ${new}_net] ne "NULL"} {
    error "eco_patch_edits: $new exists"
  }
  set net [[lindex $iterms 0] getNet]
  set in ""
  set out ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch -- [$mterm getIoType] {
      INPUT { lappend in [$mterm getName] }
      OUTPUT { lappend out [$mterm getName] }
    }
  }
  if {[llength $in] != 1 || [llength $out] != 1} {
    error "eco_patch_edits: $cell is not a buffer"
  }
  set inst [odb::dbInst_create $::patch_block $master $new]
  set new_net [odb::dbNet_create $::patch_block ${new}_net]
  [$inst findITerm $in] connect $net
  [$inst findITerm $out] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  patch_place $inst $x $y
}

set patch_file [open $::env(ECO_PATCH)]
set patch_lines [split [read $patch_file] "\n"]
close $patch_file
set patch_block [ord::get_db_block]
set patch_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set patch_locked {}
foreach inst [$patch_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend patch_locked $inst
  }
}
set patch_placed {}
set patch_edits 0
set patch_number 0
foreach line $patch_lines {
  incr patch_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set args [lassign $line op]
  switch -- $op {
    move {
      if {[llength $args] != 3} {
        error "eco_patch_edits: line $patch_number: move INST X Y"
      }
      lassign $args name x y
      set inst [patch_inst $name]
      if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
        error "eco_patch_edits: line $patch_number: $name is [$inst getPlacementStatus]"
      }
      patch_place $inst $x $y
    }
    clone {
      if {[llength $args] < 4} {
        error "eco_patch_edits: line $patch_number: clone INST NEW X Y [PIN...]"
      }
      set pins [lassign $args name new x y]
      set inst [patch_inst $name]
      if {[$patch_block findInst $new] ne "NULL"} {
        error "eco_patch_edits: line $patch_number: $new exists"
      }
      set output [patch_output $inst]
      set old_net [$output getNet]
      set copy [odb::dbInst_create $patch_block [$inst getMaster] $new]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm getNet] eq "NULL"} {
          error "eco_patch_edits: line $patch_number: [$iterm getName] is open"
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set net [odb::dbNet_create $patch_block ${new}_net]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach pin $pins {
        set load [patch_iterm $pin]
        if {[$load getNet] eq "NULL" || [[$load getNet] getName] ne [$old_net getName]} {
          error "eco_patch_edits: line $patch_number: $pin is not a load of [$old_net getName]"
        }
        $load disconnect
        $load connect $net
      }
      patch_place $copy $x $y
    }
    rewire {
      if {[llength $args] != 2} {
        error "eco_patch_edits: line $patch_number: rewire PIN FROM"
      }
      lassign $args pin from
      set load [patch_iterm $pin]
      set source [patch_iterm $from]
      if {[$source getNet] eq "NULL"} {
        error "eco_patch_edits: line $patch_number: $from is open"
      }
      $load disconnect
      $load connect [$source getNet]
    }
    buffer {
      if {[llength $args] < 5} {
        error "eco_patch_edits: line $patch_number: buffer CELL NEW X Y PIN..."
      }
      set pins [lassign $args cell new x y]
      set net ""
      set loads {}
      foreach pin $pins {
        set load [patch_iterm $pin]
        if {[$load getNet] eq "NULL" || ($net ne "" && [[$load getNet] getName] ne [$net getName])} {
          error "eco_patch_edits: line $patch_number: the pins are not on one net"
        }
        set net [$load getNet]
        lappend loads $load
      }
      patch_buffer $cell $new $x $y $loads
    }
    delay {
      if {[llength $args] != 3} {
        error "eco_patch_edits: line $patch_number: delay CELL NEW PIN"
      }
      lassign $args cell new pin
      set load [patch_iterm $pin]
      if {[$load getNet] eq "NULL"} {
        error "eco_patch_edits: line $patch_number: $pin is open"
      }
      lassign [[$load getInst] getLocation] x y
      patch_buffer $cell $new [expr {double($x) / $patch_dbu}] [expr {double($y) / $patch_dbu}] [list $load]
    }
    reroute {
      if {[llength $args] != 1} {
        error "eco_patch_edits: line $patch_number: reroute PIN"
      }
      set iterm [patch_iterm [lindex $args 0]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_patch_edits: line $patch_number: [lindex $args 0] has no routed net"
      }
      odb::dbWire_destroy [$net getWire]
    }
    swap {
      if {[llength $args] != 2} {
        error "eco_patch_edits: line $patch_number: swap INST CELL"
      }
      lassign $args name cell
      set inst [patch_inst $name]
      set old [$inst getMaster]
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "eco_patch_edits: line $patch_number: no cell $cell in the libraries"
      }
      if {[$old getName] eq $cell} {
        error "eco_patch_edits: line $patch_number: $name is already a $cell"
      }
      set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
      set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] || $old_pins ne $new_pins} {
        error "eco_patch_edits: line $patch_number: $cell does not fit in place of [$old getName]"
      }
      if {![$inst swapMaster $master]} {
        error "eco_patch_edits: line $patch_number: $name did not take $cell"
      }
    }
    keepout {
      if {[llength $args] != 5} {
        error "eco_patch_edits: line $patch_number: keepout LAYER X0 Y0 X1 Y1"
      }
      set coords [lassign $args name]
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "eco_patch_edits: line $patch_number: no layer $name"
      }
      set box {}
      foreach value $coords {
        if {![string is double -strict $value]} {
          error "eco_patch_edits: line $patch_number: '$value' is not in um"
        }
        lappend box [expr {round($value * $patch_dbu)}]
      }
      lassign $box x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} {
        error "eco_patch_edits: line $patch_number: the keep-out is empty"
      }
      odb::dbObstruction_create $patch_block $layer $x0 $y0 $x1 $y1
    }
    remove {
      if {[llength $args] != 1} {
        error "eco_patch_edits: line $patch_number: remove INST"
      }
      set inst [patch_inst [lindex $args 0]]
      set output [patch_output $inst]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco_patch_edits: line $patch_number: [$inst getName] still drives [$net getName]"
      }
      set index [lsearch -exact $patch_locked $inst]
      if {$index >= 0} {
        set patch_locked [lreplace $patch_locked $index $index]
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    default {
      error "eco_patch_edits: line $patch_number: unknown edit '$op'"
    }
  }
  incr patch_edits
  puts "eco_patch_edits: $line"
}
if {$patch_edits == 0} {
  error "eco_patch_edits: the patch makes no edit"
}
foreach inst $patch_locked {
  if {[lsearch -exact $patch_placed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $patch_locked {
  $inst setPlacementStatus PLACED
}
puts "eco_patch_edits: $patch_edits edits, [llength $patch_placed] cells legalised"
