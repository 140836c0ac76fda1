# Norma-WCB sign-off configuration
include = "signoff/norma_wcb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/norma_wcb/synth.v"
odb = "build/norma_wcb/final.odb"
gds = "build/norma_wcb/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories and their own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan ports of the RTL
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is tied low in the RTL until then"
