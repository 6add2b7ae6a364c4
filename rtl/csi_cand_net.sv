// Candidate network

module csi_cand_net
  import csi_pkg::TERM_W;
  import csi_pkg::TERMS;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [127:0]            even_record,
  input  logic [127:0]            odd_record,
  input  logic [127:0]            held_record,
  input  logic [24*TERM_W-1:0]    pair_terms,

  // Capture: the group and the slot descriptor
  input  logic                    capture,
  input  logic [3:0]              cap_group,
  input  logic                    cap_pass,
  input  logic                    cap_carrier,
  input  logic [3:0]              cap_subband,
  input  logic                    cap_flag,
  input  logic                    cap_rank,
  input  logic                    cap_last,

  // Load into the evaluators' register
  input  logic                    load,

  output logic                    hold_first,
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

  // Select the group's two records
  logic         odd_group;
  logic         last_of_pass1;
  logic [127:0] lower;
  logic [127:0] upper;

  assign odd_group     = cap_group[0];
  assign last_of_pass1 = cap_group == 4'd15 && !cap_pass;
  assign lower         = odd_group ? odd_record : even_record;
  assign upper         = last_of_pass1 ? held_record : odd_group ? even_record : odd_record;

  // Hold pair 0 from the capture of group 0 in pass 1
  assign hold_first = capture && cap_group == 4'd0 && !cap_pass;

  // Capture the selection and the descriptor
  logic             capture_clk;
  logic [2*128-1:0] beams_q;
  logic [12:0]      descriptor_q;

  csi_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture || rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beams_q <= {upper, lower};
  end

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      descriptor_q <= '0;
    end else begin
      descriptor_q <= {cap_pass, cap_carrier, cap_subband, cap_group, cap_flag, cap_rank, cap_last};
    end
  end

  // Load the evaluators' register, held until the next slot. The beam terms are kept
  // inverted, so the inverted outputs of the library's flops give them straight to the
  // evaluators.
  logic                 load_clk;
  logic [24*TERM_W-1:0] pair_q;
  logic [2*128-1:0]     beams_n;

  csi_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    pair_q  <= pair_terms;
    beams_n <= ~beams_q;
  end

  assign ev_terms = {pair_q, ~beams_n};

  always_ff @(posedge load_clk) begin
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
