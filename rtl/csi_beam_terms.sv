// Term window

module csi_beam_terms (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            wr_en,
  input  logic            wr_odd,
  input  logic [127:0]    wr_data,
  input  logic            hold,

  output logic [127:0]    even_record,
  output logic [127:0]    odd_record,
  output logic [127:0]    held_record
);

  logic even_clk;
  logic odd_clk;
  logic held_clk;

  // Newest record of each pair parity
  csi_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((wr_en && !wr_odd) || rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  csi_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((wr_en && wr_odd) || rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_record <= wr_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_record <= wr_data;
  end

  // Pair 0 of the subband, for its group 15
  csi_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hold || rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_record <= even_record;
  end

endmodule
