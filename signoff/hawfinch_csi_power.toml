include = "signoff/hawfinch_csi_power.limits.toml"

# The patched copy of the frozen RTL
design = "eco/power_design.json"

[files]
synth = "build/power/syn/hawfinch_csi.v"
def = "build/power/pnr/9_final.def"
gds = "build/power/pnr/9_final.gds"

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

# Release 1.2's final layout, in which the change swaps each bank's macro clock buffer for a clock gate
[frozen]
start = "build/eco/9_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = [
  "u_front_u_cov_store_u_bank_*_clock_buffer",
  "u_front/u_cov_store/u_bank_*.u_gate.u_icg",
  "u_front/u_cov_store/u_bank_*.u_ram",
  # fillers under the gate of u_bank_0
  "FILLER_651_359", "FILLER_651_361", "FILLER_651_363",
  "FILLER_651_365", "FILLER_651_367", "FILLER_651_369",
  # fillers under the gate of u_bank_1
  "FILLER_651_433", "FILLER_651_435", "FILLER_651_437",
  "FILLER_651_439", "FILLER_651_441", "FILLER_651_443",
  # fillers under the gate of u_bank_2
  "FILLER_651_1164", "FILLER_651_1166", "FILLER_651_1168",
  "FILLER_651_1170", "FILLER_651_1172", "FILLER_651_1174",
  # fillers under the gate of u_bank_3
  "FILLER_651_1238", "FILLER_651_1240", "FILLER_651_1242",
  "FILLER_651_1244", "FILLER_651_1246", "FILLER_651_1248",
  # fillers under the gate of u_bank_4
  "FILLER_1_359", "FILLER_1_361", "FILLER_1_363",
  "FILLER_1_365", "FILLER_1_367", "FILLER_1_369",
  # fillers under the gate of u_bank_5
  "FILLER_1_433", "FILLER_1_435", "FILLER_1_437",
  "FILLER_1_439", "FILLER_1_441", "FILLER_1_443",
  # fillers under the gate of u_bank_6
  "FILLER_1_1164", "FILLER_1_1166", "FILLER_1_1168",
  "FILLER_1_1170", "FILLER_1_1172", "FILLER_1_1174",
  # fillers under the gate of u_bank_7
  "FILLER_1_1238", "FILLER_1_1240", "FILLER_1_1242",
  "FILLER_1_1244", "FILLER_1_1246", "FILLER_1_1248",
]
reason = "each bank's macro clock buffer is replaced by a clock gate in its sites and the sites beside it, which takes out the fillers under the gate (the change's report lists them), and the macro's clk pin is then driven by the gate"

# The change's own targets: the workload's power, and no cell moved
[[goal]]
figure = "power_mw"
max = 71.0

[[goal]]
figure = "cells_moved"
max = 0
