# Norma-WCB sign-off configuration
include = "signoff/norma_wcb.limits.toml"
design = "design.json"
patience = 4

# Flow folder under build/ (-D flow=NAME for another run)
[vars]
flow = "norma_wcb"

[files]
synth = "build/$flow/synth.v"
odb = "build/$flow/final.odb"
gds = "build/$flow/final.gds"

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
reason = "scan flip-flops are swapped at the floorplan and stitched after global placement, the synthesized clock gates' SE moves from a tie to scan_enable, and scan_out is tied low in the RTL"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch, transparent while cfg_clk is low, where a scan chain passes from cfg_clk to core_clk registers"

# Outputs that the specification fixes at zero
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "axil_rresp[1]", "out_addr[0]", "out_addr[1]", "out_addr[2]", "out_addr[3]", "out_addr[4]"]
reason = "doc/interface.rst: a write is answered with OKAY or SLVERR, so bresp[0] is 0, and every read with OKAY; each egress beat starts at byte 0 or 32 of its line, so out_addr[4:0] is 0"
