include = "signoff/hawfinch_csi_monitor.limits.toml"
design = "design.json"

[files]
synth = "build/syn/hawfinch_csi.v"
def = "build/eco/9_final.def"
gds = "build/eco/9_final.gds"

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

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "the lockup latch of chain 7 between its AXI-clock flops and its core-clock flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are whole words, so the byte address bits [1:0] are ignored"

# Release 1.1's final layout, which the monitor channel changes in metal alone
[frozen]
start = "build/pnr/9_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the monitor channel cuts straps and reroutes nets on M2 to M7, and keeps every cell, pin and the outline"

# The change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
