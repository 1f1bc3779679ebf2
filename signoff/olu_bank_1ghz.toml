include = ["signoff/olu_bank_1ghz.limits.toml", "$power"]
design = "build/olu_bank_1ghz/design.json"

# The power workload: the grade's functional peak, or the released shift workload, which runs on the scan clock, as
# -D power=signoff/olu_bank.power_shift.toml.
[vars]
power = "signoff/olu_bank_1ghz.power_peak.toml"

[files]
synth = "build/olu_bank_1ghz/synth/olu_bank.v"
def = "build/olu_bank_1ghz/final/olu_bank.def"
gds = "build/olu_bank_1ghz/final/olu_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/olu_bank_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olu_bank_1ghz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/olu_bank_1ghz/capture.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides, and the top takes 65% of the period.
[[timing.port]]
name = ["rst_n", "lookup_*", "release_*", "wake_*", "stat_*"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The partition's scan_en keeps 350 ps before the next group 0 edge in shift.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 9.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
# The kit's models of both SRAMs OR new data into old and the two-port one has single-port pins.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# GOALS
# The grade's goals: setup of at least 10 ps at SS in every mode, 5 ps of hold at FF, release 1.3's cell area with
# 10% more, and the 900 MHz partition's functional peak power scaled with the clock, so that the speed is not
# bought with leakage or buffers. The 900 MHz partition of the same RTL draws 24.580 mW, 0.080 mW more than
# release 1.3's 24.50 for its seven-entry lookup queue, and 24.580 mW times 1.111 is 27.309 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cell_area_um2"
max = 2730

[[goal]]
figure = "power_mw"
max = 27.309
