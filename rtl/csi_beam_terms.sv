// Beam-term file

module csi_beam_terms (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            wr_en,
  input  logic [3:0]      wr_pair,
  input  logic            wr_copy,
  input  logic [127:0]    wr_data,

  output logic [17*128-1:0] records
);

  // Record r holds beams 2r and 2r + 1; record 16 is the second copy of beams 0 and 1.
  // Each record is kept inverted, because the library's flops have only an inverted output
  // and the records leave the unit straight from the flops.
  for (genvar r = 0; r < 17; r++) begin : g_record
    logic         write;
    logic         record_clk;
    logic [127:0] record_n;

    if (r == 0) begin : g_first
      assign write = wr_en && wr_pair == 4'd0 && !wr_copy;
    end else if (r == 16) begin : g_second
      assign write = wr_en && wr_pair == 4'd0 && wr_copy;
    end else begin : g_other
      assign write = wr_en && wr_pair == 4'(r);
    end

    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || rst),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_n <= ~wr_data;
    end

    assign records[r*128 +: 128] = ~record_n;
  end

endmodule
