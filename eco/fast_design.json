{
  "top": "hawfinch_csi",
  "files": [
    "build/power/rtl/csi_pkg.sv",
    "build/power/rtl/csi_clock_gate.sv",
    "build/power/rtl/csi_sram_256x64.sv",
    "build/power/rtl/csi_ingress.sv",
    "build/power/rtl/csi_cov_accum.sv",
    "build/power/rtl/csi_cov_store.sv",
    "build/power/rtl/csi_front.sv",
    "build/power/rtl/csi_twiddle_rom.sv",
    "build/power/rtl/csi_twiddle_dot.sv",
    "build/power/rtl/csi_snapshot.sv",
    "build/power/rtl/csi_sweep_ctrl.sv",
    "build/power/rtl/csi_beam_xform.sv",
    "build/power/rtl/csi_beam_terms.sv",
    "build/power/rtl/csi_cand_net.sv",
    "build/power/rtl/csi_sweep.sv",
    "build/power/rtl/csi_eval_seq.sv",
    "build/power/rtl/csi_r1_eval.sv",
    "build/power/rtl/csi_r2_eval.sv",
    "build/power/rtl/csi_argmax.sv",
    "build/power/rtl/csi_log2.sv",
    "build/power/rtl/csi_wideband.sv",
    "build/power/rtl/csi_cqi.sv",
    "build/power/rtl/csi_report.sv",
    "build/power/rtl/csi_evaluation.sv",
    "build/power/rtl/csi_regs.sv",
    "build/power/rtl/hawfinch_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "aclk",
      "period_ns": 1.776,
      "target_ns": 1.776
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hawfinch_csi_tb",
    "files": [
      "tb/csi_port_checks.sv",
      "tb/hawfinch_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=rst_core",
      "+test=rst_axi",
      "+test=rst_both",
      "+test=xfer_reset",
      "+test=codebook",
      "+test=ref_during_report",
      "+test=nodata",
      "+test=fullscale",
      "+test=status_clear",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__main__.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 36.213"
    ]
  }
}
