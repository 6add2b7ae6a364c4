// Sweep engine

module csi_sweep
  import csi_pkg::TERM_W;
  import csi_pkg::TERMS;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Covariance store
  output logic                    snap_rd_req,
  output logic [7:0]              snap_rd_addr,
  input  logic [255:0]            snap_rd_data,
  input  logic [25:0]             snap_flags,
  input  logic                    report_start,
  input  logic                    report_done,

  // Evaluation
  output logic                    ev_start,
  output logic                    ev_pass,
  output logic                    ev_carrier,
  output logic [3:0]              ev_subband,
  output logic [3:0]              ev_group,
  output logic                    ev_flag,
  output logic                    ev_rank,
  output logic                    ev_last,
  output logic [TERMS*TERM_W-1:0] ev_terms,
  input  logic [1:0]              sel_valid,
  input  logic [3:0]              sel_group0,
  input  logic                    sel_rank0,
  input  logic [3:0]              sel_group1,
  input  logic                    sel_rank1
);

  // Stop the whole engine between reports
  logic running;
  logic engine_clk;

  csi_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (running || report_start || rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  logic         flush;
  logic         snap_load_en;
  logic [3:0]   snap_load_word;
  logic         snap_load_flag;
  logic [8:0]   snap_copy_en;
  logic         slot_start;
  logic [3:0]   slot_pair;
  logic         slot_work;
  logic         slot_hold;
  logic         net_capture;
  logic [3:0]   net_group;
  logic         net_pass;
  logic         net_carrier;
  logic [3:0]   net_subband;
  logic         net_flag;
  logic         net_rank;
  logic         net_last;
  logic         net_load;
  logic         term_wr_en;
  logic         term_wr_odd;
  logic [127:0] term_wr_data;
  logic         term_hold;
  logic [127:0] even_record;
  logic [127:0] odd_record;
  logic [127:0] held_record;
  logic [24*TERM_W-1:0] pair_terms;

  csi_sweep_ctrl u_sweep_ctrl (
    .clk            (engine_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .snap_flags     (snap_flags),
    .report_start   (report_start),
    .report_done    (report_done),
    .sel_valid      (sel_valid),
    .sel_group0     (sel_group0),
    .sel_rank0      (sel_rank0),
    .sel_group1     (sel_group1),
    .sel_rank1      (sel_rank1),
    .running        (running),
    .flush          (flush),
    .snap_rd_req    (snap_rd_req),
    .snap_rd_addr   (snap_rd_addr),
    .snap_load_en   (snap_load_en),
    .snap_load_word (snap_load_word),
    .snap_load_flag (snap_load_flag),
    .snap_copy_en   (snap_copy_en),
    .slot_start     (slot_start),
    .slot_pair      (slot_pair),
    .slot_work      (slot_work),
    .slot_hold      (slot_hold),
    .net_capture    (net_capture),
    .net_group      (net_group),
    .net_pass       (net_pass),
    .net_carrier    (net_carrier),
    .net_subband    (net_subband),
    .net_flag       (net_flag),
    .net_rank       (net_rank),
    .net_last       (net_last),
    .net_load       (net_load)
  );

  csi_beam_xform u_beam_xform (
    .clk          (engine_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .flush        (flush),
    .snap_rd_data (snap_rd_data),
    .load_en      (snap_load_en),
    .load_word    (snap_load_word),
    .load_flag    (snap_load_flag),
    .copy_en      (snap_copy_en),
    .slot_start   (slot_start),
    .slot_pair    (slot_pair),
    .slot_work    (slot_work),
    .slot_hold    (slot_hold),
    .term_wr_en   (term_wr_en),
    .term_wr_odd  (term_wr_odd),
    .term_wr_data (term_wr_data),
    .pair_terms   (pair_terms)
  );

  csi_beam_terms u_beam_terms (
    .clk         (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .wr_en       (term_wr_en),
    .wr_odd      (term_wr_odd),
    .wr_data     (term_wr_data),
    .hold        (term_hold),
    .even_record (even_record),
    .odd_record  (odd_record),
    .held_record (held_record)
  );

  csi_cand_net u_cand_net (
    .clk          (engine_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .even_record  (even_record),
    .odd_record   (odd_record),
    .held_record  (held_record),
    .pair_terms   (pair_terms),
    .capture      (net_capture),
    .cap_group    (net_group),
    .cap_pass     (net_pass),
    .cap_carrier  (net_carrier),
    .cap_subband  (net_subband),
    .cap_flag     (net_flag),
    .cap_rank     (net_rank),
    .cap_last     (net_last),
    .load         (net_load),
    .hold_first   (term_hold),
    .ev_start     (ev_start),
    .ev_pass      (ev_pass),
    .ev_carrier   (ev_carrier),
    .ev_subband   (ev_subband),
    .ev_group     (ev_group),
    .ev_flag      (ev_flag),
    .ev_rank      (ev_rank),
    .ev_last      (ev_last),
    .ev_terms     (ev_terms)
  );

endmodule
