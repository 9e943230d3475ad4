# LIBRARIES
# The make target runs this once for each corner and each point of the slew
# axis, with only that corner in CORNERS. With both loaded, the fast view
# would take the slow corner's clock to output and hide hold misses at the
# top. write_timing_model gives each input check a single value, for the
# input transition of the session (BANK_VIEW_SLEW, ps); view_tables.py then
# makes the sessions of one corner into a view whose checks are tables over
# that transition.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views.tcl: one corner at a time, got $corner"
}

# DESIGN
set ::BANK_VIEW_SLEW $::env(BANK_VIEW_SLEW)
if {![string is double -strict $::BANK_VIEW_SLEW] || $::BANK_VIEW_SLEW < 0} {
  error "views.tcl: BANK_VIEW_SLEW must be a transition in ps, got $::BANK_VIEW_SLEW"
}
set source $::env(BANK_VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
set ::SIGNOFF_MODE views
set ::clock_tree_built 1
source $::env(LFE_BANK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The top's tree supplies the source latency, so the model counts only the
# insertion delay inside the bank.
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(RESULTS_DIR)/view_points
write_timing_model -library_name lfe_bank_$corner \
  $::env(RESULTS_DIR)/view_points/lfe_bank_${corner}_$::BANK_VIEW_SLEW.lib
if {$corner eq "slow" && [info exists ::env(BANK_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lfe_bank.lef
}
report_clock_properties
