# MODE
# Sign-off sets SIGNOFF_MODE for each of its modes. The flow leaves it unset
# and times the functional clocks with test_mode and scan_en free, so that the
# capture paths and the hold of the shift paths are repaired with the rest.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
if {$mode ni {flow func shift capture bist}} {
  error "burgos_lfe.sdc: unknown mode $mode"
}

# CLOCKS
# In shift mode clk and pclk are one 100 MHz tester clock, applied in phase
# at both pins, so the two are timed as one synchronous pair and the scan
# links between them are checked. The tester clock is high for 3 ns only,
# because every chain ends on a lockup latch that opens at the falling edge,
# and scan_out must be valid within half the period.
if {$mode eq "shift"} {
  set clk_period 10000.0
  set clk_fall 3000.0
  set pclk_fall 3000.0
} else {
  set clk_period 1000.0
  set clk_fall 500.0
  set pclk_fall 5000.0
}
create_clock -name clk -period $clk_period -waveform [list 0 $clk_fall] [get_ports clk]
create_clock -name pclk -period 10000.0 -waveform [list 0 $pclk_fall] [get_ports pclk]
create_clock -name tck -period 20000.0 -waveform {0 10000} [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow leaves test_mode free for the test paths inside, but it is a
# static pin, and its paths straight to the outputs exist in no mode.
if {$mode eq "flow"} {
  set_false_path -from [get_ports test_mode] -to [all_outputs]
}

# Being static, test_mode has no setup at 1 GHz in the flow either. Its path
# through the SRAM bypass into every bank read -162 ps at the floorplan.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports test_mode]
}

# scan_en is left free in the flow so that the shift paths get their hold
# repaired at 1 GHz. The tester changes it at most half a 100 MHz shift
# cycle in and gives no clock pulse before the next cycle, which shift mode
# times, so its setup at 1 GHz is false. The bank's enable fanout
# alone would otherwise read -490 ps.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# scan_in carries data only at the 100 MHz shift clock, which shift mode
# times. At 1 GHz in the flow, a scan port path kept 1.2 ps of setup slack
# and no room for delay, and the hold repair stopped on it with every other
# scan link behind it unrepaired (top_route_3), so its setup is false in the
# flow as that of scan_en is.
# Func, capture and bist hold scan_en low by case analysis (below). Every
# scan_in port drives only the scan input of the first element of its chain,
# at the top or in a bank (scan_stitch.tcl), and scan_swap.tcl ties each
# scan flop's SE to the scan_en net, with buffers only between them. The scan flop's next state is
# (!D * !SE) + (!D * !SI) + (SE * !SI) in the kit's library, which is !D for
# SE = 0, so no value on scan_in is captured in these modes, and their setup
# check on these paths is false. The library's SI arc ignores SE, which
# timed them at 1 GHz: -90.1 ps at SS in func and capture (top_signoff_3).
if {$mode in {flow func capture bist}} {
  set_false_path -setup -from [get_ports scan_in*]
}

# For the same reason scan_out, which the AND with scan_en holds low in every
# other mode, is timed for setup only in shift mode.
if {$mode eq "flow"} {
  set_false_path -setup -to [get_ports scan_out*]
}

# Functional mode holds the test pins low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift: the reset synchronisers pass their pins. scan_en stays free,
# so that its paths to every SE pin and clock gate are timed at the shift
# clock. The tester holds it high while shifting, which opens the clock
# gates, and holds rst_n and presetn high. It loads SCAN_CONFIG
# through the TAP before the test and then holds trst_n high in every test
# mode, since trst_n would clear SCAN_CONFIG, so these pins are constants of
# their modes.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports {rst_n presetn}]
}
if {$mode in {shift capture bist}} {
  set_case_analysis 1 [get_ports trst_n]
}

# Scan capture and tester BIST both run clk at speed with test_mode high and
# scan_en low. At this level they differ only in the SRAM bypass, which acts
# inside the banks.
if {$mode in {capture bist}} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The parser and the action stage load their links with 5 fF. In shift mode
# the links are tester pins like the rest, with 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
if {$mode eq "shift"} {
  set_load 10 [all_outputs]
} else {
  set_load 5 [get_ports {req_ready rsp_valid* rsp_data*}]
  set_load 10 [get_ports {prdata* pready pslverr irq tdo scan_out*}]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top's registers. The
# parser and the action stage abut the west and east edges and take 450 and
# 400 ps of the cycle. In shift mode the links run at the tester's clock with
# half its period outside.
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
  set request_budget [expr {0.5 * $clk_period}]
  set response_budget [expr {0.5 * $clk_period}]
} else {
  set request_budget 450.0
  set response_budget 400.0
}
set clk_half [expr {0.5 * $clk_period}]
set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]
set outside_tck [at_mean_arrival tck]

# request link (west edge)
set request_inputs [get_ports {req_valid* req_key* req_tag*}]
set_input_delay {*}$outside_clk -max $request_budget $request_inputs
set_input_delay {*}$outside_clk -min 0 $request_inputs
set_output_delay {*}$outside_clk -max $request_budget [get_ports req_ready]
set_output_delay {*}$outside_clk -min 0 [get_ports req_ready]

# response link (east edge)
set response_outputs [get_ports {rsp_valid* rsp_data*}]
set_output_delay {*}$outside_clk -max $response_budget $response_outputs
set_output_delay {*}$outside_clk -min 0 $response_outputs
set_input_delay {*}$outside_clk -max $response_budget [get_ports rsp_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports rsp_ready]

# APB (north edge)
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_pclk -max 5000 $apb_inputs
set_input_delay {*}$outside_pclk -min 0 $apb_inputs
set_output_delay {*}$outside_pclk -max 5000 $apb_outputs
set_output_delay {*}$outside_pclk -min 0 $apb_outputs
set_output_delay {*}$outside_clk -max $clk_half [get_ports irq]
set_output_delay {*}$outside_clk -min 0 [get_ports irq]

# JTAG (north edge)
# tdo changes on the falling edge of tck and is sampled at the next rising
# edge, so its budget counts from the falling edge.
set_input_delay {*}$outside_tck -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$outside_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside_tck -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$outside_tck -clock_fall -min 0 [get_ports tdo]

# test pins (north edge)
# The chains are stitched after placement, and their ports are timed on clk,
# the clock of the first and last elements of every chain.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside_clk -max $clk_half $test_inputs
# On the extracted top of top_route_4 sign-off read hold -29.3 ps at FF
# from the scan_in ports into the chains' first scan inputs (top_signoff_2),
# and the flow mode -31.5 ps (top_eco_1), where the global route stage had
# left +4.6 ps. The flow counts scan_in 40 ps earlier than the tester drives
# it, so that its hold repair leaves that margin on these paths.
if {$mode eq "flow"} {
  set scan_in_min -40
} else {
  set scan_in_min 0
}
set_input_delay {*}$outside_clk -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside_clk -min $scan_in_min [get_ports scan_in*]
set_output_delay {*}$outside_clk -max $clk_half [get_ports scan_out*]
set_output_delay {*}$outside_clk -min 0 [get_ports scan_out*]

# scan_out is the AND of a chain's end with scan_en. The tester compares
# scan_out only from the cycle after a change of scan_en (the test note), so
# the path from scan_en to scan_out has two shift cycles. The scan testbench
# asserts that no compared bit is taken within a cycle of that change.
if {$mode eq "shift"} {
  # scan_en to scan_out, compared a cycle later
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
  # scan_en to scan_out, hold at the launch edge
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports scan_out*]
}

# RESETS
# rst_n, presetn and trst_n are asynchronous at the pins, and each one is
# synchronised in every domain that it clears. In functional mode their paths
# are bounded by one clk period from the pin, without a hold check. In the
# test modes the synchronisers pass their pins, and the tester drives each
# reset as a test input of the domain that it clears first.
set reset_inputs [get_ports {rst_n presetn trst_n}]
if {$mode in {flow func}} {
  set reset_delay {rst_n 0 presetn 0 trst_n 0}
  # resets asynchronous at the pins
  set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
  # resets asynchronous, no hold check
  set_false_path -hold -from $reset_inputs
} else {
  set reset_delay [list rst_n $clk_half presetn 5000 trst_n 10000]
  set_input_delay {*}$outside_clk -max $clk_half [get_ports rst_n]
  set_input_delay {*}$outside_pclk -max 5000 [get_ports presetn]
  set_input_delay {*}$outside_tck -max 10000 [get_ports trst_n]
  set_input_delay {*}$outside_clk -min 0 [get_ports rst_n]
  set_input_delay {*}$outside_pclk -min 0 [get_ports presetn]
  set_input_delay {*}$outside_tck -min 0 [get_ports trst_n]
}

# In capture and bist rst_n reaches every register through the reset
# synchronisers' bypass, and presetn the clk side of the APB crossing. The
# tester changes both only with the clocks stopped, at least one tester cycle
# after the last clk pulse and ahead of the next, so their paths are bounded
# by 10 ns and have no hold check into clk. The BIST testbench asserts this
# sequence. The flow, with test_mode free, sees the same bypass paths and
# bounds them alike, because no mode times them at speed. At 1 ns they took
# the global route stage's setup repair to -125 ps on rst_n into
# u_frontend.u_selector.req_addr[7] (top_grt_7).
if {$mode in {flow capture bist}} {
  # rst_n and presetn, changed with the clocks stopped
  set_max_delay 10000 -from [get_ports {rst_n presetn}] -to [get_clocks {clk pclk tck}]
}
if {$mode in {capture bist}} {
  # rst_n and presetn, no hold check against a stopped clk
  set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_clocks clk]
}

# A reset also forces outputs low through gates. Each of
# these paths is bounded by one clk period from pin to pin, so the bound adds
# back the delays outside both ports.
proc reset_bound {input_delay output_delay} {
  return [expr {1000 + $input_delay + $output_delay}]
}
# In capture and bist the tester strobes the outputs one tester cycle after
# it changes rst_n, with clk stopped.
if {$mode in {capture bist}} {
  set request_reset_bound 10000
  set response_reset_bound 10000
} else {
  set request_reset_bound [reset_bound [dict get $reset_delay rst_n] $request_budget]
  set response_reset_bound [reset_bound [dict get $reset_delay rst_n] $response_budget]
}
# req_ready low from rst_n
set_max_delay $request_reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports req_ready]
# rsp_valid low from rst_n
set_max_delay $response_reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_ports rsp_valid*]
# pready low from presetn
set_max_delay [reset_bound [dict get $reset_delay presetn] 5000] -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready]

# CROSSINGS
# pclk and tck are asynchronous to clk. The APB command and the BIST results
# are held in one domain and taken in the other after a synchronised request
# or done, so each crossing path is bounded by one clk period, the shortest
# period of the pair, and has no hold check.
if {$mode ne "shift"} {
  # APB command from pclk into clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # APB command, no hold check
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # APB acknowledge and read data from clk into pclk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # APB acknowledge, no hold check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
# BIST start request and SRAM bypass from tck into clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# BIST start request, no hold check
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST acknowledge, done and results from clk into tck
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# BIST status, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# SCAN_CONFIG is loaded through the TAP before a scan test and holds in its
# falling-edge update register while clk runs: in shift and capture tck is
# stopped, and in a BIST run it stays at 0 from the Test-Logic-Reset that
# opens the TAP sequence, at least 16 tck cycles before bist_start reaches
# the banks. Its paths into clk through the banks' SRAM bypass are therefore
# bounded by 10 ns in shift, capture and bist, like the resets that the
# tester changes with the clocks stopped, in place of the crossing bound of
# one clk period. At 1 ns flat timing read -87.2 ps into u_read.read_data in
# capture and bist (top_checks_4). Functional mode holds test_mode low, which
# gates SCAN_CONFIG off the bypass, and the flow keeps the 1 ns bound.
if {$mode in {shift capture bist}} {
  # SCAN_CONFIG, static while clk runs
  set_max_delay 10000 -from [get_cells {u_mgmt.u_tap.scan_config*}] -to [get_clocks clk]
}

# The tester holds scan_en high on every shift pulse, so in shift mode the
# functional data pins of the clk and pclk crossings capture nothing. They
# capture only in capture pulses, where the pair is asynchronous and has no
# hold check either. Their hold across the two trees is left out, and the
# scan links between the domains stay timed on scan_in.
if {$mode eq "shift"} {
  set clk_data [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D"]
  set pclk_data [get_pins -of_objects [all_registers -clock pclk -edge_triggered -cells] -filter "lib_pin_name == D"]
  # APB command into clk, captured only in functional modes
  set_false_path -hold -from [get_clocks pclk] -to $clk_data
  # APB acknowledge into pclk, captured only in functional modes
  set_false_path -hold -from [get_clocks clk] -to $pclk_data
}
