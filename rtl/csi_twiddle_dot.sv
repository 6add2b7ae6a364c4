// Four-term twiddle dot product

module csi_twiddle_dot #(
  parameter int IN_W     = 21,
  parameter int SUM_W    = IN_W + 3,
  parameter bit IN_REG   = 1'b1,
  parameter bit TERM_OUT = 1'b0,
  parameter bit SUM_OUT  = 1'b0
) (
  input  logic                                 clk,
  input  logic [3:0][IN_W-1:0]                 a_re,
  input  logic [3:0][IN_W-1:0]                 a_im,
  input  logic [3:1][IN_W:0]                   a_sum,
  input  logic                                 negate_im0,
  input  logic [3:1][11:0]                     tw_cos,
  input  logic [3:1][10:0]                     tw_diff_half,
  input  logic [3:1][10:0]                     tw_sum_half,
  output logic [(TERM_OUT ? 16 : SUM_W)-1:0] y_re,
  output logic [(TERM_OUT ? 16 : SUM_W)-1:0] y_im,
  output logic [SUM_W:0]                       y_sum
);

  logic [3:0][IN_W-1:0] op_re;
  logic [3:0][IN_W-1:0] op_im;
  logic [3:1][IN_W:0]   op_sum;
  logic                 op_negate;

  // Register the operands, or take them from the caller's registers
  if (IN_REG) begin : g_in_reg
    always_ff @(posedge clk) begin
      op_re     <= a_re;
      op_im     <= a_im;
      op_sum    <= a_sum;
      op_negate <= negate_im0;
    end
  end else begin : g_in_direct
    assign op_re     = a_re;
    assign op_im     = a_im;
    assign op_sum    = a_sum;
    assign op_negate = negate_im0;
  end

  // Form k1 = a_sum c, k2 = a_re (s - c), k3 = a_im (c + s), so that re = k1 - k3 and
  // im = k1 + k2; s - c and c + s arrive as halves. Keep each product's floor by 2^10 and
  // the borrow or carry that its low ten bits give the floor of the difference or sum.
  localparam int PART_W = SUM_OUT ? SUM_W + 1 : SUM_W;

  logic [3:1][PART_W-1:0] h1;
  logic [3:1][PART_W-1:0] h2;
  logic [3:1][PART_W-1:0] h3;
  logic [3:1]             borrow_re;
  logic [3:1]             carry_im;

  for (genvar p = 1; p < 4; p++) begin : g_cmul
    // Term 0 has twiddle index 0 and passes unchanged, or conjugated. Fold it into the
    // products of term 1 above their ten floored bits, its real part out through k3 and
    // its imaginary part through k2, so the borrow and carry are unchanged.
    localparam bit FOLD   = p == 1;
    localparam int PROD_W = FOLD ? IN_W + 12 : IN_W + 11;

    logic signed [IN_W+11:0]   k1;
    logic signed [PROD_W-1:0]  k2;
    logic signed [PROD_W-1:0]  k3;
    logic signed [PROD_W-1:0]  fold_re;
    logic signed [PROD_W-1:0]  fold_im;
    logic signed [PROD_W-1:0]  fold_carry;
    logic [IN_W+1:0]           k1_floor;
    logic [PROD_W-11:0]        k2_floor;
    logic [PROD_W-11:0]        k3_floor;

    if (FOLD) begin : g_fold
      assign fold_re    = PROD_W'($signed(op_re[0])) <<< 10;
      assign fold_im    = PROD_W'($signed(op_im[0] ^ {IN_W{op_negate}})) <<< 10;
      assign fold_carry = PROD_W'(op_negate) << 10;
    end else begin : g_no_fold
      assign fold_re    = '0;
      assign fold_im    = '0;
      assign fold_carry = '0;
    end

    always_comb begin
      k1 = $signed(op_sum[p]) * $signed(tw_cos[p]);
      k2 = ($signed(op_re[p]) * $signed(tw_diff_half[p]) <<< 1) + fold_im + fold_carry;
      k3 = ($signed(op_im[p]) * $signed(tw_sum_half[p]) <<< 1) - fold_re;
    end

    always_ff @(posedge clk) begin
      k1_floor     <= k1[IN_W+11:10];
      k2_floor     <= k2[PROD_W-1:10];
      k3_floor     <= k3[PROD_W-1:10];
      borrow_re[p] <= k1[9:0] < k3[9:0];
      carry_im[p]  <= k1[9:0] > ~k2[9:0];
    end

    assign h1[p] = PART_W'($signed(k1_floor));
    assign h2[p] = PART_W'($signed(k2_floor));
    assign h3[p] = PART_W'($signed(k3_floor));
  end

  // Add the floors of each product kind, the borrows with k3 and the carries with k2. The
  // difference and the sum follow a cycle later, so no stage holds more than one wide add.
  logic [PART_W-1:0] part_k1;
  logic [PART_W-1:0] part_k2;
  logic [PART_W-1:0] part_k3;

  always_ff @(posedge clk) begin
    part_k1 <= h1[1] + h1[2] + h1[3];
    part_k2 <= h2[1] + h2[2] + h2[3] + PART_W'(carry_im[1]) + PART_W'(carry_im[2]) + PART_W'(carry_im[3]);
    part_k3 <= h3[1] + h3[2] + h3[3] + PART_W'(borrow_re[1]) + PART_W'(borrow_re[2]) + PART_W'(borrow_re[3]);
  end

  // Sum the terms
  logic [SUM_W-1:0] sum_re;
  logic [SUM_W-1:0] sum_im;

  assign sum_re = SUM_W'(part_k1 - part_k3);
  assign sum_im = SUM_W'(part_k1 + part_k2);

  if (TERM_OUT) begin : g_term
    // Form sat16(sum >>> 2)
    function automatic logic [15:0] term_of(input logic [SUM_W-1:0] value);
      logic [SUM_W-18:0] high;
      high = value[SUM_W-1:17];
      if (high == '0 || high == '1) begin
        term_of = value[17:2];
      end else begin
        term_of = value[SUM_W-1] ? 16'h8000 : 16'h7FFF;
      end
    endfunction

    always_ff @(posedge clk) begin
      y_re <= term_of(sum_re);
      y_im <= term_of(sum_im);
    end
  end else begin : g_sum
    always_ff @(posedge clk) begin
      y_re <= sum_re;
      y_im <= sum_im;
    end
  end

  // Give the next unit its pre-add, re + im of the result, straight from the parts. The real
  // and imaginary sums stay within SUM_W bits, so the parts' extra bit holds it exactly.
  if (SUM_OUT) begin : g_sum_out
    always_ff @(posedge clk) begin
      y_sum <= (part_k1 << 1) + part_k2 - part_k3;
    end
  end else begin : g_no_sum_out
    assign y_sum = '0;
  end

endmodule
