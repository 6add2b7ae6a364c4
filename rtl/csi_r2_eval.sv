// Rank-2 W2 evaluator

module csi_r2_eval
  import csi_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int STEP_W = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic [STEP_W-1:0]       step,
  input  logic [TERMS*TERM_W-1:0] terms,
  output logic [36:0]             metric
);

  logic gated_clk;

  logic [3:0] i2;
  logic [1:0] pair;
  logic [1:0] slot_1;
  logic [1:0] slot_2;

  // Operands of one hypothesis
  logic                     same_q;
  logic                     phase_q;
  logic signed [TERM_W-1:0] power_a1_q;
  logic signed [TERM_W-1:0] power_b1_q;
  logic signed [TERM_W-1:0] cross_1_q;
  logic signed [TERM_W-1:0] other_1_q;
  logic signed [TERM_W-1:0] power_a2_q;
  logic signed [TERM_W-1:0] power_b2_q;
  logic signed [TERM_W-1:0] cross_2_q;
  logic signed [TERM_W-1:0] pair_q [6];

  // Gram entries
  logic signed [18:0] sum_a;
  logic signed [18:0] sum_d;
  logic signed [17:0] gram_bi;
  logic signed [17:0] gram_bq;
  logic        [17:0] diag_a_q;
  logic        [17:0] diag_d_q;
  logic signed [17:0] gram_bi_q;
  logic signed [17:0] gram_bq_q;

  // Half products
  logic        [26:0] prod_hi_q;
  logic        [26:0] prod_lo_q;
  logic signed [26:0] square_i_hi_q;
  logic signed [26:0] square_i_lo_q;
  logic signed [26:0] square_q_hi_q;
  logic signed [26:0] square_q_lo_q;

  // Full products
  logic        [35:0] product_q;
  logic        [34:0] square_i_q;
  logic        [34:0] square_q_q;

  logic signed [37:0] det_q;

  csi_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Map the step to this evaluator's hypothesis
  assign i2 = 4'(int'(step) * N_R2 + INDEX);
  assign pair = i2[2:1];

  always_comb begin
    if (!i2[3]) begin
      slot_1 = i2[2:1];
      slot_2 = i2[2:1];
    end else begin
      slot_1 = {1'b0, pair[0]};
      case (pair)
        2'd0:    slot_2 = 2'd1;
        2'd1:    slot_2 = 2'd2;
        default: slot_2 = 2'd3;
      endcase
    end
  end

  function automatic logic signed [TERM_W-1:0] term(input int index);
    term = terms[index*TERM_W +: TERM_W];
  endfunction

  // Select the operands from the group's terms
  always_ff @(posedge gated_clk) begin
    same_q     <= !i2[3];
    phase_q    <= i2[0];
    power_a1_q <= term(4 * int'(slot_1));
    power_b1_q <= term(4 * int'(slot_1) + 1);
    cross_1_q  <= term(4 * int'(slot_1) + 2 + int'(i2[0]));
    other_1_q  <= term(4 * int'(slot_1) + 3 - int'(i2[0]));
    power_a2_q <= term(4 * int'(slot_2));
    power_b2_q <= term(4 * int'(slot_2) + 1);
    cross_2_q  <= term(4 * int'(slot_2) + 2 + int'(i2[0]));
    for (int t = 0; t < 6; t++)
      pair_q[t] <= term(16 + 6 * int'(pair) + t);
  end

  // Form the diagonal entries and the cross entry
  always_comb begin
    if (!phase_q) begin
      sum_a = 19'(power_a1_q) + 19'(power_b1_q) + 19'(2 * 19'(cross_1_q));
      sum_d = 19'(power_a2_q) + 19'(power_b2_q) - 19'(2 * 19'(cross_2_q));
    end else begin
      sum_a = 19'(power_a1_q) + 19'(power_b1_q) - 19'(2 * 19'(cross_1_q));
      sum_d = 19'(power_a2_q) + 19'(power_b2_q) + 19'(2 * 19'(cross_2_q));
    end
    if (same_q) begin
      gram_bi = 18'(power_a1_q) - 18'(power_b1_q);
      gram_bq = -18'(2 * 18'(other_1_q));
    end else if (!phase_q) begin
      gram_bi = 18'(pair_q[0]) - 18'(pair_q[2]) + 18'(pair_q[4]);
      gram_bq = 18'(pair_q[1]) - 18'(pair_q[3]) - 18'(pair_q[5]);
    end else begin
      gram_bi = 18'(pair_q[0]) + 18'(pair_q[3]) - 18'(pair_q[5]);
      gram_bq = 18'(pair_q[1]) - 18'(pair_q[2]) - 18'(pair_q[4]);
    end
  end

  always_ff @(posedge gated_clk) begin
    diag_a_q  <= sum_a[18] ? 18'd64 : sum_a[17:0] + 18'd64;
    diag_d_q  <= sum_d[18] ? 18'd64 : sum_d[17:0] + 18'd64;
    gram_bi_q <= gram_bi;
    gram_bq_q <= gram_bq;
  end

  // Multiply by halves of the second operand
  always_ff @(posedge gated_clk) begin
    prod_hi_q     <= 27'(diag_a_q * diag_d_q[17:9]);
    prod_lo_q     <= 27'(diag_a_q * diag_d_q[8:0]);
    square_i_hi_q <= 27'(gram_bi_q * $signed(gram_bi_q[17:9]));
    square_i_lo_q <= 27'(gram_bi_q * $signed({1'b0, gram_bi_q[8:0]}));
    square_q_hi_q <= 27'(gram_bq_q * $signed(gram_bq_q[17:9]));
    square_q_lo_q <= 27'(gram_bq_q * $signed({1'b0, gram_bq_q[8:0]}));
  end

  // Join the halves
  always_ff @(posedge gated_clk) begin
    product_q  <= {prod_hi_q, 9'd0} + 36'(prod_lo_q);
    square_i_q <= 35'({square_i_hi_q, 9'd0} + 36'(square_i_lo_q));
    square_q_q <= 35'({square_q_hi_q, 9'd0} + 36'(square_q_lo_q));
  end

  // Subtract both squares through one carry-save stage
  always_ff @(posedge gated_clk) begin
    det_q <= $signed({2'b00, product_q}) - $signed({3'b000, square_i_q}) - $signed({3'b000, square_q_q});
  end

  assign metric = det_q[37] ? 37'd0 : det_q[36:0];

endmodule
