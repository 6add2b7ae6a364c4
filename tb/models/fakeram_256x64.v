// Behavioural model of the 256x64 SRAM macro

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      // Read the old word, then write over it
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in !== 1'b0) begin
      // An unknown write address or enable spoils the whole array
      rd_out <= {64{1'bx}};
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {64{1'bx}};
    end else if (ce_in === 1'b1) begin
      rd_out <= {64{1'bx}};
    end else begin
      rd_out <= {64{1'bx}};
      // An unknown enable may have written anywhere
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {64{1'bx}};
    end
  end

endmodule
