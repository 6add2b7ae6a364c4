include = "signoff/hawfinch_csi.limits.toml"
design = "design.json"

[files]
synth = "build/syn/hawfinch_csi.v"
def = "build/pnr/9_final.def"
gds = "build/pnr/9_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM banks, simulated by the project's own model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement, so the RTL ties the scan outputs low"

[power]
workload = "test=workload"
