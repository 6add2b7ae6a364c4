// Evaluation side

module csi_evaluation
  import csi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_rst,
  input  logic                    scan_en,

  // Slots from the sweep engine
  input  logic                    ev_start,
  input  logic                    ev_pass,
  input  logic                    ev_carrier,
  input  logic [3:0]              ev_subband,
  input  logic [3:0]              ev_group,
  input  logic                    ev_flag,
  input  logic                    ev_rank,
  input  logic                    ev_last,
  input  logic [TERMS*TERM_W-1:0] ev_terms,
  output logic [1:0]              sel_valid,
  output logic [3:0]              sel_group0,
  output logic                    sel_rank0,
  output logic [3:0]              sel_group1,
  output logic                    sel_rank1,

  // Configuration copies
  input  logic [1:0]              cfg_rank_mask,
  input  logic [31:0]             cfg_i1_mask,
  input  logic [31:0]             cfg_i2_mask_p1,
  input  logic [31:0]             cfg_i2_mask_p2,
  input  logic [15*TH_W-1:0]      cfg_cqi_th,
  input  logic [15:0]             report_seq,
  input  logic                    report_start,

  // Report stream
  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [31:0]             rpt_data,
  output logic                    rpt_last,
  output logic                    report_done,
  output logic                    no_candidate_event
);

  localparam int STEP_W = (SLOT > 1) ? $clog2(SLOT) : 1;
  localparam int R1_METRIC_W = 18;
  localparam int R2_METRIC_W = 37;

  // Pipeline depths of the evaluators, from the first register to the metric
  localparam int R1_LATENCY = 2;
  localparam int R2_LATENCY = 5;

  // Slot tag: pass, carrier, subband, group, flag, rank, last
  localparam int TAG_W = 13;

  logic [TAG_W-1:0] slot_tag;

  logic                          r1_enable;
  logic                          r1_valid;
  logic [TAG_W-1:0]              r1_tag;
  logic [15:0]                   r1_mask;
  logic [STEP_W-1:0]             r2_step;
  logic                          r2_enable;
  logic                          r2_valid;
  logic                          r2_first;
  logic                          r2_last;
  logic [STEP_W-1:0]             r2_out_step;
  logic [TAG_W-1:0]              r2_tag;
  logic [15:0]                   r2_mask;

  logic [16*R1_METRIC_W-1:0]     r1_metrics;
  logic [N_R2*R2_METRIC_W-1:0]   r2_metrics;

  logic                          r1_done;
  logic                          r1_found;
  logic [3:0]                    r1_i2;
  logic [R1_METRIC_W-1:0]        r1_best;
  logic [TAG_W-1:0]              r1_best_tag;
  logic                          r2_done;
  logic                          r2_found;
  logic [3:0]                    r2_i2;
  logic [R2_METRIC_W-1:0]        r2_best;
  logic [TAG_W-1:0]              r2_best_tag;

  logic                          r1_cap_valid;
  logic [CAP_W-1:0]              r1_capacity;
  logic                          r2_cap_valid;
  logic [CAP_W-1:0]              r2_capacity;

  logic [1:0]                    wb_valid;
  logic [1:0][CAP_W-1:0]         wb_capacity;
  logic [1:0]                    wb_carrier;
  logic [1:0][3:0]               wb_subband;
  logic [1:0][3:0]               wb_group;
  logic [1:0]                    wb_flag;
  logic [1:0]                    wb_last;
  logic [1:0][3:0]               flagged_count;
  logic [1:0]                    no_candidate;

  logic                          cqi_valid;
  logic                          cqi_rank2;
  logic [CAP_W-1:0]              cqi_capacity;
  logic [3:0]                    cqi_i2;
  logic [1:0][12:0][8:0]         fields;
  logic [1:0][3:0]               wideband_cqi;
  logic [1:0]                    carrier_done;

  assign slot_tag = {ev_pass, ev_carrier, ev_subband, ev_group, ev_flag, ev_rank, ev_last};

  csi_eval_seq #(
    .TAG_W      (TAG_W),
    .STEP_W     (STEP_W),
    .R1_LATENCY (R1_LATENCY),
    .R2_LATENCY (R2_LATENCY)
  ) u_seq (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ev_start       (ev_start),
    .ev_pass        (ev_pass),
    .ev_rank        (ev_rank),
    .slot_tag       (slot_tag),
    .cfg_i2_mask_p1 (cfg_i2_mask_p1),
    .cfg_i2_mask_p2 (cfg_i2_mask_p2),
    .r1_enable      (r1_enable),
    .r1_valid       (r1_valid),
    .r1_tag         (r1_tag),
    .r1_mask        (r1_mask),
    .r2_step        (r2_step),
    .r2_enable      (r2_enable),
    .r2_valid       (r2_valid),
    .r2_first       (r2_first),
    .r2_last        (r2_last),
    .r2_out_step    (r2_out_step),
    .r2_tag         (r2_tag),
    .r2_mask        (r2_mask)
  );

  // Rank-1 evaluators, one per i2
  for (genvar i2 = 0; i2 < 16; i2++) begin : r1
    csi_r1_eval #(
      .I2 (i2)
    ) u_eval (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (r1_enable),
      .beam_terms (ev_terms[(i2/4)*4*TERM_W +: 4*TERM_W]),
      .metric  (r1_metrics[i2*R1_METRIC_W +: R1_METRIC_W])
    );
  end

  // Rank-2 evaluators, interleaved so that each step holds consecutive i2
  for (genvar index = 0; index < N_R2; index++) begin : r2
    csi_r2_eval #(
      .INDEX  (index),
      .STEP_W (STEP_W)
    ) u_eval (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .enable  (r2_enable),
      .step    (r2_step),
      .terms   (ev_terms),
      .metric  (r2_metrics[index*R2_METRIC_W +: R2_METRIC_W])
    );
  end

  // Best W2 per rank
  csi_argmax #(
    .WAYS     (16),
    .METRIC_W (R1_METRIC_W),
    .STEP_W   (1),
    .TAG_W    (TAG_W)
  ) u_argmax_r1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (r1_valid),
    .in_first    (1'b1),
    .in_last     (1'b1),
    .in_step     (1'b0),
    .in_tag      (r1_tag),
    .mask        (r1_mask),
    .metrics     (r1_metrics),
    .done        (r1_done),
    .found       (r1_found),
    .best_i2     (r1_i2),
    .best_metric (r1_best),
    .tag         (r1_best_tag)
  );

  csi_argmax #(
    .WAYS     (N_R2),
    .METRIC_W (R2_METRIC_W),
    .STEP_W   (STEP_W),
    .TAG_W    (TAG_W)
  ) u_argmax_r2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (r2_valid),
    .in_first    (r2_first),
    .in_last     (r2_last),
    .in_step     (r2_out_step),
    .in_tag      (r2_tag),
    .mask        (r2_mask),
    .metrics     (r2_metrics),
    .done        (r2_done),
    .found       (r2_found),
    .best_i2     (r2_i2),
    .best_metric (r2_best),
    .tag         (r2_best_tag)
  );

  // Capacity of each winner
  csi_log2 #(
    .WIDTH  (R1_METRIC_W),
    .OFFSET (1280)
  ) u_log2_0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (r1_done),
    .value     (r1_found ? r1_best : '0),
    .out_valid (r1_cap_valid),
    .capacity  (r1_capacity)
  );

  csi_log2 #(
    .WIDTH  (R2_METRIC_W),
    .OFFSET (3072)
  ) u_log2_1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (r2_done),
    .value     (r2_found ? r2_best : '0),
    .out_valid (r2_cap_valid),
    .capacity  (r2_capacity)
  );

  // Pass-1 results go to the wideband sums; the argmax keeps each tag for a slot
  assign wb_valid = {r2_cap_valid && !r2_best_tag[12], r1_cap_valid && !r1_best_tag[12]};
  assign wb_capacity = {r2_capacity, r1_capacity};
  assign wb_carrier = {r2_best_tag[11], r1_best_tag[11]};
  assign wb_subband = {r2_best_tag[10:7], r1_best_tag[10:7]};
  assign wb_group = {r2_best_tag[6:3], r1_best_tag[6:3]};
  assign wb_flag = {r2_best_tag[2], r1_best_tag[2]};
  assign wb_last = {r2_best_tag[0], r1_best_tag[0]};

  csi_wideband u_wideband (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .report_start       (report_start),
    .cfg_rank_mask      (cfg_rank_mask),
    .cfg_i1_mask        (cfg_i1_mask),
    .in_valid           (wb_valid),
    .in_capacity        (wb_capacity),
    .in_carrier         (wb_carrier),
    .in_subband         (wb_subband),
    .in_group           (wb_group),
    .in_flag            (wb_flag),
    .in_last            (wb_last),
    .sel_valid          (sel_valid),
    .sel_group0         (sel_group0),
    .sel_rank0          (sel_rank0),
    .sel_group1         (sel_group1),
    .sel_rank1          (sel_rank1),
    .flagged_count      (flagged_count),
    .no_candidate       (no_candidate),
    .no_candidate_event (no_candidate_event)
  );

  // Merge the pass-2 results of the chosen rank
  assign cqi_valid = (r1_cap_valid && r1_best_tag[12]) || (r2_cap_valid && r2_best_tag[12]);
  assign cqi_rank2 = r2_cap_valid && r2_best_tag[12];
  assign cqi_capacity = cqi_rank2 ? r2_capacity : r1_capacity;
  assign cqi_i2 = cqi_rank2 ? r2_i2 : r1_i2;

  csi_cqi u_cqi (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .report_start  (report_start),
    .cfg_cqi_th    (cfg_cqi_th),
    .in_valid      (cqi_valid),
    .in_capacity   (cqi_capacity),
    .in_i2         (cqi_i2),
    .in_carrier    (cqi_rank2 ? r2_best_tag[11] : r1_best_tag[11]),
    .in_subband    (cqi_rank2 ? r2_best_tag[10:7] : r1_best_tag[10:7]),
    .in_flag       (cqi_rank2 ? r2_best_tag[2] : r1_best_tag[2]),
    .in_rank       (cqi_rank2 ? r2_best_tag[1] : r1_best_tag[1]),
    .in_last       (cqi_rank2 ? r2_best_tag[0] : r1_best_tag[0]),
    .flagged_count (flagged_count),
    .sel_rank0     (sel_rank0),
    .sel_rank1     (sel_rank1),
    .fields        (fields),
    .wideband_cqi  (wideband_cqi),
    .carrier_done  (carrier_done)
  );

  csi_report u_report (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .scan_en       (scan_en),
    .report_start  (report_start),
    .report_seq    (report_seq),
    .carrier_done  (carrier_done),
    .no_candidate  (no_candidate),
    .flagged_count (flagged_count),
    .wideband_cqi  (wideband_cqi),
    .sel_group0    (sel_group0),
    .sel_rank0     (sel_rank0),
    .sel_group1    (sel_group1),
    .sel_rank1     (sel_rank1),
    .fields        (fields),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .report_done   (report_done)
  );

  // Pass-2 results of the two ranks never meet in one cycle
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(r1_cap_valid && r2_cap_valid && r1_best_tag[12] && r2_best_tag[12]));
  end

endmodule
