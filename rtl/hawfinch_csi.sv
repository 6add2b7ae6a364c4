// Hawfinch-CSI engine

module hawfinch_csi (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  // Channel estimates
  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [255:0] ce_data,
  input  logic         ce_carrier,
  input  logic [3:0]   ce_subband,
  input  logic         ce_last,
  input  logic         ce_ref,

  // Reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,
  output logic         rpt_last,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
