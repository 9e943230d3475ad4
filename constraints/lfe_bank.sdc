# MODE
# Sign-off sets SIGNOFF_MODE for each of its modes. The flow leaves it unset
# and times the functional clock with test_mode and scan_en free, so that the
# capture paths and the hold of the shift paths are repaired with the rest.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {flow func shift capture bist views}} {
  error "lfe_bank.sdc: unknown mode $mode"
}

# CLOCK
# The tester's shift clock is high for the first 3 ns of its 10 ns period,
# as at the top.
if {$mode eq "shift"} {
  set period 10000.0
  set fall 3000.0
} else {
  set period 1000.0
  set fall 500.0
}
create_clock -name clk -period $period -waveform [list 0 $fall] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Functional mode holds the test pins low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: scan_en stays free, so that its paths to every SE pin and
# clock gate are timed at the tester's shift clock. The tester holds it high
# while shifting, which opens the clock gates. With it free, shift also
# times the D paths, which meet the 10 ns period as they meet 1 ns in
# capture.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# Scan capture: the SRAM bypass stays free, because either setting is tested.
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Tester BIST runs with test_mode high and the bypass off, so the BIST engine
# reads the macros themselves.
if {$mode eq "bist"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_ram_bypass]
}

# DRIVERS AND LOADS
# The timing views set no driving cell, because the abstract would count the
# driver's delay into every arc. Their inputs get the transition of one point
# of the views' slew axis (::BANK_VIEW_SLEW, ps, set by views.tcl), and the
# clock port none, since the top's tree drives it.
if {$mode eq "views"} {
  if {![info exists ::BANK_VIEW_SLEW]} {
    error "lfe_bank.sdc: views mode needs ::BANK_VIEW_SLEW"
  }
  set_input_transition $::BANK_VIEW_SLEW [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports scan_out*]

# PORT BUDGETS
# Every input is sampled by a bank register and every output comes from one.
# The request path starts at the top's transport register in the middle of
# the spine, so the 550 um from the front end to the farthest bank is split
# into two stages, and the result path is split the same way on its way east.
# The stage at the bank carries about 275 um of spine at about 1.4 ps/um at SS
# (385 ps), 24 um down to the pin row, a clock to output of about 50 ps and
# the fanout of the broadcast buses over eight banks. The top gets 55% of the
# period, which leaves the bank 450 ps, 420 ps after uncertainty, from pin to
# register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.55 * $period}]

# lookup and copy read requests
set_input_delay {*}$outside -max $port_budget [get_ports lkp_*]
set_input_delay {*}$outside -min 0 [get_ports lkp_*]

# writes
set write_inputs [get_ports {wr_valid wr_addr* wr_mask* wr_data*}]
set_input_delay {*}$outside -max $port_budget $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {wr_ack wr_busy}]
set_output_delay {*}$outside -min 0 [get_ports {wr_ack wr_busy}]

# results and copy data
set_output_delay {*}$outside -max $port_budget [get_ports {res_lane* cpy_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_lane* cpy_*}]

# BIST control and status
set_input_delay {*}$outside -max $port_budget [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set bist_outputs [get_ports {bist_ready bist_busy bist_done bist_fail* bist_fail_addr*}]
set_output_delay {*}$outside -max $port_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# reset
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# test controls
# test_mode and scan_en are held by case analysis in every sign-off mode at
# speed. The flow leaves them free, and there they only have to settle
# within the cycle. In shift they get the budget of the data ports: the
# tester changes scan_en, like scan_in, at most 55% into a 10 ns shift cycle
# and gives no clock pulse, shift or capture, before the next cycle's rising
# edge, so shift mode times scan_en to every SE pin within that cycle.
set test_inputs [get_ports {test_mode scan_en}]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $port_budget $test_inputs
} else {
  set_input_delay {*}$outside -max 0 $test_inputs
}
set_input_delay {*}$outside -min 0 $test_inputs

# The SRAM bypass comes from a TAP register and is static during a test. It
# selects the read data of all 512 bits, so it gets 10% of the period.
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports scan_ram_bypass]
set_input_delay {*}$outside -min 0 [get_ports scan_ram_bypass]

# SCAN CHAINS
# A chain ends in a lockup latch, which changes scan_out after the falling
# edge. The next element captures at the rising edge, so the top's link gets
# 30% of the period. Every bank chain begins at a top scan_in pin, which the
# tester drives from the rising edge on, so scan_in's earliest change is the
# clock edge itself and the bank repairs the hold of its first scan inputs.
# Its latest change is taken at 60% of the period.
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
