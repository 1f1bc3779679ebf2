include = "signoff/goby_olu.limits.toml"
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
