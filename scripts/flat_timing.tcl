# Run by sta: FLAT_TOP and FLAT_BANK are the sign-off folders of the two
# levels, FLAT_MODE and FLAT_CORNER pick the run, FLAT_OUT takes the reports.
proc need {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL, missing $path"
    exit 1
  }
  return $path
}

set top_dir $::env(FLAT_TOP)
set bank_dir $::env(FLAT_BANK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {SS SS FF FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need $kit/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz]
  }
  read_liberty [need $kit/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib]
}
read_liberty [need $kit/fakeram_256x128.lib]

# NETLISTS AND PARASITICS
# Each bank instance gets the bank's own SPEF under its path.
read_verilog [need $bank_dir/layout/final.v]
read_verilog [need $top_dir/layout/final.v]
link_design burgos_lfe
read_spef [need $top_dir/parasitics/$corner.spef]
set banks 0
foreach instance [get_cells -hierarchical -filter "ref_name == lfe_bank"] {
  read_spef -path [get_full_name $instance] [need $bank_dir/parasitics/$corner.spef]
  incr banks
}
if {$banks != 8} {
  puts "flat_timing: FAIL, $banks banks found in the top's netlist"
  exit 1
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# REPORTS
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]

# Every loaded net must carry parasitics, or the slack would be estimated.
# Drivers without a load, such as the tree builder's dummy loads, don't count.
set unannotated 0
set report [open $out/annotation.rpt]
set listing 0
foreach line [split [read $report] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  # A top-level port's net goes by the port's name, since get_nets takes
  # only pins in -of_objects.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat_timing: FAIL, unparsed line in the annotation report: $line"
    exit 1
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
close $report

set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
set line [format "flat_timing: %s %s %s setup %.1f ps (TNS %.1f ps) hold %.1f ps, %d unannotated drivers" \
  $verdict $mode $corner $setup $setup_tns $hold $unannotated]
puts $line
set summary [open $out/summary.txt w]
puts $summary $line
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
