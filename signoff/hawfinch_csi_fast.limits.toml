# Hawfinch-CSI engine, 1.125 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                         # ceiling: twice the planned 50,000 placed cells
related_clocks = [["core_clk", "axi_clk"]]   # AXI clock is the core clock divided by two, same source

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { fakeram_256x64 = 4.0 }    # each SRAM taken at 4 mW for static IR drop

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry power

# Functional mode: core 1.125 GHz, AXI4-Lite 562.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.008, 0.030]

# Scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Channel estimates: the estimator abuts on the west edge
[[timing.port]]
name = ["ce_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Reports: the uplink control encoder sits across the modem
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite: the fabric is far
[[timing.port]]
name = ["s_axi_*", "aresetn"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Core reset and the quiet scan ports in functional mode
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock ports in functional mode
[[timing.port]]
name = ["clk", "aclk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: a two-carrier report, from the reference beat to the last report word
[[goal]]
figure = "bench_max_report_cycles"
max = 3800

# Outline fixed at RTL freeze: die 272.160 x 181.440 um (3:2), set at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 49380.0
max = 49381.5
