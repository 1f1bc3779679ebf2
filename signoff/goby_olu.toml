include = ["signoff/goby_olu.limits.toml", "signoff/goby_olu.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/goby_olu/synth/goby_olu.v"
def = "build/goby_olu/final/goby_olu.def"
gds = "build/goby_olu/final/goby_olu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goby_olu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goby_olu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/goby_olu/capture.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In func and capture the scan ports keep the shift budget's share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.2222]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The tester drives and strobes the functional ports 2 ns from scan_clk0 in the scan modes.
[[timing.port]]
name = ["frag_*", "rel_*", "launch_*", "s_axi_*", "axi_clk_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan_en settles 250 ps after the fall of scan_clk3.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "scan_clk*", "scan_mode", "scan_en", "axi_clk_out"]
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

# PARTITION
[[macro]]
name = "olu_bank"
lef = "build/olu_bank/views/olu_bank.lef"
gds = "build/olu_bank/final/olu_bank.gds"
lib = { slow = "build/olu_bank/views/olu_bank_slow.lib", fast = "build/olu_bank/views/olu_bank_fast.lib", typical = "build/olu_bank/views/olu_bank_typical.lib" }

# POWER
# The functional peak is the workload run's overdraw window: full intake with heavy same-pixel overlap.
# Every SRAM is taken as accessed each cycle (3 mW each). The bump feed points are in the
# generated include.
[power]
workload = "test=workload"
from_ns = "overdraw_start_ns"
to_ns = "overdraw_end_ns"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0
