// Snapshot registers

module csi_snapshot
  import csi_pkg::SNAP_W;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // The eight bits below the pre-scale of every I and Q are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]          rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  load_en,
  input  logic [3:0]            load_word,
  input  logic                  load_flag,
  input  logic [8:0]            copy_en,

  output logic [36*2*SNAP_W-1:0] entries
);

  localparam int WORD_W = 4 * 2 * SNAP_W;

  // Form sat20(E >>> 8) from E[31:8], zero when the subband carries no data
  function automatic logic [SNAP_W-1:0] scale(input logic [23:0] value, input logic flag);
    logic [SNAP_W-1:0] result;
    if (value[23:SNAP_W-1] == '0 || value[23:SNAP_W-1] == '1) begin
      result = value[SNAP_W-1:0];
    end else begin
      result = {value[23], {(SNAP_W - 1){~value[23]}}};
    end
    return flag ? result : '0;
  endfunction

  logic [WORD_W-1:0] scaled;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign scaled[b*2*SNAP_W +: 2*SNAP_W] = {scale(rd_data[64*b+40 +: 24], load_flag),
                                             scale(rd_data[64*b+8 +: 24], load_flag)};
  end

  // Load one word of four entries, then copy it to the working register that the engine reads.
  // The library's flops have only an inverted output, so the working copy is kept inverted:
  // the copy and the entries then need no inverters.
  for (genvar w = 0; w < 9; w++) begin : g_word
    logic              load_clk;
    logic              copy_clk;
    logic [WORD_W-1:0] loading;
    logic [WORD_W-1:0] working_n;

    csi_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_en && load_word == 4'(w) || rst),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    csi_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_en[w] || rst),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge load_clk) begin
      loading <= scaled;
    end

    always_ff @(posedge copy_clk) begin
      working_n <= ~loading;
    end

    assign entries[w*WORD_W +: WORD_W] = ~working_n;
  end

endmodule
