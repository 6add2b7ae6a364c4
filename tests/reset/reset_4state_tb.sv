// Four-state reset testbench

`timescale 1ns / 1ps

module reset_4state_tb;

  localparam int OUTPUTS = 8;
  localparam int CORE_OUTPUTS = 3;
  localparam int RPT_VALID = 1;
  localparam int RPT_LAST = 2;
  localparam int BVALID = 5;
  localparam int RVALID = 7;
  localparam int BEFORE_RESET = 4;
  localparam int READ_LIMIT = 64;
  localparam int AFTER_READ = 50;
  localparam logic [31:0] ID_VALUE = 32'h48435349;

  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b0;

  wire          clk;
  wire          aclk;
  wire          ce_ready;
  wire          rpt_valid;
  wire          rpt_last;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;

  csi_netlist_harness harness (
    .clk           (clk),
    .aclk          (aclk),
    .rpt_ready     (1'b1),
    .s_axi_bready  (1'b1),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .ce_ready      (ce_ready),
    .rpt_valid     (rpt_valid),
    .rpt_data      (),
    .rpt_last      (rpt_last),
    .s_axi_awready (s_axi_awready),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (),
    .scan_out      ()
  );

  // Core outputs first, then the AXI4-Lite outputs
  wire [OUTPUTS-1:0] controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                                 s_axi_awready, rpt_last, rpt_valid, ce_ready};
  string names [OUTPUTS] = '{"ce_ready", "rpt_valid", "rpt_last", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  int rst_cycles = 2;
  int arst_cycles = 2;
  int idle_cycles = 300;
  int cycle = 0;
  int check_from;
  int core_reset_end;
  int axi_reset_end;
  logic checking = 1'b0;
  logic reading = 1'b0;
  int samples = 0;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int wrong [OUTPUTS];
  int first_wrong [OUTPUTS];
  int errors = 0;

`ifdef SRAM_CLOCK_GATES
  `include "gate_enables.svh"
`endif

  // Record an unknown control output, and a value that the reset or the idle inputs forbid
  task automatic sample_outputs();
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      logic forced_low;
      int reset_end;
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = cycle;
        end
        unknown[index]++;
        continue;
      end
      reset_end = index < CORE_OUTPUTS ? core_reset_end : axi_reset_end;
      // Every output is low through reset, and the valids stay low without a request
      forced_low = cycle <= reset_end;
      if (index == RPT_VALID || index == RPT_LAST || index == BVALID) begin
        forced_low = 1'b1;
      end
      if (index == RVALID && !reading) begin
        forced_low = 1'b1;
      end
      if (forced_low && controls[index] !== 1'b0) begin
        if (wrong[index] == 0) begin
          first_wrong[index] = cycle;
        end
        wrong[index]++;
      end
    end
  endtask

  // Sample once the rising edge has settled and again before the next one
  always @(negedge clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      sample_outputs();
    end
    cycle++;
  end

  initial begin
    logic [31:0] read_data;
    int waited;
    string start_values;

    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("arst_cycles=%d", arst_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      wrong[index] = 0;
      first_unknown[index] = -1;
      first_wrong[index] = -1;
    end

    // Run from the start state with both resets high, then assert both before the
    // same aclk edge. Outputs are checked from the falling edge after that edge,
    // whether or not a reset was applied.
    $display("reset: %0d clk cycles idle from the start state", BEFORE_RESET);
    harness.wait_cycles(BEFORE_RESET);
    while (aclk) begin
      harness.wait_cycles(1);
    end
    start_values = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      start_values = {start_values, $sformatf(" %s=%b", names[index], controls[index])};
    end
    $display("reset: start state gives%s", start_values);
    check_from = cycle + 1;
    core_reset_end = check_from + rst_cycles;
    axi_reset_end = check_from + 2 * arst_cycles + 1;
    $display("reset: rst_n low for %0d clk cycles, aresetn low for %0d aclk cycles, outputs checked from clk cycle %0d",
             rst_cycles, arst_cycles, check_from);
    harness.assert_resets(rst_cycles, arst_cycles);
    checking = 1'b1;
    harness.release_resets(rst_cycles, arst_cycles);

    // Idle inputs
    for (int done = 0; done < idle_cycles; done += 100) begin
      harness.wait_cycles(idle_cycles - done < 100 ? idle_cycles - done : 100);
      $display("idle: clk cycle %0d, %0d samples", cycle, samples);
    end

    // One AXI4-Lite read of ID
    harness.wait_axi_cycle();
    reading = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h000;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_LIMIT);
    harness.wait_axi_cycle();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_LIMIT) begin
      @(posedge aclk);
      waited++;
    end
    read_data = s_axi_rdata;
    @(posedge aclk);
    harness.wait_axi_cycle();
    s_axi_rready = 1'b0;
    reading = 1'b0;
    if (waited >= READ_LIMIT) begin
      errors++;
      $display("read of ID: no response in %0d aclk cycles", READ_LIMIT);
    end else if (read_data !== ID_VALUE) begin
      errors++;
      $display("read of ID: 0x%h, expected 0x%h", read_data, ID_VALUE);
    end else begin
      $display("read of ID: 0x%h after %0d aclk cycles", read_data, waited);
    end
    harness.wait_cycles(AFTER_READ);
    checking = 1'b0;

    // One line an output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0 && wrong[index] == 0) begin
        $display("%s: PASS, known in all %0d samples and low wherever required", names[index], samples);
      end else begin
        errors++;
        if (unknown[index] > 0) begin
          $display("%s: FAIL, unknown in %0d of %0d samples, first in clk cycle %0d",
                   names[index], unknown[index], samples, first_unknown[index]);
        end
        if (wrong[index] > 0) begin
          $display("%s: FAIL, high in %0d of %0d samples where it must be low, first in clk cycle %0d",
                   names[index], wrong[index], samples, first_wrong[index]);
        end
      end
    end
`ifdef SRAM_CLOCK_GATES
    errors += report_gate_enables();
`endif
    if (errors > 0) begin
      $error("RESET 4STATE FAIL: %0d errors", errors);
    end else begin
      $display("RESET 4STATE PASS");
    end
    $finish;
  end

endmodule
