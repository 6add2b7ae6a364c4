// Subband and wideband CQI

module csi_cqi
  import csi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // The fields load through enables that synthesis may gate.
  input  logic                     scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     report_start,
  input  logic [15*TH_W-1:0]       cfg_cqi_th,

  // Pass-2 results of the chosen rank
  input  logic                     in_valid,
  input  logic [CAP_W-1:0]         in_capacity,
  input  logic [3:0]               in_i2,
  input  logic                     in_carrier,
  input  logic [3:0]               in_subband,
  input  logic                     in_flag,
  input  logic                     in_rank,
  input  logic                     in_last,

  input  logic [1:0][3:0]          flagged_count,
  input  logic                     sel_rank0,
  input  logic                     sel_rank1,

  output logic [1:0][12:0][8:0]    fields,
  output logic [1:0][3:0]          wideband_cqi,
  output logic [1:0]               carrier_done
);

  localparam int SUM2_W = 18;
  localparam int PRODUCT_W = 19;

  // Threshold compare stage
  logic               compare_valid_q;
  logic [15:1]        above_q;
  logic [CAP_W-1:0]   capacity_q;
  logic [3:0]         i2_q;
  logic               carrier_q;
  logic [3:0]         subband_q;
  logic               flag_q;
  logic               last_q;
  logic [3:0]         subband_cqi;

  logic [1:0][SUM2_W-1:0] sum2_q;
  logic [1:0]             pending_q;

  // Wideband threshold walk, five thresholds a cycle
  localparam int LANES = 5;

  logic                   walk_busy_q;
  logic                   walk_carrier_q;
  logic [1:0]             walk_batch_q;
  logic [3:0]             walk_count_q;
  logic [3:0]             walk_passed;
  logic [LANES-1:0][TH_W-1:0] walk_thresholds;
  logic [3:0]             walk_flagged;
  logic                   walk_rank;
  logic [SUM2_W-1:0]      walk_sum2;

  logic [15:0][TH_W-1:0]  threshold;

  // Number the thresholds from 1, as the CQI values count them
  assign threshold = {cfg_cqi_th, {TH_W{1'b0}}};

  // Compare the capacity with each threshold times the rank
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int index = 1; index <= 15; index++)
        above_q[index] <= {1'b0, in_capacity} >= (in_rank ? {threshold[index], 1'b0} : {1'b0, threshold[index]});
      capacity_q <= in_capacity;
      i2_q       <= in_i2;
      carrier_q  <= in_carrier;
      subband_q  <= in_subband;
      flag_q     <= in_flag;
      last_q     <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      compare_valid_q <= 1'b0;
    else
      compare_valid_q <= in_valid;
  end

  // Count the thresholds passed
  always_comb begin
    subband_cqi = '0;
    for (int index = 1; index <= 15; index++)
      subband_cqi = subband_cqi + 4'(above_q[index]);
  end

  // Store the subband field; an unflagged subband keeps zero
  always_ff @(posedge clk) begin
    if (rst || report_start)
      fields <= '0;
    else if (compare_valid_q && flag_q)
      fields[carrier_q][subband_q] <= {1'b1, i2_q, subband_cqi};
  end

  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      sum2_q    <= '0;
      pending_q <= '0;
    end else begin
      if (compare_valid_q && flag_q)
        sum2_q[carrier_q] <= sum2_q[carrier_q] + SUM2_W'(capacity_q);
      if (compare_valid_q && last_q)
        pending_q[carrier_q] <= 1'b1;
      if (!walk_busy_q && pending_q != 2'b00)
        pending_q[pending_q[0] ? 0 : 1] <= 1'b0;
    end
  end

  // Walk the wideband thresholds, carrier 0 first
  assign walk_flagged = flagged_count[walk_carrier_q];
  assign walk_rank = walk_carrier_q ? sel_rank1 : sel_rank0;
  assign walk_sum2 = sum2_q[walk_carrier_q];

  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      walk_busy_q    <= 1'b0;
      walk_carrier_q <= 1'b0;
      walk_batch_q   <= '0;
    end else if (!walk_busy_q) begin
      if (pending_q != 2'b00) begin
        walk_busy_q    <= 1'b1;
        walk_carrier_q <= !pending_q[0];
        walk_batch_q   <= '0;
      end
    end else if (walk_batch_q == 2'd2) begin
      walk_busy_q <= 1'b0;
    end else begin
      walk_batch_q <= walk_batch_q + 2'd1;
    end
  end

  always_comb begin
    case (walk_batch_q)
      2'd0:    walk_thresholds = threshold[5:1];
      2'd1:    walk_thresholds = threshold[10:6];
      default: walk_thresholds = threshold[15:11];
    endcase
  end

  // Count the thresholds, scaled by the flagged count and the rank, that the pass-2 sum reaches
  always_comb begin
    walk_passed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TH_W:0]        scaled;
      logic [PRODUCT_W-1:0] product;
      scaled = walk_rank ? {walk_thresholds[lane], 1'b0} : {1'b0, walk_thresholds[lane]};
      product = PRODUCT_W'(scaled * walk_flagged);
      walk_passed = walk_passed + 4'(PRODUCT_W'(walk_sum2) >= product);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      walk_count_q <= '0;
      wideband_cqi <= '0;
      carrier_done <= '0;
    end else if (walk_busy_q) begin
      if (walk_batch_q == 2'd2) begin
        walk_count_q <= '0;
        carrier_done[walk_carrier_q] <= 1'b1;
        if (walk_flagged == 4'd0)
          wideband_cqi[walk_carrier_q] <= 4'd0;
        else
          wideband_cqi[walk_carrier_q] <= walk_count_q + walk_passed;
      end else begin
        walk_count_q <= walk_count_q + walk_passed;
      end
    end
  end

endmodule
