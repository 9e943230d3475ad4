include = "signoff/lfe_bank.limits.toml"
design = "designs/lfe_bank.json"

[files]
synth = "build/lfe_bank/results/1_2_yosys.v"
odb = "build/lfe_bank/results/6_final.odb"
gds = "build/lfe_bank/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lfe_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfe_bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lfe_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lfe_bank.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_ram_bypass = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain ends in a lockup latch at its scan_out port"

# PORT BUDGETS
# Budgets are shares of the period, counted from the mean clock arrival at
# the bank's registers, so that shift mode scales with its slower clock.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "lkp_*"
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wr_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
output_pct = [0, 55]
load_ff = 5

[[timing.port]]
name = "cpy_*"
output_pct = [0, 55]
load_ff = 5

[[timing.port]]
name = "bist_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"

# Test controls are held by case analysis at speed and move only in shift.
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func", "capture", "bist"]
input_pct = [0, 0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "capture", "bist"]
input_pct = [0, 0]
driver = "BUFx4_ASAP7_75t_R"

# The SRAM bypass is static during a test.
[[timing.port]]
name = "scan_ram_bypass"
input_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"

# A chain starts at a top scan_in pin, which the tester drives from the
# rising edge, and ends in a lockup latch.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]
load_ff = 10
