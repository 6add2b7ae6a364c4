// Channel-estimate front end

module csi_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // Channel estimates
  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [255:0] ce_data,
  input  logic         ce_carrier,
  input  logic [3:0]   ce_subband,
  input  logic         ce_last,
  input  logic         ce_ref,

  // Snapshot read port
  input  logic         snap_rd_req,
  input  logic [7:0]   snap_rd_addr,
  output logic [255:0] snap_rd_data,
  output logic [25:0]  snap_flags,

  // Report handshake
  output logic         report_start,
  input  logic         report_done,

  // Registers
  input  logic [2:0]   cfg_k,
  output logic         occasion_start,
  output logic         sideband_event,
  output logic         saturation_event,
  output logic         busy,
  output logic         swap_pending,
  output logic         snapshot_set
);

  logic         beat_valid;
  logic         beat_take;
  logic         beat_in_use;
  logic [255:0] beat_data;
  logic         beat_carrier;
  logic [3:0]   beat_subband;
  logic         beat_last;
  logic         beat_ref;
  logic         swap_hold;

  logic [25:0]  acc_flags;
  logic         flag_set;
  logic [4:0]   flag_index;
  logic         ref_begin;
  logic         ref_written;

  logic         acc_rd_req;
  logic         acc_rd_pair;
  logic [7:0]   acc_rd_addr;
  logic [255:0] acc_rd_data;
  logic         acc_wr_req;
  logic         acc_wr_pair;
  logic [7:0]   acc_wr_addr;
  logic [127:0] acc_wr_data;

  csi_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .ce_valid       (ce_valid),
    .ce_ready       (ce_ready),
    .ce_data        (ce_data),
    .ce_carrier     (ce_carrier),
    .ce_subband     (ce_subband),
    .ce_last        (ce_last),
    .ce_ref         (ce_ref),
    .beat_valid     (beat_valid),
    .beat_take      (beat_take),
    .beat_in_use    (beat_in_use),
    .beat_data      (beat_data),
    .beat_carrier   (beat_carrier),
    .beat_subband   (beat_subband),
    .beat_last      (beat_last),
    .beat_ref       (beat_ref),
    .swap_hold      (swap_hold),
    .sideband_event (sideband_event)
  );

  csi_cov_accum u_cov_accum (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_in_use      (beat_in_use),
    .beat_data        (beat_data),
    .beat_carrier     (beat_carrier),
    .beat_subband     (beat_subband),
    .beat_last        (beat_last),
    .beat_ref         (beat_ref),
    .cfg_k            (cfg_k),
    .acc_flags        (acc_flags),
    .occasion_start   (occasion_start),
    .flag_set         (flag_set),
    .flag_index       (flag_index),
    .ref_begin        (ref_begin),
    .ref_written      (ref_written),
    .rd_req           (acc_rd_req),
    .rd_pair          (acc_rd_pair),
    .rd_addr          (acc_rd_addr),
    .rd_data          (acc_rd_data),
    .wr_req           (acc_wr_req),
    .wr_pair          (acc_wr_pair),
    .wr_addr          (acc_wr_addr),
    .wr_data          (acc_wr_data),
    .saturation_event (saturation_event)
  );

  csi_cov_store u_cov_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .acc_rd_req   (acc_rd_req),
    .acc_rd_pair  (acc_rd_pair),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_data  (acc_rd_data),
    .acc_wr_req   (acc_wr_req),
    .acc_wr_pair  (acc_wr_pair),
    .acc_wr_addr  (acc_wr_addr),
    .acc_wr_data  (acc_wr_data),
    .acc_flags    (acc_flags),
    .flag_set     (flag_set),
    .flag_index   (flag_index),
    .ref_begin    (ref_begin),
    .ref_written  (ref_written),
    .report_start (report_start),
    .report_done  (report_done),
    .swap_hold    (swap_hold),
    .snap_rd_req  (snap_rd_req),
    .snap_rd_addr (snap_rd_addr),
    .snap_rd_data (snap_rd_data),
    .snap_flags   (snap_flags),
    .busy         (busy),
    .swap_pending (swap_pending),
    .snapshot_set (snapshot_set)
  );

endmodule
