# CLOCK NET RULES
# The tree builder gives double spacing to the root net of every leaf tree,
# and most of those are short nets behind clock gates in the control region,
# where the global router otherwise drops the rule one net at a time and
# starts its rounds again (GRT-0273). Only nets that span more than
# NDR_MIN_SPAN_UM keep the rule.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set kept 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set left ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$left eq ""} {
      lassign [list $x $x $y $y] left right bottom top
    }
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  if {$left ne "" && ($right - $left + $top - $bottom) > $::env(NDR_MIN_SPAN_UM) * $micron} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  incr dropped
}
puts "pre_grt: double spacing kept on $kept clock nets, dropped on $dropped"

source [file join [file dirname [info script]] grt_layers.tcl]
