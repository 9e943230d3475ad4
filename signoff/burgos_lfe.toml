include = ["signoff/burgos_lfe.limits.toml", "signoff/burgos_lfe.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/burgos_lfe/results/1_2_yosys.v"
odb = "build/burgos_lfe/results/6_final.odb"
gds = "build/burgos_lfe/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lfe_bank"
lef = "build/lfe_bank/results/lfe_bank.lef"
gds = "build/lfe_bank/results/6_final.gds"
lib = { slow = "build/lfe_bank/results/lfe_bank_slow.lib", typical = "build/lfe_bank/results/lfe_bank_typ.lib", fast = "build/lfe_bank/results/lfe_bank_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/burgos_lfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burgos_lfe.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/burgos_lfe.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/burgos_lfe.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch stands wherever a chain changes clock tree"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "The APB slave takes an access from psel in its setup phase and marks the cycle that answers it with its own ready register, so the access phase needs no decode. A transfer whose setup phase fell in the presetn release is taken in its access phase, which a decode of penable would lose."

# CROSSINGS IN TEST MODE
[[crossing]]
scheme = "other"
modes = ["capture", "bist"]
from = ["presetn"]
to = ["u_mgmt.u_apb_cdc_c.acknowledge", "u_mgmt.u_apb_cdc_c.busy", "u_mgmt.u_apb_cdc_c.launch", "u_mgmt.u_apb_cdc_c.waiting", "u_mgmt.u_apb_cdc_c.u_request_sync.stage"]
reason = "In test mode u_apb_reset_clk passes its pin, so presetn clears the clk side of the APB crossing directly. When it rises the pclk side has just left reset with request low, so each of these flops has its reset value at its input. The tester also sets presetn with the clocks stopped, like every other input of a capture pattern."

[[crossing]]
scheme = "other"
modes = ["capture", "bist"]
from = ["rst_n"]
to = ["u_mgmt.u_apb_cdc_p.request", "u_mgmt.u_apb_cdc_p.done", "u_mgmt.u_apb_cdc_p.u_acknowledge_sync.stage"]
reason = "In test mode u_core_reset_pclk passes its pin, so rst_n clears the pclk side of the APB crossing directly. After the 50 ns minimum the APB slave is idle with core_running low and the clk side has acknowledge low, so at the rise each of these flops has its reset value at its input. The tester also sets rst_n with the clocks stopped, like every other input of a capture pattern."

[[crossing]]
scheme = "synchroniser"
modes = ["capture", "bist"]
from = ["rst_n"]
to = ["u_mgmt.u_apb.u_core_state_sync.stage"]
reason = "In test mode the pin reaches the two-stage synchroniser that LOCAL_STATUS reads in pclk"

# trst_n is held high in capture and bist (3a98497), so it crosses nothing
# there. rst_n and presetn are bounded by 10 ns there, with no hold check
# into clk (2feb89b), which makes them asynchronous inputs of these modes.
[[crossing]]
scheme = "other"
modes = ["capture", "bist"]
from = ["rst_n", "presetn"]
reason = "In capture and bist the reset synchronisers pass their pins, so rst_n clears the registers of every domain through the bypass and presetn the clk side of the APB crossing. The tester changes both only with every clock stopped, at least 10 ns after the last clock pulse and 10 ns before the next (doc/test.rst), and tests/bist_tb.sv asserts those gaps on the final netlists; the constraints bound these paths by 10 ns with no hold check into clk."

# scan_in has no setup check outside shift (constraints/burgos_lfe.sdc),
# which makes it an asynchronous input of these modes.
[[crossing]]
scheme = "static"
modes = ["func", "capture", "bist"]
from = ["scan_in"]
reason = "scan_in drives only the scan inputs of the chains' first elements, at the top and in the banks. Func, capture and bist hold scan_en low, so every scan flop takes D and no value on scan_in is captured; the tester changes scan_in only in shift mode, which times it at the shift clock."

[[crossing]]
scheme = "static"
modes = ["shift", "capture", "bist"]
from = ["u_mgmt.u_tap.scan_config"]
to = ["u_bank[*].u_bank.scan_ram_bypass"]
reason = "SCAN_CONFIG is loaded through the TAP before the scan test and holds in its falling-edge update register while tck stays stopped for shift and capture. A BIST run needs it at 0, and the Test-Logic-Reset that opens the TAP sequence is the only point where it can change, at least 16 tck cycles before bist_start reaches the banks. Functional mode never sees it, because test_mode gates it in lfe_mgmt."

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bist.results_valid", "u_spine_ctl.control_bist_fail", "u_spine_ctl.control_bist_fail_addr"]
to = ["u_mgmt.u_tap.dr"]
gated_by = ["u_mgmt.u_tap_cdc.u_done_sync.stage"]
reason = "MBIST_RES captures the 288 result bits only while done is high in tck. A start request from the TAP or from APB drops done in clk at once, and two clk cycles later that clears the done synchroniser in tck asynchronously, whatever the TCK rate and also with TCK stopped. The pass bits and the results change only when the run starts, at least 80 clk cycles after the request. The results are set ahead of done at the end of a run, whose rise is synchronised, and tck is stopped in capture."

# RESET SYNCHRONISERS
# In the test modes each reset pin is timed as an input of the domain that it
# clears first, so the entries into that domain are for the functional mode
# alone. Listing them in the test modes would make the pin asynchronous there.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_mgmt.u_apb_reset.stage"]
reason = "presetn synchronised into pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_mgmt.u_apb_reset_clk.stage"]
reason = "presetn synchronised into clk for the clk side of the APB crossing"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_mgmt.u_core_reset.stage", "u_frontend.u_west_reset.stage", "u_frontend.u_east_reset.stage"]
reason = "rst_n synchronised into clk for the core and for the two halves of the front end"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_mgmt.u_core_reset_pclk.stage"]
reason = "rst_n synchronised into pclk for the pclk side of the APB crossing"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mgmt.u_tap_reset_clk.stage"]
reason = "trst_n synchronised into clk for the clk side of the TAP crossing"

# TAP RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_mgmt.u_tap_cdc.u_acknowledge_sync.stage", "u_mgmt.u_tap_cdc.u_done_sync.stage", "u_mgmt.u_tap_cdc.u_pass_sync.stage"]
reason = "rst_n clears the tck synchronisers of the TAP crossing asynchronously, so that they clear with tck stopped. Only their first stages can see a release close to a tck edge."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["trst_n"]
to = ["u_mgmt.u_tap_cdc.u_acknowledge_sync.stage", "u_mgmt.u_tap_cdc.u_done_sync.stage", "u_mgmt.u_tap_cdc.u_pass_sync.stage"]
reason = "trst_n clears the tck synchronisers of the TAP crossing asynchronously, so that they clear with tck stopped. Only their first stages can see a release close to a tck edge."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_mgmt.u_tap_cdc.request"]
reason = "The TAP request clears on rst_n with tck stopped. At the release its next state is its reset value unless an Update-DR of MBIST_CTRL with start falls in the same tck cycle. That request is then taken or lost. The flop feeds only itself and the first stage of u_request_sync in clk, which absorbs a late settling."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["trst_n"]
to = ["u_mgmt.u_tap_cdc.request"]
reason = "The TAP request clears on trst_n with tck stopped. The controller is in Test-Logic-Reset at the release, so no start is decoded and the next state of the request is its reset value."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["trst_n"]
to = ["u_mgmt.u_tap.state", "u_mgmt.u_tap.ir", "u_mgmt.u_tap.ir_shift", "u_mgmt.u_tap.scan_config", "u_mgmt.u_tap.tdo"]
reason = "trst_n is the asynchronous TAP reset of IEEE 1149.1 and holds the controller in Test-Logic-Reset. There the next state of ir, ir_shift, scan_config and tdo is their reset value, and that of the state register too while tms is high, which the tester holds as the standard asks while trst_n rises."

# APB CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_apb_cdc_p.request"]
to = ["u_mgmt.u_apb_cdc_c.u_request_sync.stage"]
reason = "request of the four-phase APB handshake into clk, three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_apb_cdc_c.acknowledge"]
to = ["u_mgmt.u_apb_cdc_p.u_acknowledge_sync.stage"]
reason = "acknowledge of the four-phase APB handshake into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_apb_cdc_p.cmd_write", "u_mgmt.u_apb_cdc_p.cmd_addr", "u_mgmt.u_apb_cdc_p.cmd_wdata"]
to = ["u_mgmt.u_apb_cdc_c.creg_write", "u_mgmt.u_apb_cdc_c.creg_addr", "u_mgmt.u_apb_cdc_c.creg_wdata"]
gated_by = ["u_mgmt.u_apb_cdc_c.u_request_sync.stage"]
reason = "The pclk side loads the command only while request and the synchronised acknowledge are both low, and holds it until acknowledge returns. The clk side loads it on launch, which follows the synchronised request."

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.u_apb_cdc_c.ack_rdata", "u_mgmt.u_apb_cdc_c.ack_err"]
to = ["u_mgmt.u_apb_cdc_p.rdata", "u_mgmt.u_apb_cdc_p.err"]
gated_by = ["u_mgmt.u_apb_cdc_p.u_acknowledge_sync.stage"]
reason = "The clk side loads the response at completion, with acknowledge rising, and cannot load again before request has fallen. The pclk side takes it while request and the synchronised acknowledge are high."

# TAP CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_tap_cdc.request"]
to = ["u_mgmt.u_tap_cdc.u_request_sync.stage"]
reason = "BIST start request of the TAP handshake into clk, three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_tap_cdc.acknowledge"]
to = ["u_mgmt.u_tap_cdc.u_acknowledge_sync.stage"]
reason = "acknowledge of the TAP handshake into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_tap_cdc.result_ready", "u_control.u_bist.bist_pass"]
to = ["u_mgmt.u_tap_cdc.u_done_sync.stage", "u_mgmt.u_tap_cdc.u_pass_sync.stage"]
gated_by = ["u_mgmt.u_tap_cdc.result_ready"]
reason = "BIST done and pass levels into tck, done one clk later than pass. The fall of done also clears its synchroniser asynchronously, and only its rise is synchronised."

[[crossing]]
scheme = "reset"
from = ["u_mgmt.u_tap_cdc.result_ready"]
to = ["u_mgmt.u_tap_cdc.u_done_sync.stage"]
reason = "The fall of done in clk clears the done synchroniser in tck asynchronously, so that the TAP stops taking results at once whatever the TCK rate. Its release comes with done high at the first stage's input, so only that stage can see it close to a tck edge."
