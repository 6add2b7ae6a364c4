// Rank-1 W2 evaluator

module csi_r1_eval
  import csi_pkg::*;
#(
  parameter int I2 = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // Each co-phase reads one part of the cross term.
  input  logic [4*TERM_W-1:0]     beam_terms,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]             metric
);

  localparam int PHASE = I2 % 4;

  // Co-phases 1 and 2 subtract the cross term, 1 and 3 use its Q part
  localparam bit NEGATE = (PHASE == 1) || (PHASE == 2);
  localparam int CROSS_INDEX = (PHASE % 2 == 0) ? 2 : 3;

  logic gated_clk;

  logic signed [TERM_W-1:0] power_a;
  logic signed [TERM_W-1:0] power_b;
  logic signed [TERM_W-1:0] cross_term;

  logic signed [19:0] total;

  csi_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the slot's beam terms
  always_ff @(posedge gated_clk) begin
    power_a    <= beam_terms[0 +: TERM_W];
    power_b    <= beam_terms[TERM_W +: TERM_W];
    cross_term <= beam_terms[CROSS_INDEX*TERM_W +: TERM_W];
  end

  // Add the powers, twice the signed cross term and the noise floor in one sum
  always_comb begin
    if (NEGATE)
      total = 20'(power_a) + 20'(power_b) - 20'(2 * 20'(cross_term)) + 20'sd32;
    else
      total = 20'(power_a) + 20'(power_b) + 20'(2 * 20'(cross_term)) + 20'sd32;
  end

  // A negative t1 leaves the floor alone
  always_ff @(posedge gated_clk) begin
    if (total[19] || total[18:5] == '0)
      metric <= 18'd32;
    else
      metric <= total[17:0];
  end

endmodule
