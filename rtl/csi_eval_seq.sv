// Evaluation sequencer

module csi_eval_seq
  import csi_pkg::*;
#(
  // The pass bit leads the tag
  parameter int TAG_W = 13,
  parameter int STEP_W = 3,
  parameter int R1_LATENCY = 2,
  parameter int R2_LATENCY = 5
) (
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // The sequencer has no clock gate of its own.
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              ev_start,
  input  logic              ev_pass,
  input  logic              ev_rank,
  input  logic [TAG_W-1:0]  slot_tag,
  input  logic [31:0]       cfg_i2_mask_p1,
  input  logic [31:0]       cfg_i2_mask_p2,
  output logic              r1_enable,
  output logic              r1_valid,
  output logic [TAG_W-1:0]  r1_tag,
  output logic [15:0]       r1_mask,
  output logic [STEP_W-1:0] r2_step,
  output logic              r2_enable,
  output logic              r2_valid,
  output logic              r2_first,
  output logic              r2_last,
  output logic [STEP_W-1:0] r2_out_step,
  output logic [TAG_W-1:0]  r2_tag,
  output logic [15:0]       r2_mask
);

  logic              busy_q;
  logic [STEP_W-1:0] step_q;
  logic              issue;
  logic              last_step;
  logic              rank1_slot;
  logic              rank2_slot;
  logic              r1_capture;
  logic              r2_issue;

  logic [R1_LATENCY-1:0]             r1_valid_q;
  logic [R1_LATENCY-1:0][TAG_W-1:0]  r1_tag_q;
  logic [R2_LATENCY-1:0]             r2_valid_q;
  logic [R2_LATENCY-1:0]             r2_first_q;
  logic [R2_LATENCY-1:0]             r2_last_q;
  logic [R2_LATENCY-1:0][STEP_W-1:0] r2_step_q;
  logic [R2_LATENCY-1:0][TAG_W-1:0]  r2_tag_q;

  // Step through the hypotheses of a slot, the first one in the slot's first cycle.
  // The step returns to zero after each slot and waits there, so the operand select
  // comes from a register and not from ev_start.
  assign issue = ev_start || busy_q;
  assign r2_step = step_q;
  assign last_step = step_q == STEP_W'(SLOT - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (issue) begin
      busy_q <= !last_step;
      step_q <= last_step ? '0 : step_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && ev_start)
      assert (!busy_q);
  end

  // Pass 2 evaluates only the chosen rank
  assign rank1_slot = !ev_pass || !ev_rank;
  assign rank2_slot = !ev_pass || ev_rank;

  // Take rank 1 in the slot's last step, so that each slot's results stay in slot order
  assign r1_capture = issue && last_step && rank1_slot;
  assign r2_issue = issue && rank2_slot;

  // Follow the rank-1 evaluators
  always_ff @(posedge clk) begin
    if (rst)
      r1_valid_q <= '0;
    else
      r1_valid_q <= R1_LATENCY'({r1_valid_q, r1_capture});
  end

  always_ff @(posedge clk) begin
    r1_tag_q <= (R1_LATENCY*TAG_W)'({r1_tag_q, slot_tag});
  end

  // Pick the pass's i2 mask a stage ahead, so that it reaches the argmax from a register
  always_ff @(posedge clk) begin
    r1_mask <= r1_tag_q[R1_LATENCY-2][TAG_W-1] ? cfg_i2_mask_p2[15:0] : cfg_i2_mask_p1[15:0];
  end

  assign r1_enable = r1_capture || (|r1_valid_q[R1_LATENCY-2:0]);
  assign r1_valid = r1_valid_q[R1_LATENCY-1];
  assign r1_tag = r1_tag_q[R1_LATENCY-1];

  // Follow the rank-2 evaluators
  always_ff @(posedge clk) begin
    if (rst)
      r2_valid_q <= '0;
    else
      r2_valid_q <= R2_LATENCY'({r2_valid_q, r2_issue});
  end

  always_ff @(posedge clk) begin
    r2_first_q <= R2_LATENCY'({r2_first_q, r2_step == '0});
    r2_last_q  <= R2_LATENCY'({r2_last_q, last_step});
    r2_step_q  <= (R2_LATENCY*STEP_W)'({r2_step_q, r2_step});
    r2_tag_q   <= (R2_LATENCY*TAG_W)'({r2_tag_q, slot_tag});
  end

  always_ff @(posedge clk) begin
    r2_mask <= r2_tag_q[R2_LATENCY-2][TAG_W-1] ? cfg_i2_mask_p2[31:16] : cfg_i2_mask_p1[31:16];
  end

  assign r2_enable = r2_issue || (|r2_valid_q[R2_LATENCY-2:0]);
  assign r2_valid = r2_valid_q[R2_LATENCY-1];
  assign r2_first = r2_first_q[R2_LATENCY-1];
  assign r2_last = r2_last_q[R2_LATENCY-1];
  assign r2_out_step = r2_step_q[R2_LATENCY-1];
  assign r2_tag = r2_tag_q[R2_LATENCY-1];

endmodule
