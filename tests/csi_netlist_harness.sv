// Final netlist harness

`timescale 1ns / 1ps

module csi_netlist_harness #(
  parameter bit SHIFT_MODE = 1'b0
) (
  output logic         clk = 1'b0,
  output logic         aclk = 1'b0,

  input  logic         rpt_ready,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,

  output wire          ce_ready,
  output wire          rpt_valid,
  output wire  [31:0]  rpt_data,
  output wire          rpt_last,
  output wire          s_axi_awready,
  output wire          s_axi_wready,
  output wire          s_axi_bvalid,
  output wire  [1:0]   s_axi_bresp,
  output wire          s_axi_arready,
  output wire          s_axi_rvalid,
  output wire  [31:0]  s_axi_rdata,
  output wire  [1:0]   s_axi_rresp,
  output wire  [7:0]   scan_out
);

  // Shift runs both clocks at 200 MHz in phase. The functional clocks change in
  // one step, so that aclk rises with every second clk edge.
  localparam real HALF_PERIOD = SHIFT_MODE ? 2.5 : 0.4705;
  localparam real INPUT_DELAY = 0.1;

  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  always begin
    #(HALF_PERIOD);
    clk = 1'b1;
    aclk = SHIFT_MODE ? 1'b1 : ~aclk;
    #(HALF_PERIOD);
    clk = 1'b0;
    if (SHIFT_MODE) begin
      aclk = 1'b0;
    end
  end

  // Netlist with idle estimate and write inputs
  hawfinch_csi dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .ce_valid      (1'b0),
    .ce_ready      (ce_ready),
    .ce_data       (256'd0),
    .ce_carrier    (1'b0),
    .ce_subband    (4'd0),
    .ce_last       (1'b0),
    .ce_ref        (1'b0),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Wait for clk falling edges, then the input delay
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
    #(INPUT_DELAY);
  endtask

  // Wait for the falling edge of clk that ends a low aclk phase, which is the
  // last input change before an aclk rising edge
  task automatic wait_axi_cycle();
    @(negedge clk);
    while (aclk) begin
      @(negedge clk);
    end
    #(INPUT_DELAY);
  endtask

  // Assert each reset given a length, and return just after the clk edge that first samples it
  task automatic assert_resets(int core_cycles, int axi_cycles);
    rst_n = core_cycles == 0;
    aresetn = axi_cycles == 0;
    @(posedge clk);
    #(INPUT_DELAY);
  endtask

  // Release rst_n after its clk cycles and aresetn after its aclk cycles
  task automatic release_resets(int core_cycles, int axi_cycles);
    fork
      begin
        if (core_cycles > 0) begin
          wait_cycles(core_cycles);
          rst_n = 1'b1;
        end
      end
      begin
        if (axi_cycles > 0) begin
          repeat (axi_cycles) begin
            wait_axi_cycle();
          end
          aresetn = 1'b1;
        end
      end
    join
  endtask

endmodule
