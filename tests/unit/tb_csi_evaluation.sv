// Evaluation unit bench

`timescale 1ns / 1ps

module tb_csi_evaluation;
  import csi_pkg::*;

  localparam int MAX_CASES = 16;
  localparam int SLOTS = SUBBANDS * GROUPS;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst;

  assign port_rst = rst;
  logic scan_en = 1'b0;

  logic                    ev_start = 1'b0;
  logic                    ev_pass = 1'b0;
  logic                    ev_carrier = 1'b0;
  logic [3:0]              ev_subband = '0;
  logic [3:0]              ev_group = '0;
  logic                    ev_flag = 1'b0;
  logic                    ev_rank = 1'b0;
  logic                    ev_last = 1'b0;
  logic [TERMS*TERM_W-1:0] ev_terms = '0;
  logic [1:0]              sel_valid;
  logic [3:0]              sel_group0;
  logic                    sel_rank0;
  logic [3:0]              sel_group1;
  logic                    sel_rank1;

  logic [1:0]              cfg_rank_mask = '0;
  logic [31:0]             cfg_i1_mask = '0;
  logic [31:0]             cfg_i2_mask_p1 = '0;
  logic [31:0]             cfg_i2_mask_p2 = '0;
  logic [15*TH_W-1:0]      cfg_cqi_th = '0;
  logic [15:0]             report_seq = '0;
  logic                    report_start = 1'b0;

  logic                    rpt_valid;
  logic                    rpt_ready = 1'b0;
  logic [31:0]             rpt_data;
  logic                    rpt_last;
  logic                    report_done;
  logic                    no_candidate_event;

  logic [TERMS*TERM_W-1:0] terms_mem [MAX_CASES*SLOTS];
  logic [351:0]            config_mem [MAX_CASES];
  logic [31:0]             expect_mem [MAX_CASES*18];

  int cases;
  int errors = 0;
  int cycle = 0;
  int stall_percent = 0;
  int current_case = 0;
  int words_seen = 0;
  int events_seen = 0;
  int done_seen = 0;
  int last_pass2_cycle = 0;
  int last_word_cycle = 0;
  int latency_worst = 0;
  logic [25:0] flags;

  csi_evaluation dut (.*);

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stall the report stream at random
  always @(posedge clk) begin
    if (stall_percent == 0)
      rpt_ready <= 1'b1;
    else
      rpt_ready <= ($urandom % 100) >= stall_percent;
  end

  // Nothing unknown at the control outputs once reset has been seen
  always @(posedge clk) begin
    if (cycle > 2) begin
      if ($isunknown({rpt_valid, rpt_last, rpt_data, sel_valid, report_done, no_candidate_event})) begin
        $error("unknown value at a control output in cycle %0d", cycle);
        errors++;
      end
    end
  end

  // Collect and check the report words
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!rpt_valid || rpt_data !== held_data || rpt_last !== held_last)) begin
        $error("report word changed while stalled in cycle %0d", cycle);
        errors++;
      end
      held_valid <= rpt_valid && !rpt_ready;
      held_data <= rpt_data;
      held_last <= rpt_last;
      if (rpt_valid && rpt_ready) begin
        if (rpt_data !== expect_mem[current_case*18 + 2 + words_seen]) begin
          $error("case %0d word %0d: got %08x, expected %08x", current_case, words_seen, rpt_data,
                 expect_mem[current_case*18 + 2 + words_seen]);
          errors++;
        end
        if (rpt_last !== (words_seen == 15)) begin
          $error("case %0d word %0d: rpt_last is %b", current_case, words_seen, rpt_last);
          errors++;
        end
        words_seen <= words_seen + 1;
        last_word_cycle <= cycle;
      end
      if (report_done)
        done_seen <= done_seen + 1;
      if (no_candidate_event)
        events_seen <= events_seen + 1;
    end
  end

  // Drive the stimulus on the falling edge, because Verilator runs an initial block's
  // non-blocking assignments at once and would race the design at the rising edge
  task automatic slot(input logic pass, input logic carrier, input int subband, input int group,
                      input logic rank, input int spacing);
    int index;
    index = current_case * SLOTS + (int'(carrier) * 13 + subband) * GROUPS + group;
    ev_start = 1'b1;
    ev_pass = pass;
    ev_carrier = carrier;
    ev_subband = 4'(subband);
    ev_group = 4'(group);
    ev_flag = flags[int'(carrier) * 13 + subband];
    ev_rank = rank;
    ev_last = subband == 12 && (pass || group == 15);
    ev_terms = terms_mem[index];
    @(negedge clk);
    ev_start = 1'b0;
    repeat (spacing - 1) @(negedge clk);
  endtask

  task automatic check_choice(input int carrier);
    logic [31:0] expected;
    logic [3:0]  group;
    logic        rank;
    expected = expect_mem[current_case*18 + carrier];
    group = carrier == 1 ? sel_group1 : sel_group0;
    rank = carrier == 1 ? sel_rank1 : sel_rank0;
    if ({rank, group} !== {expected[5], expected[4:1]}) begin
      $error("case %0d carrier %0d: chose rank %0d group %0d, expected rank %0d group %0d", current_case, carrier,
             rank + 1, group, expected[5] + 1, expected[4:1]);
      errors++;
    end
  endtask

  task automatic drive_case(input int number);
    logic [351:0] config_word;
    int wait_cycles;
    config_word = config_mem[number];
    current_case = number;
    flags = config_word[349:324];
    report_seq = config_word[323:308];
    cfg_cqi_th = config_word[307:98];
    cfg_i2_mask_p2 = config_word[97:66];
    cfg_i2_mask_p1 = config_word[65:34];
    cfg_i1_mask = config_word[33:2];
    cfg_rank_mask = config_word[1:0];
    words_seen = 0;
    events_seen = 0;
    done_seen = 0;
    stall_percent = (number == 0) ? 0 : 10 * (number % 5);
    @(negedge clk);

    // Start the report
    report_start = 1'b1;
    @(negedge clk);
    report_start = 1'b0;
    @(negedge clk);
    if (sel_valid !== 2'b00) begin
      $error("case %0d: sel_valid not cleared by report_start", number);
      errors++;
    end
    repeat ($urandom % 4) @(negedge clk);

    // Pass 1, slots exactly SLOT apart
    for (int subband = 0; subband < SUBBANDS; subband++)
      for (int group = 0; group < GROUPS; group++)
        slot(1'b0, subband >= 13, subband % 13, group, 1'b0, SLOT);

    // Pass 2 of each carrier once its choice is known, slots 8 to 12 apart or a slot more
    for (int carrier = 0; carrier < 2; carrier++) begin
      wait_cycles = 0;
      while (!sel_valid[carrier] && wait_cycles < TIMEOUT) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (!sel_valid[carrier]) begin
        $error("case %0d: no choice for carrier %0d", number, carrier);
        errors++;
      end
      check_choice(carrier);
      for (int subband = 0; subband < 13; subband++) begin
        if (carrier == 1 && subband == 12)
          last_pass2_cycle = cycle;
        slot(1'b1, carrier[0], subband, carrier == 1 ? int'(sel_group1) : int'(sel_group0),
             carrier == 1 ? sel_rank1 : sel_rank0, (SLOT > 8 ? SLOT : 8) + int'($urandom % 5));
      end
      $display("case %0d: carrier %0d pass 2 issued at cycle %0d", number, carrier, cycle);
    end
  endtask

  task automatic run_case(input int number);
    int wait_cycles;
    int expected_events;
    drive_case(number);

    // Wait for the last word
    wait_cycles = 0;
    while (done_seen == 0 && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    @(negedge clk);
    if (words_seen != 16 || done_seen != 1) begin
      $error("case %0d: %0d words and %0d done pulses", number, words_seen, done_seen);
      errors++;
    end
    expected_events = int'(expect_mem[number*18][0]) + int'(expect_mem[number*18 + 1][0]);
    if (events_seen != expected_events) begin
      $error("case %0d: %0d no-candidate pulses, expected %0d", number, events_seen, expected_events);
      errors++;
    end
    if (stall_percent == 0) begin
      $display("case %0d: last word %0d cycles after the last pass-2 slot", number,
               last_word_cycle - last_pass2_cycle);
      if (last_word_cycle - last_pass2_cycle > latency_worst)
        latency_worst = last_word_cycle - last_pass2_cycle;
    end
    $display("case %0d: done, %0d errors so far", number, errors);
  endtask

  // Reset while the words leave; the handshake must drop in the first cycle of reset
  task automatic reset_in_stream(input int number);
    int wait_cycles;
    drive_case(number);
    wait_cycles = 0;
    while (words_seen < 4 && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    rst = 1'b1;
    repeat (2) begin
      #0.1;
      if (rpt_valid !== 1'b0 || rpt_last !== 1'b0) begin
        $error("rpt_valid or rpt_last high during reset");
        errors++;
      end
      @(negedge clk);
    end
    rst = 1'b0;
    words_seen = 0;
    repeat (50) @(negedge clk);
    if (words_seen != 0 || sel_valid !== 2'b00) begin
      $error("report activity after a reset in the stream");
      errors++;
    end
    $display("reset after 4 words of case %0d: stream quiet", number);
  endtask

  initial begin
    string folder;
    int file;
    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    $readmemh({folder, "/eval_terms.hex"}, terms_mem);
    $readmemh({folder, "/eval_config.hex"}, config_mem);
    $readmemh({folder, "/eval_expect.hex"}, expect_mem);
    file = $fopen({folder, "/eval_cases.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", cases) != 1)
      $fatal(1, "cannot read the case count in %s", folder);
    $fclose(file);
    $display("running %0d cases from %s", cases, folder);

    // Hold reset, with the clock running so that the gated registers see it
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (rpt_valid !== 1'b0 || sel_valid !== 2'b00) begin
      $error("outputs active after reset");
      errors++;
    end

    for (int number = 0; number < cases; number++)
      run_case(number);

    // Reset in the stream, then run the case again
    reset_in_stream(1);
    run_case(1);

    // Reset during a report, then run the first case again
    report_start = 1'b1;
    @(negedge clk);
    report_start = 1'b0;
    for (int group = 0; group < 40; group++)
      slot(1'b0, 1'b0, group / 16, group % 16, 1'b0, SLOT);
    rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (rpt_valid !== 1'b0 || sel_valid !== 2'b00) begin
      $error("outputs active during reset");
      errors++;
    end
    rst = 1'b0;
    @(negedge clk);
    run_case(0);

    $display("worst latency from the last pass-2 slot to the last word: %0d cycles", latency_worst);
    if (errors == 0)
      $display("PASS: %0d cases", cases + 2);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
