// Port protocol and reset checks

module csi_port_checks (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         ce_valid,
  input  logic         ce_ready,
  input  logic [3:0]   ce_subband,
  input  logic         ce_last,
  input  logic         ce_ref,
  input  logic         rpt_valid,
  input  logic         rpt_ready,
  input  logic [31:0]  rpt_data,
  input  logic         rpt_last,

  input  logic         s_axi_awready,
  input  logic         s_axi_wready,
  input  logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arready,
  input  logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [31:0]  s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,

  output int unsigned  errors
);

  localparam int BEAT_SPACING = 18;
  localparam int SWAP_CYCLES = 24;

  longint core_cycle = 0;

  initial errors = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  function automatic void report_error(input string message);
    errors = errors + 1;
    $display("error: cycle %0d: %s", core_cycle, message);
  endfunction

  // Core reset as the pin register sees it
  logic        core_low_1 = 1'b0;
  logic        core_low_2 = 1'b0;
  logic        core_reset_seen = 1'b0;
  logic        rpt_stalled = 1'b0;
  logic [31:0] rpt_data_held = '0;
  logic        rpt_last_held = 1'b0;
  logic        beat_seen = 1'b0;
  int unsigned since_beat = 0;
  int unsigned swap_hold = 0;

  always @(posedge clk) begin
    core_low_1 <= !rst_n;
    core_low_2 <= core_low_1;
    core_reset_seen <= core_reset_seen || core_low_1;

    // Quiet ports from the cycle after rst_n is sampled low to the second cycle after it is high
    if (core_low_1 || core_low_2) begin
      assert (ce_ready === 1'b0)
      else report_error($sformatf("ce_ready is %b in the core reset", ce_ready));
      assert (rpt_valid === 1'b0 && rpt_last === 1'b0)
      else report_error($sformatf("rpt_valid %b rpt_last %b in the core reset", rpt_valid, rpt_last));
    end

    // Known control outputs once the core reset has acted
    if (core_reset_seen || core_low_1) begin
      assert (!$isunknown({ce_ready, rpt_valid, rpt_last}))
      else report_error($sformatf("unknown core output: ce_ready %b rpt_valid %b rpt_last %b",
                                  ce_ready, rpt_valid, rpt_last));
      if (rpt_valid === 1'b1) begin
        assert (!$isunknown(rpt_data))
        else report_error($sformatf("unknown rpt_data %h", rpt_data));
      end
    end

    // Stalled report word holds
    if (rpt_stalled && !core_low_1) begin
      assert (rpt_valid === 1'b1 && rpt_data === rpt_data_held && rpt_last === rpt_last_held)
      else report_error($sformatf("stalled report word changed: %h last %b to valid %b %h last %b",
                                  rpt_data_held, rpt_last_held, rpt_valid, rpt_data, rpt_last));
    end
    rpt_stalled <= rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    rpt_data_held <= rpt_data;
    rpt_last_held <= rpt_last;

    // Beats at most one in 18 cycles
    if (ce_valid === 1'b1 && ce_ready === 1'b1) begin
      assert (!beat_seen || since_beat >= BEAT_SPACING)
      else report_error($sformatf("beat accepted %0d cycles after the previous one", since_beat));
      beat_seen <= 1'b1;
      since_beat <= 1;
    end else begin
      since_beat <= since_beat + 1;
    end
    // No beat between a reference beat and its swap
    if (swap_hold > 0) begin
      assert (ce_ready !== 1'b1)
      else report_error($sformatf("ce_ready high %0d cycles after a reference beat", SWAP_CYCLES - swap_hold));
      swap_hold <= swap_hold - 1;
    end
    if (ce_valid === 1'b1 && ce_ready === 1'b1 && ce_ref === 1'b1 && ce_last === 1'b1 && ce_subband <= 12)
      swap_hold <= SWAP_CYCLES - 1;

    if (!rst_n) begin
      beat_seen <= 1'b0;
      swap_hold <= 0;
    end
  end

  // AXI reset as the pin register sees it
  logic        axi_low_1 = 1'b0;
  logic        axi_low_2 = 1'b0;
  logic        axi_reset_seen = 1'b0;
  logic        b_stalled = 1'b0;
  logic [1:0]  bresp_held = '0;
  logic        r_stalled = 1'b0;
  logic [31:0] rdata_held = '0;
  logic [1:0]  rresp_held = '0;

  always @(posedge aclk) begin
    axi_low_1 <= !aresetn;
    axi_low_2 <= axi_low_1;
    axi_reset_seen <= axi_reset_seen || axi_low_1;

    // Quiet slave in the AXI reset
    if (axi_low_1 || axi_low_2) begin
      assert (s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0)
      else report_error($sformatf("AXI ready in the AXI reset: aw %b w %b ar %b",
                                  s_axi_awready, s_axi_wready, s_axi_arready));
      assert (s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0)
      else report_error($sformatf("AXI response in the AXI reset: b %b r %b", s_axi_bvalid, s_axi_rvalid));
    end

    // Known handshake outputs once the AXI reset has acted
    if (axi_reset_seen || axi_low_1) begin
      assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      else report_error($sformatf("unknown AXI output: awready %b wready %b bvalid %b arready %b rvalid %b",
                                  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end

    // OKAY responses with known data
    if (s_axi_bvalid === 1'b1) begin
      assert (s_axi_bresp === 2'b00)
      else report_error($sformatf("bresp %b", s_axi_bresp));
    end
    if (s_axi_rvalid === 1'b1) begin
      assert (s_axi_rresp === 2'b00 && !$isunknown(s_axi_rdata))
      else report_error($sformatf("rresp %b rdata %h", s_axi_rresp, s_axi_rdata));
    end

    // Stalled responses hold
    if (b_stalled && !axi_low_1) begin
      assert (s_axi_bvalid === 1'b1 && s_axi_bresp === bresp_held)
      else report_error("write response dropped before bready");
    end
    if (r_stalled && !axi_low_1) begin
      assert (s_axi_rvalid === 1'b1 && s_axi_rdata === rdata_held && s_axi_rresp === rresp_held)
      else report_error("read data changed or dropped before rready");
    end
    b_stalled <= s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    bresp_held <= s_axi_bresp;
    r_stalled <= s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    rdata_held <= s_axi_rdata;
    rresp_held <= s_axi_rresp;
  end

endmodule
