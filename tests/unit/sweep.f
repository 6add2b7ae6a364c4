tb/models/ICGx1_ASAP7_75t_L.v
rtl/csi_pkg.sv
rtl/csi_clock_gate.sv
rtl/csi_twiddle_rom.sv
rtl/csi_twiddle_dot.sv
rtl/csi_snapshot.sv
rtl/csi_beam_xform.sv
rtl/csi_beam_terms.sv
rtl/csi_cand_net.sv
rtl/csi_sweep_ctrl.sv
rtl/csi_sweep.sv
tests/unit/tb_csi_sweep.sv
