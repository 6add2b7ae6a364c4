// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_FLOPS = 65536;
  localparam int PROGRESS_EVERY = 1000;

  // Each chain starts the pattern at its own phase and turns to the complement a few
  // cycles after the chain before, so that a chain joined to the wrong port shows up
  // even where two chains have one length.
  localparam int STAGGER = 5;
  localparam int TAIL = 16;

  // Hold scan_en high from the start, so that every clock gate latches it open
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire               clk;
  wire  [CHAINS-1:0] scan_out;

  csi_netlist_harness #(
    .SHIFT_MODE (1'b1)
  ) harness (
    .clk           (clk),
    .aclk          (),
    .rpt_ready     (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .ce_ready      (),
    .rpt_valid     (),
    .rpt_data      (),
    .rpt_last      (),
    .s_axi_awready (),
    .s_axi_wready  (),
    .s_axi_bvalid  (),
    .s_axi_bresp   (),
    .s_axi_arready (),
    .s_axi_rvalid  (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int complement_from [CHAINS];
  logic inverted [CHAINS];
  int mismatches [CHAINS];
  int first_bad_cycle [CHAINS];
  logic first_bad_value [CHAINS];

  // Flush pattern of one chain: 0011 repeated, then its complement
  function automatic logic pattern(int chain, int cycle);
    logic bit_value;
    bit_value = ((cycle + chain) % 4) >= 2;
    return cycle >= complement_from[chain] ? ~bit_value : bit_value;
  endfunction

  // Count each chain's flops in the chain list, whose rows are
  // "chain position domain instance" or "chain lockup instance"
  task automatic read_chain_list(string path);
    int file;
    int chain;
    int fields;
    string line;
    string word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %s", chain, word);
      if (fields < 2) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain list row names chain %0d: %s", chain, line);
      end
      if (word != "lockup") begin
        length[chain]++;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string chain_list;
    int longest;
    int cycles;
    int failed;
    logic expected;

    if (!$value$plusargs("chains=%s", chain_list)) begin
      $fatal(1, "give the chain list as +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      first_bad_cycle[chain] = -1;
      first_bad_value[chain] = 1'b0;
    end
    read_chain_list(chain_list);

    // Every scan flop has only a QN output, so a chain with an odd count of flops inverts
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_FLOPS) begin
        $fatal(1, "chain %0d has %0d flops in the chain list", chain, length[chain]);
      end
      inverted[chain] = length[chain] % 2;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      complement_from[chain] = longest + STAGGER * chain;
    end
    cycles = longest + complement_from[CHAINS - 1] + TAIL;
    $display("scan shift: %0d chains from %s, longest %0d flops, %0d shift cycles at 200 MHz",
             CHAINS, chain_list, longest, cycles);

    // Hold both resets through the flush
    harness.assert_resets(1, 1);

    // Compare and drive at each falling edge, while both clocks are low
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad_cycle[chain] = cycle;
              first_bad_value[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % PROGRESS_EVERY == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
      @(negedge clk);
    end

    // One line a chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %s, PASS", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %s, FAIL: %0d of %0d cycles differ, first at cycle %0d (scan_out %b)",
                 chain, length[chain], inverted[chain] ? "inverted" : "not inverted",
                 mismatches[chain], cycles - length[chain], first_bad_cycle[chain], first_bad_value[chain]);
      end
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
