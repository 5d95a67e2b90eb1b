# Balingen-ESF sign-off configuration for level esf (flat block)
include = "signoff/esf.limits.toml"
design = "design.json"

# Synthesised netlist, final database and GDS
[files]
synth = "build/flow/synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

# SRAM macros: the kit's, and an own model where the kit's is an empty stub
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Modes: one SDC, selected by a variable
[[mode]]
name = "func"
sdc = ["flow/esf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/esf.sdc"]

# Scan chains are stitched in the layout; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches 16 scan chains after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# Scan lockup latches: where a chain passes from pclk to clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch between the pclk and clk parts of a scan chain; transparent while clk is low in shift, unused in func"
