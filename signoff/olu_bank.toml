include = ["signoff/olu_bank.limits.toml", "signoff/olu_bank.power_$workload.toml"]
design = "designs/olu_bank.json"

# The power workload: peak (functional) or shift, as -D workload=shift.
[vars]
workload = "peak"

[files]
synth = "build/olu_bank/synth/olu_bank.v"
def = "build/olu_bank/final/olu_bank.def"
gds = "build/olu_bank/final/olu_bank.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/olu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olu_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/olu_bank/capture.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides, and the top takes 65% of the period.
[[timing.port]]
name = ["rst_n", "lookup_*", "release_*", "wake_*", "stat_*"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]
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
# Release 1.2's figures with room for the new placement around the spare islands: setup +49.0 ps less 4 ps,
# hold +12.9 ps less 3 ps, and 2,454.8 um2 of cells with about 17 um2 of spares and 1.5% more. The seven-entry
# lookup queue and its one-hot write pointer add 223 flops and 81.9 um2 at synthesis, 98.2 um2 with the flops
# counted as scan flops, so the area goal takes 98.2 um2 and 1.5% more. The queue's one-hot read pointer adds 4
# flops and 3.9 um2 at synthesis (10,987 to 11,013 cells), 4.2 um2 as scan flops, which the goal takes the same way.
[[goal]]
figure = "setup_slack_ns"
min = 0.045

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cell_area_um2"
max = 2614
