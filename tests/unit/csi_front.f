rtl/csi_pkg.sv
rtl/csi_clock_gate.sv
rtl/csi_sram_256x64.sv
rtl/csi_ingress.sv
rtl/csi_cov_accum.sv
rtl/csi_cov_store.sv
rtl/csi_front.sv
rtl/csi_regs.sv
tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_L.v
tests/unit/csi_front_tb.sv
