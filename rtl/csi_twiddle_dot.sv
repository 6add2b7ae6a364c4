// Four-term twiddle dot product

module csi_twiddle_dot #(
  parameter int IN_W     = 21,
  parameter int SUM_W    = IN_W + 3,
  parameter bit IN_REG   = 1'b1,
  parameter bit TERM_OUT = 1'b0
) (
  input  logic                                 clk,
  input  logic [3:0][IN_W-1:0]                 a_re,
  input  logic [3:0][IN_W-1:0]                 a_im,
  input  logic [3:1][4:0]                      k,
  output logic [(TERM_OUT ? 16 : SUM_W)-1:0] y_re,
  output logic [(TERM_OUT ? 16 : SUM_W)-1:0] y_im
);

  localparam int CM_W = IN_W + 1;

  logic [3:0][IN_W-1:0] op_re;
  logic [3:0][IN_W-1:0] op_im;
  logic [3:1][11:0]     cos_value;
  logic [3:1][11:0]     sin_value;
  logic [3:1][11:0]     cos_q;
  logic [3:1][11:0]     sin_q;

  // Look up and register the twiddles
  for (genvar p = 1; p < 4; p++) begin : g_rom
    csi_twiddle_rom u_rom (
      .k         (k[p]),
      .cos_value (cos_value[p]),
      .sin_value (sin_value[p])
    );
  end

  always_ff @(posedge clk) begin
    cos_q <= cos_value;
    sin_q <= sin_value;
  end

  // Register the operands, or take them from the caller's registers a cycle after k
  if (IN_REG) begin : g_in_reg
    always_ff @(posedge clk) begin
      op_re <= a_re;
      op_im <= a_im;
    end
  end else begin : g_in_direct
    assign op_re = a_re;
    assign op_im = a_im;
  end

  // Multiply terms 1 to 3 and floor each product by 2^10
  logic [3:1][CM_W-1:0] cm_re;
  logic [3:1][CM_W-1:0] cm_im;
  logic [IN_W-1:0]      a0_re;
  logic [IN_W-1:0]      a0_im;

  for (genvar p = 1; p < 4; p++) begin : g_cmul
    // The ten bits below the shift are dropped by the floor
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [IN_W+12:0] x_re;
    logic signed [IN_W+12:0] x_im;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      x_re = $signed(op_re[p]) * $signed(cos_q[p]) - $signed(op_im[p]) * $signed(sin_q[p]);
      x_im = $signed(op_re[p]) * $signed(sin_q[p]) + $signed(op_im[p]) * $signed(cos_q[p]);
    end

    always_ff @(posedge clk) begin
      cm_re[p] <= x_re[IN_W+10:10];
      cm_im[p] <= x_im[IN_W+10:10];
    end
  end

  // Term 0 has twiddle index 0 and passes unchanged
  always_ff @(posedge clk) begin
    a0_re <= op_re[0];
    a0_im <= op_im[0];
  end

  // Sum the four terms
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  always_comb begin
    sum_re = SUM_W'($signed(a0_re)) + SUM_W'($signed(cm_re[1])) + SUM_W'($signed(cm_re[2]))
           + SUM_W'($signed(cm_re[3]));
    sum_im = SUM_W'($signed(a0_im)) + SUM_W'($signed(cm_im[1])) + SUM_W'($signed(cm_im[2]))
           + SUM_W'($signed(cm_im[3]));
  end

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

endmodule
