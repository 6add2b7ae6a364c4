// Wideband W1 and rank selection

module csi_wideband
  import csi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  report_start,
  input  logic [1:0]            cfg_rank_mask,
  input  logic [31:0]           cfg_i1_mask,

  // Pass-1 capacities, index 0 for rank 1 and 1 for rank 2
  input  logic [1:0]            in_valid,
  input  logic [1:0][CAP_W-1:0] in_capacity,
  input  logic [1:0]            in_carrier,
  input  logic [1:0][3:0]       in_subband,
  input  logic [1:0][3:0]       in_group,
  input  logic [1:0]            in_flag,
  input  logic [1:0]            in_last,

  output logic [1:0]            sel_valid,
  output logic [3:0]            sel_group0,
  output logic                  sel_rank0,
  output logic [3:0]            sel_group1,
  output logic                  sel_rank1,
  output logic [1:0][3:0]       flagged_count,
  output logic [1:0]            no_candidate,
  output logic                  no_candidate_event
);

  localparam logic [3:0] LAST_SUBBAND = 4'd12;

  // Last-subband sums handed to the compare
  logic [1:0]            fresh_valid_q;
  logic [1:0][SUM_W-1:0] fresh_sum_q;
  logic [1:0][3:0]       fresh_group_q;
  logic [1:0]            fresh_allowed_q;
  logic [1:0]            fresh_last_q;
  logic [1:0]            fresh_carrier_q;

  // Running best per rank
  logic [1:0]            best_valid_q;
  logic [1:0][SUM_W-1:0] best_sum_q;
  logic [1:0][3:0]       best_group_q;
  logic [1:0]            rank_done_q;
  logic                  done_carrier_q;

  logic                  choose;
  logic                  chosen_carrier;
  logic                  rank2_wins;
  logic                  none_allowed;
  logic                  has_data;
  logic                  pick_rank;
  logic [3:0]            pick_group;

  for (genvar rank = 0; rank < 2; rank++) begin : lane
    logic                          gated_clk;
    logic [GROUPS-1:0][SUM_W-1:0]  ring_q;
    logic [SUM_W-1:0]              updated;
    logic [3:0]                    position_q;

    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid[rank] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Pass-1 results come in group order, so the head of the ring always holds
    // the sum of the arriving group and moves to the tail with the capacity added.
    assign updated = (in_subband[rank] == 4'd0 ? '0 : ring_q[0]) + SUM_W'(in_flag[rank] ? in_capacity[rank] : '0);

    always_ff @(posedge gated_clk) begin
      ring_q <= {updated, ring_q[GROUPS-1:1]};
    end

    // Hand the finished sums of the last subband to the compare
    always_ff @(posedge clk) begin
      if (in_valid[rank] && in_subband[rank] == LAST_SUBBAND) begin
        fresh_sum_q[rank]     <= updated;
        fresh_group_q[rank]   <= in_group[rank];
        fresh_allowed_q[rank] <= cfg_rank_mask[rank] && cfg_i1_mask[16*rank + int'(in_group[rank])];
        fresh_last_q[rank]    <= in_last[rank];
        fresh_carrier_q[rank] <= in_carrier[rank];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || report_start) begin
        fresh_valid_q[rank] <= 1'b0;
        position_q          <= '0;
      end else begin
        fresh_valid_q[rank] <= in_valid[rank] && in_subband[rank] == LAST_SUBBAND;
        if (in_valid[rank])
          position_q <= position_q + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && in_valid[rank])
        assert (in_group[rank] == position_q);
    end

    // Compare and select, both operands from registers; ties keep the lower group
    always_ff @(posedge clk) begin
      if (rst) begin
        best_valid_q[rank] <= 1'b0;
        rank_done_q[rank]  <= 1'b0;
      end else begin
        if (fresh_valid_q[rank]) begin
          if (fresh_group_q[rank] == 4'd0)
            best_valid_q[rank] <= fresh_allowed_q[rank];
          else if (fresh_allowed_q[rank])
            best_valid_q[rank] <= 1'b1;
        end
        if (choose)
          rank_done_q[rank] <= 1'b0;
        else if (fresh_valid_q[rank] && fresh_last_q[rank])
          rank_done_q[rank] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (fresh_valid_q[rank] && fresh_allowed_q[rank]) begin
        if (fresh_group_q[rank] == 4'd0 || !best_valid_q[rank] || fresh_sum_q[rank] > best_sum_q[rank]) begin
          best_sum_q[rank]   <= fresh_sum_q[rank];
          best_group_q[rank] <= fresh_group_q[rank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rank = 0; rank < 2; rank++)
      if (fresh_valid_q[rank] && fresh_last_q[rank])
        done_carrier_q <= fresh_carrier_q[rank];
  end

  // Count the flagged subbands in the rank-1 results of group 0
  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      flagged_count <= '0;
    end else if (in_valid[0] && in_group[0] == 4'd0) begin
      if (in_subband[0] == 4'd0)
        flagged_count[in_carrier[0]] <= 4'(in_flag[0]);
      else
        flagged_count[in_carrier[0]] <= flagged_count[in_carrier[0]] + 4'(in_flag[0]);
    end
  end

  // Choose the rank once both lanes have seen the carrier's last group
  assign choose = &rank_done_q;
  assign chosen_carrier = done_carrier_q;
  assign rank2_wins = best_valid_q[1] && (!best_valid_q[0] || best_sum_q[1] > best_sum_q[0]);
  assign none_allowed = !best_valid_q[0] && !best_valid_q[1];
  assign has_data = flagged_count[chosen_carrier] != 4'd0;
  assign pick_rank = has_data && !none_allowed && rank2_wins;
  assign pick_group = (has_data && !none_allowed) ? (rank2_wins ? best_group_q[1] : best_group_q[0]) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      sel_valid    <= '0;
      sel_group0   <= '0;
      sel_rank0    <= 1'b0;
      sel_group1   <= '0;
      sel_rank1    <= 1'b0;
      no_candidate <= '0;
    end else if (choose) begin
      sel_valid[chosen_carrier]    <= 1'b1;
      no_candidate[chosen_carrier] <= none_allowed;
      if (chosen_carrier) begin
        sel_group1 <= pick_group;
        sel_rank1  <= pick_rank;
      end else begin
        sel_group0 <= pick_group;
        sel_rank0  <= pick_rank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      no_candidate_event <= 1'b0;
    else
      no_candidate_event <= choose && none_allowed;
  end

endmodule
