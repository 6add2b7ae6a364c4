// Covariance bank wrapper

module csi_sram_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // Register the request beside the macro
  always_ff @(posedge clk) begin
    req_q   <= req;
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
