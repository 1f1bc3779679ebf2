include = ["signoff/goby_olu_1ghz.limits.toml", "signoff/goby_olu.power.toml", "$power", "$block_power"]
design = "build/goby_olu_1ghz/design.json"
patience = 3

# The power workload: the grade's functional peak, or the released shift workload, which runs on the scan clock, as
# -D power=signoff/goby_olu.power_shift.toml. The partitions' power in the shift workload comes from the grade
# partition's own shift run through a generated include, -D block_power=FILE.
[vars]
power = "signoff/goby_olu_1ghz.power_peak.toml"
block_power = "signoff/goby_olu.block_power_own.toml"

[files]
synth = "build/goby_olu_1ghz/synth/goby_olu.v"
def = "build/goby_olu_1ghz/final/goby_olu.def"
gds = "build/goby_olu_1ghz/final/goby_olu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/goby_olu_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goby_olu_1ghz/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/goby_olu_1ghz/capture.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In func and capture the scan ports keep the shift budget's share of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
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

# STRUCTURE
# The register map uses no write data above bit 15, so byte lanes 2 and 3 are never written, and registers are
# word-aligned, so address bits 1 and 0 are ignored.
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "unused bits of the AXI4-Lite port: no register field above bit 15, and word-aligned addresses"

# CROSSINGS
# In shift, scan_en is high at every shift edge, so the group muxes give the partitions of groups 1 to 3 only their
# own scan clock. The search also follows the muxes' scan_clk0 input, which is selected only in capture, where the
# chain outputs are not strobed.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_bank*.scan_out"]
to = ["scan_out"]
reason = "chain outputs of groups 1 to 3 are clocked by their own scan clock whenever they shift"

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
lef = "build/olu_bank_1ghz/views/olu_bank.lef"
gds = "build/olu_bank_1ghz/final/olu_bank.gds"
lib = { slow = "build/olu_bank_1ghz/views/olu_bank_slow.lib", fast = "build/olu_bank_1ghz/views/olu_bank_fast.lib", typical = "build/olu_bank_1ghz/views/olu_bank_typical.lib" }
report = "build/signoff/olu_bank_1ghz/report.json"

# GOALS
# The grade's goals: setup of at least 10 ps at SS in every mode, 5 ps of hold at FF, release 1.3's cell area with
# 10% more, and the 900 MHz top's functional peak power scaled with the clock, so that the speed is not bought
# with leakage or buffers. The 900 MHz top of the same RTL draws 207.811 mW, 0.68 mW more than release 1.3's
# 207.13 for the seven-entry lookup queues, and 207.811 mW times 1.111 is 230.878 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cell_area_um2"
max = 6690

[[goal]]
figure = "power_mw"
max = 230.878
