// Hawfinch-CSI engine

module hawfinch_csi (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  // Channel estimates
  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [255:0] ce_data,
  input  logic         ce_carrier,
  input  logic [3:0]   ce_subband,
  input  logic         ce_last,
  input  logic         ce_ref,

  // Reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,
  output logic         rpt_last,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan
  input  logic         scan_en,
  // Read only by the chains that the layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import csi_pkg::*;

  // Pin reset registers
  logic rst;
  logic arst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge aclk) begin
    arst <= ~aresetn;
  end

  // Duplicate the resets for the handshake outputs. A copy of their own keeps the
  // ports off the reset trees, which would not fit the output budgets.
  logic port_rst;
  logic port_arst;

  always_ff @(posedge clk) begin
    port_rst <= ~rst_n;
  end

  always_ff @(posedge aclk) begin
    port_arst <= ~aresetn;
  end

  // Snapshot read port
  logic         snap_rd_req;
  logic [7:0]   snap_rd_addr;
  logic [255:0] snap_rd_data;
  logic [25:0]  snap_flags;

  // Report control
  logic         report_start;
  logic         report_done;
  logic         no_candidate_event;

  // Sweep to evaluation
  logic         ev_start;
  logic         ev_pass;
  logic         ev_carrier;
  logic [3:0]   ev_subband;
  logic [3:0]   ev_group;
  logic         ev_flag;
  logic         ev_rank;
  logic         ev_last;
  logic [TERMS*TERM_W-1:0] ev_terms;
  logic [1:0]   sel_valid;
  logic [3:0]   sel_group0;
  logic         sel_rank0;
  logic [3:0]   sel_group1;
  logic         sel_rank1;

  // Configuration copies
  logic [2:0]   cfg_k;
  logic [1:0]   cfg_rank_mask;
  logic [31:0]  cfg_i1_mask;
  logic [31:0]  cfg_i2_mask_p1;
  logic [31:0]  cfg_i2_mask_p2;
  logic [15*TH_W-1:0] cfg_cqi_th;
  logic [15:0]  report_seq;

  // Front-end levels and events
  logic         occasion_start;
  logic         sideband_event;
  logic         saturation_event;
  logic         busy;
  logic         swap_pending;
  logic         snapshot_set;

  // Ingress, accumulator and covariance store
  csi_front u_front (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (port_rst),
    .scan_en          (scan_en),
    .ce_valid         (ce_valid),
    .ce_ready         (ce_ready),
    .ce_data          (ce_data),
    .ce_carrier       (ce_carrier),
    .ce_subband       (ce_subband),
    .ce_last          (ce_last),
    .ce_ref           (ce_ref),
    .snap_rd_req      (snap_rd_req),
    .snap_rd_addr     (snap_rd_addr),
    .snap_rd_data     (snap_rd_data),
    .snap_flags       (snap_flags),
    .report_start     (report_start),
    .report_done      (report_done),
    .cfg_k            (cfg_k),
    .occasion_start   (occasion_start),
    .sideband_event   (sideband_event),
    .saturation_event (saturation_event),
    .busy             (busy),
    .swap_pending     (swap_pending),
    .snapshot_set     (snapshot_set)
  );

  // Beam transform, term file and candidate network
  csi_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .snap_rd_req  (snap_rd_req),
    .snap_rd_addr (snap_rd_addr),
    .snap_rd_data (snap_rd_data),
    .snap_flags   (snap_flags),
    .report_start (report_start),
    .report_done  (report_done),
    .ev_start     (ev_start),
    .ev_pass      (ev_pass),
    .ev_carrier   (ev_carrier),
    .ev_subband   (ev_subband),
    .ev_group     (ev_group),
    .ev_flag      (ev_flag),
    .ev_rank      (ev_rank),
    .ev_last      (ev_last),
    .ev_terms     (ev_terms),
    .sel_valid    (sel_valid),
    .sel_group0   (sel_group0),
    .sel_rank0    (sel_rank0),
    .sel_group1   (sel_group1),
    .sel_rank1    (sel_rank1)
  );

  // Evaluators, selection, CQI and report
  csi_evaluation u_evaluation (
    .clk                (clk),
    .rst                (rst),
    .port_rst           (port_rst),
    .scan_en            (scan_en),
    .ev_start           (ev_start),
    .ev_pass            (ev_pass),
    .ev_carrier         (ev_carrier),
    .ev_subband         (ev_subband),
    .ev_group           (ev_group),
    .ev_flag            (ev_flag),
    .ev_rank            (ev_rank),
    .ev_last            (ev_last),
    .ev_terms           (ev_terms),
    .sel_valid          (sel_valid),
    .sel_group0         (sel_group0),
    .sel_rank0          (sel_rank0),
    .sel_group1         (sel_group1),
    .sel_rank1          (sel_rank1),
    .cfg_rank_mask      (cfg_rank_mask),
    .cfg_i1_mask        (cfg_i1_mask),
    .cfg_i2_mask_p1     (cfg_i2_mask_p1),
    .cfg_i2_mask_p2     (cfg_i2_mask_p2),
    .cfg_cqi_th         (cfg_cqi_th),
    .report_seq         (report_seq),
    .report_start       (report_start),
    .rpt_valid          (rpt_valid),
    .rpt_ready          (rpt_ready),
    .rpt_data           (rpt_data),
    .rpt_last           (rpt_last),
    .report_done        (report_done),
    .no_candidate_event (no_candidate_event)
  );

  // AXI4-Lite slave and configuration copies
  csi_regs u_regs (
    .clk                (clk),
    .aclk               (aclk),
    .rst                (rst),
    .arst               (arst),
    .port_arst          (port_arst),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .occasion_start     (occasion_start),
    .report_start       (report_start),
    .report_done        (report_done),
    .sideband_event     (sideband_event),
    .saturation_event   (saturation_event),
    .no_candidate_event (no_candidate_event),
    .busy               (busy),
    .swap_pending       (swap_pending),
    .snapshot_set       (snapshot_set),
    .cfg_k              (cfg_k),
    .cfg_rank_mask      (cfg_rank_mask),
    .cfg_i1_mask        (cfg_i1_mask),
    .cfg_i2_mask_p1     (cfg_i2_mask_p1),
    .cfg_i2_mask_p2     (cfg_i2_mask_p2),
    .cfg_cqi_th         (cfg_cqi_th),
    .report_seq         (report_seq)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
