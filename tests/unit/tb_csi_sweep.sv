// Sweep engine unit bench

`timescale 1ns / 1ps

module tb_csi_sweep;
  import csi_pkg::*;

  localparam int PASS1_SLOTS = SUBBANDS * GROUPS;
  localparam int SLOTS = PASS1_SLOTS + SUBBANDS;
  localparam int REPORTS = 2;
  localparam int TIMEOUT = 8000;
  localparam int DESC_W = 13;
  localparam int RESET_POINTS [8] = '{0, 1, 9, 17, 29, 1200, 3345, 3420};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Engine ports
  logic                    snap_rd_req;
  logic [7:0]              snap_rd_addr;
  logic [255:0]            snap_rd_data;
  logic [25:0]             snap_flags = '0;
  logic                    report_start = 1'b0;
  logic                    report_done = 1'b0;
  logic                    ev_start;
  logic                    ev_pass;
  logic                    ev_carrier;
  logic [3:0]              ev_subband;
  logic [3:0]              ev_group;
  logic                    ev_flag;
  logic                    ev_rank;
  logic                    ev_last;
  logic [TERMS*TERM_W-1:0] ev_terms;
  logic [1:0]              sel_valid = '0;
  logic [3:0]              sel_group0 = '0;
  logic                    sel_rank0 = 1'b0;
  logic [3:0]              sel_group1 = '0;
  logic                    sel_rank1 = 1'b0;

  csi_sweep dut (.*);

  // Snapshot set, read data exactly two cycles after the request and unknown otherwise
  logic [255:0] memory [0:9*SUBBANDS-1];
  logic         req_d1 = 1'b0;
  logic         req_d2 = 1'b0;
  logic [7:0]   addr_d1;
  logic [7:0]   addr_d2;

  always @(posedge clk) begin
    req_d1  <= snap_rd_req;
    addr_d1 <= snap_rd_addr;
    req_d2  <= req_d1;
    addr_d2 <= addr_d1;
  end

  assign snap_rd_data = req_d2 ? memory[addr_d2] : 'x;

  // Vectors from sweep_vectors.py
  logic [DESC_W+TERMS*TERM_W-1:0] expected [0:REPORTS*SLOTS-1];
  logic [27:0]                    config_words [0:5*REPORTS-1];

  // Slot checks
  int  errors = 0;
  int  report = -1;
  int  slot = 0;
  int  start_cycle = 0;
  int  last_ev = 0;
  int  first_ev = 0;
  int  pass1_end = 0;
  int  pass2_first = 0;
  bit  checking = 1'b0;
  logic [DESC_W-1:0]       held_desc;
  logic [TERMS*TERM_W-1:0] held_terms;

  function automatic logic [DESC_W-1:0] desc_now();
    return {ev_pass, ev_carrier, ev_subband, ev_group, ev_flag, ev_rank, ev_last};
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d report %0d slot %0d: %s", cycle, report, slot, text);
    end
  endtask

  always @(posedge clk) begin
    if (report_start) begin
      start_cycle = cycle;
    end
    if (!rst && $isunknown({ev_start, snap_rd_req, snap_rd_addr, desc_now()})) begin
      fail("unknown control output");
    end
    if (!rst && checking && ev_start) begin
      logic [DESC_W+TERMS*TERM_W-1:0] want;
      if (slot >= SLOTS) begin
        fail("slot beyond the report");
      end else begin
        want = expected[report*SLOTS+slot];
        if (desc_now() !== want[DESC_W+TERMS*TERM_W-1 -: DESC_W]) begin
          fail($sformatf("descriptor %04h, expected %04h", desc_now(), want[DESC_W+TERMS*TERM_W-1 -: DESC_W]));
        end
        for (int t = 0; t < TERMS; t++) begin
          if (ev_terms[16*t +: 16] !== want[16*t +: 16]) begin
            fail($sformatf("term %0d is %04h, expected %04h", t, ev_terms[16*t +: 16], want[16*t +: 16]));
          end
        end
      end
      if (slot == 0) begin
        first_ev = cycle;
      end else if (slot < PASS1_SLOTS && cycle - last_ev != SLOT) begin
        fail($sformatf("pass-1 slots %0d cycles apart", cycle - last_ev));
      end else if (slot >= PASS1_SLOTS && cycle - last_ev < 8) begin
        fail($sformatf("pass-2 slots %0d cycles apart", cycle - last_ev));
      end
      if (slot == PASS1_SLOTS - 1) begin
        pass1_end = cycle;
      end
      if (slot == PASS1_SLOTS) begin
        pass2_first = cycle;
      end
      held_desc  <= desc_now();
      held_terms <= ev_terms;
      last_ev = cycle;
      slot++;
    end else if (!rst && checking && slot > 0 && (desc_now() !== held_desc || ev_terms !== held_terms)) begin
      fail("slot outputs changed before the next ev_start");
    end
  end

  // Stand in for the wideband selection: W1 and rank some cycles after each carrier's last pass-1 slot
  int sel_delay [2];
  int sel_count [2] = '{0, 0};

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (report_start) begin
        sel_valid[c] <= 1'b0;
        sel_count[c] <= 0;
      end else if (checking && ev_start && !ev_pass && ev_last && ev_carrier == c[0]) begin
        sel_count[c] <= sel_delay[c];
      end else if (sel_count[c] == 1) begin
        sel_valid[c] <= 1'b1;
        sel_count[c] <= 0;
      end else if (sel_count[c] > 1) begin
        sel_count[c] <= sel_count[c] - 1;
      end
    end
  end

  // Set the flags and the W1 choices of a report
  task automatic configure(input int index, input int c1_delay);
    report = index;
    slot = 0;
    sel_delay[0] = 20;
    sel_delay[1] = c1_delay;
    snap_flags = config_words[5*index][25:0];
    sel_group0 = config_words[5*index+1][3:0];
    sel_rank0  = config_words[5*index+2][0];
    sel_group1 = config_words[5*index+3][3:0];
    sel_rank1  = config_words[5*index+4][0];
  endtask

  // Run one report from report_start to report_done
  task automatic run_report(input int index, input int c1_delay);
    configure(index, c1_delay);
    checking = 1'b1;
    report_start <= 1'b1;
    @(negedge clk);
    report_start <= 1'b0;
    while (slot < SLOTS && cycle - start_cycle < TIMEOUT) begin
      @(negedge clk);
    end
    if (slot < SLOTS) begin
      fail($sformatf("only %0d of %0d slots", slot, SLOTS));
    end
    $display("report %0d: first slot %0d cycles after report_start, pass 2 starts %0d cycles after the last pass-1 slot, last slot at %0d",
             index, first_ev - start_cycle, pass2_first - pass1_end, last_ev - start_cycle);
    repeat (30) @(negedge clk);
    report_done <= 1'b1;
    @(negedge clk);
    report_done <= 1'b0;
    repeat (40) @(negedge clk);
    if (slot != SLOTS) begin
      fail("a slot followed the report");
    end
    checking = 1'b0;
  endtask

  // Stop a report with a core reset and check that nothing follows
  task automatic reset_during(input int index, input int after);
    configure(index, 20);
    checking = 1'b1;
    report_start <= 1'b1;
    @(negedge clk);
    report_start <= 1'b0;
    repeat (after) @(negedge clk);
    checking = 1'b0;
    rst <= 1'b1;
    repeat (2) @(negedge clk);
    rst <= 1'b0;
    repeat (300) begin
      @(negedge clk);
      if (ev_start || snap_rd_req) begin
        fail("engine active after a reset");
      end
    end
    $display("reset %0d cycles into a report: no slot or read followed", after);
  endtask

  string dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/sweep/vectors";
    end
    $readmemh({dir, "/snapshot.hex"}, memory);
    $readmemh({dir, "/config.hex"}, config_words);
    $readmemh({dir, "/expected.hex"}, expected);
    $display("sweep bench: SLOT %0d, vectors from %s", SLOT, dir);

    repeat (3) @(negedge clk);
    rst <= 1'b0;

    // Report 0 starts in the first cycle after reset
    run_report(0, 20);
    $display("report 0 checked, %0d errors", errors);

    // Report 1 with carrier 1's W1 late, so pass 2 waits for it
    run_report(1, 400);
    $display("report 1 checked, %0d errors", errors);

    // Resets during the first reads, the first slots, pass 1 and pass 2
    foreach (RESET_POINTS[i]) begin
      reset_during(0, RESET_POINTS[i]);
    end

    // Report 0 again, starting in the first cycle after a reset
    rst <= 1'b1;
    repeat (2) @(negedge clk);
    rst <= 1'b0;
    run_report(0, 20);
    $display("report 0 after resets checked, %0d errors", errors);

    if (errors == 0) begin
      $display("PASS tb_csi_sweep");
    end else begin
      $error("FAIL tb_csi_sweep: %0d errors", errors);
    end
    $finish;
  end

endmodule
