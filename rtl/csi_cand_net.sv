// Candidate network

module csi_cand_net
  import csi_pkg::TERM_W;
  import csi_pkg::TERMS;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [17*128-1:0]       records,
  input  logic [24*TERM_W-1:0]    pair_terms,

  // First stage: the group, the subband parity and the slot descriptor
  input  logic                    capture,
  input  logic [3:0]              cap_group,
  input  logic                    cap_parity,
  input  logic                    cap_pass,
  input  logic                    cap_carrier,
  input  logic [3:0]              cap_subband,
  input  logic                    cap_flag,
  input  logic                    cap_rank,
  input  logic                    cap_last,

  // Second stage
  input  logic                    load,

  output logic                    ev_start,
  output logic                    ev_pass,
  output logic                    ev_carrier,
  output logic [3:0]              ev_subband,
  output logic [3:0]              ev_group,
  output logic                    ev_flag,
  output logic                    ev_rank,
  output logic                    ev_last,
  output logic [TERMS*TERM_W-1:0] ev_terms
);

  // Pick the copy of beams 0 and 1 that belongs to the subband being evaluated
  logic [15:0][127:0] record;

  assign record[0] = cap_parity ? records[16*128 +: 128] : records[0 +: 128];

  for (genvar r = 1; r < 16; r++) begin : g_record
    assign record[r] = records[r*128 +: 128];
  end

  // First stage: in each quarter h, record 4h + g[1:0] for beams 2g, 2g + 1 and
  // record 4h + g[1:0] + 1 for beams 2g + 2, 2g + 3, so each record feeds two groups
  logic [1:0][3:0][127:0] candidate;
  logic [1:0][3:0][127:0] candidate_q;
  logic [1:0]             quarter_q;
  logic [12:0]            descriptor_q;
  logic                   first_clk;

  for (genvar q = 0; q < 2; q++) begin : g_half
    for (genvar h = 0; h < 4; h++) begin : g_quarter
      always_comb begin
        case (cap_group[1:0])
          2'd0:    candidate[q][h] = record[(4 * h + q) % 16];
          2'd1:    candidate[q][h] = record[(4 * h + q + 1) % 16];
          2'd2:    candidate[q][h] = record[(4 * h + q + 2) % 16];
          default: candidate[q][h] = record[(4 * h + q + 3) % 16];
        endcase
      end
    end
  end

  csi_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    candidate_q <= candidate;
    quarter_q   <= cap_group[3:2];
  end

  always_ff @(posedge first_clk) begin
    if (rst) begin
      descriptor_q <= '0;
    end else begin
      descriptor_q <= {cap_pass, cap_carrier, cap_subband, cap_group, cap_flag, cap_rank, cap_last};
    end
  end

  // Second stage: the quarter g[3:2], held with the descriptor until the next slot. The
  // selected beam terms are kept inverted, so the inverted outputs of the library's flops
  // give them straight to the evaluators.
  logic                   second_clk;
  logic [24*TERM_W-1:0]   pair_q;
  logic [2*128-1:0]       beams_n;

  csi_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    pair_q  <= pair_terms;
    beams_n <= ~{candidate_q[1][quarter_q], candidate_q[0][quarter_q]};
  end

  assign ev_terms = {pair_q, ~beams_n};

  always_ff @(posedge second_clk) begin
    if (rst) begin
      ev_pass    <= 1'b0;
      ev_carrier <= 1'b0;
      ev_subband <= '0;
      ev_group   <= '0;
      ev_flag    <= 1'b0;
      ev_rank    <= 1'b0;
      ev_last    <= 1'b0;
    end else begin
      {ev_pass, ev_carrier, ev_subband, ev_group, ev_flag, ev_rank, ev_last} <= descriptor_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_start <= 1'b0;
    end else begin
      ev_start <= load;
    end
  end

endmodule
