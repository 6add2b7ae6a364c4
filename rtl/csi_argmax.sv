// W2 argmax

module csi_argmax #(
  parameter int WAYS = 16,
  parameter int METRIC_W = 18,
  parameter int STEP_W = 1,
  parameter int TAG_W = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // The argmax has no clock gate of its own.
  input  logic                     scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [STEP_W-1:0]        in_step,
  input  logic [TAG_W-1:0]         in_tag,
  input  logic [15:0]              mask,
  input  logic [WAYS*METRIC_W-1:0] metrics,
  output logic                     done,
  output logic                     found,
  output logic [3:0]               best_i2,
  output logic [METRIC_W-1:0]      best_metric,
  output logic [TAG_W-1:0]         tag
);

  // Candidate fields: allowed, i2, metric
  localparam int CAND_W = 1 + 4 + METRIC_W;

  // Up to four candidates meet in each stage
  localparam int PARTS = (WAYS >= 4) ? WAYS / 4 : 1;
  localparam int SPAN = WAYS / PARTS;
  localparam bit SECOND_STAGE = PARTS > 1;

  typedef logic [CAND_W-1:0] cand_t;

  cand_t [WAYS-1:0]  candidate;
  cand_t [PARTS-1:0] part;
  cand_t [PARTS-1:0] part_q;
  logic              part_valid_q;
  logic              part_first_q;
  logic              part_last_q;
  logic [TAG_W-1:0]  part_tag_q;

  cand_t             winner;
  logic              winner_valid;
  logic              winner_first;
  logic              winner_last;
  logic [TAG_W-1:0]  winner_tag;

  cand_t             running_q;
  cand_t             joined;

  // The right candidate wins only on a strictly larger metric
  function automatic cand_t better(input cand_t left, input cand_t right);
    logic take_right;
    take_right = right[CAND_W-1] && (!left[CAND_W-1] || right[METRIC_W-1:0] > left[METRIC_W-1:0]);
    better = take_right ? right : left;
  endfunction

  function automatic cand_t reduce(input cand_t [3:0] group, input int count);
    if (count == 1)
      reduce = group[0];
    else if (count == 2)
      reduce = better(group[0], group[1]);
    else
      reduce = better(better(group[0], group[1]), better(group[2], group[3]));
  endfunction

  // Mask the candidates of this step, lower i2 on the left; a count of ways that
  // does not divide 16 leaves steps past i2 15, which never win
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      int         index;
      logic [3:0] i2;
      index = int'(in_step) * WAYS + way;
      i2 = 4'(index);
      if (index < 16 && mask[i2])
        candidate[way] = {1'b1, i2, metrics[way*METRIC_W +: METRIC_W]};
      else
        candidate[way] = {1'b0, i2, {METRIC_W{1'b0}}};
    end
  end

  // Reduce groups of up to four
  always_comb begin
    for (int index = 0; index < PARTS; index++) begin
      cand_t [3:0] group;
      group = '0;
      for (int way = 0; way < SPAN; way++)
        group[way] = candidate[index*SPAN + way];
      part[index] = reduce(group, SPAN);
    end
  end

  always_ff @(posedge clk) begin
    part_q       <= part;
    part_first_q <= in_first;
    part_last_q  <= in_last;
    part_tag_q   <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      part_valid_q <= 1'b0;
    else
      part_valid_q <= in_valid;
  end

  // Reduce the groups
  if (SECOND_STAGE) begin : second
    cand_t            winner_q;
    logic             valid_q;
    logic             first_q;
    logic             last_q;
    logic [TAG_W-1:0] tag_q;
    cand_t [3:0]      group;

    always_comb begin
      group = '0;
      for (int index = 0; index < PARTS; index++)
        group[index] = part_q[index];
    end

    always_ff @(posedge clk) begin
      winner_q <= reduce(group, PARTS);
      first_q  <= part_first_q;
      last_q   <= part_last_q;
      tag_q    <= part_tag_q;
    end

    always_ff @(posedge clk) begin
      if (rst)
        valid_q <= 1'b0;
      else
        valid_q <= part_valid_q;
    end

    assign winner = winner_q;
    assign winner_valid = valid_q;
    assign winner_first = first_q;
    assign winner_last = last_q;
    assign winner_tag = tag_q;
  end else begin : single
    assign winner = part_q[0];
    assign winner_valid = part_valid_q;
    assign winner_first = part_first_q;
    assign winner_last = part_last_q;
    assign winner_tag = part_tag_q;
  end

  // Keep the running best over the steps of a slot; earlier steps hold lower i2
  assign joined = winner_first ? winner : better(running_q, winner);

  always_ff @(posedge clk) begin
    if (winner_valid)
      running_q <= joined;
  end

  always_ff @(posedge clk) begin
    if (winner_valid && winner_last) begin
      best_i2     <= joined[METRIC_W +: 4];
      best_metric <= joined[METRIC_W-1:0];
      tag         <= winner_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done  <= 1'b0;
      found <= 1'b0;
    end else begin
      done <= winner_valid && winner_last;
      if (winner_valid && winner_last)
        found <= joined[CAND_W-1];
    end
  end

endmodule
