// Hawfinch-CSI top-level testbench

`timescale 1ns / 1ps

module hawfinch_csi_tb;

  // Vector store sizes
  localparam int MAX_ITEMS = 16384;
  localparam int MAX_CFG = 256;
  localparam int MAX_WORDS = 4096;

  // Run limits in core cycles
  localparam longint IDLE_LIMIT = 40000;
  localparam longint RUN_LIMIT = 1000000;
  localparam int ERROR_LIMIT = 20;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] REPORT_COUNT_ADDR = 12'h00C;
  localparam logic [11:0] RANK_MASK_ADDR = 12'h010;
  localparam logic [11:0] I1_MASK_ADDR = 12'h014;
  localparam logic [11:0] I2_MASK_P1_ADDR = 12'h018;
  localparam logic [11:0] I2_MASK_P2_ADDR = 12'h01C;
  localparam logic [11:0] CQI_TH_ADDR = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h48435349;
  localparam logic [31:0] CTRL_RESET = 32'h00000002;

  // STATUS bits
  localparam int REPORT_DONE = 0;
  localparam int SIDEBAND_ERR = 1;
  localparam int SATURATED = 2;
  localparam int NO_CANDIDATE = 3;
  localparam int BUSY = 8;
  localparam int SNAPSHOT_SET = 9;
  localparam int SWAP_PENDING = 10;

  // Random streams
  localparam int GAP_STREAM = 0;
  localparam int READY_STREAM = 1;
  localparam int TEST_STREAM = 2;
  localparam int AXI_STREAM = 3;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HOLD} ready_mode_t;

  typedef struct packed {
    longint cycle;
    longint ready_low;
    logic   overlap;
  } ref_record_t;

  // DUT ports
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         ce_valid = 1'b0;
  logic         ce_ready;
  logic [255:0] ce_data = '0;
  logic         ce_carrier = 1'b0;
  logic [3:0]   ce_subband = '0;
  logic         ce_last = 1'b0;
  logic         ce_ref = 1'b0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [31:0]  rpt_data;
  logic         rpt_last;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  hawfinch_csi dut (.*);

  // Inputs chosen at a rising edge reach the pins at the next falling edge, because
  // a flop in the Verilator model can see a testbench write made on its own edge.
  logic         next_rst_n = 1'b0;
  logic         next_aresetn = 1'b0;
  logic         next_ce_valid = 1'b0;
  logic [255:0] next_ce_data = '0;
  logic         next_ce_carrier = 1'b0;
  logic [3:0]   next_ce_subband = '0;
  logic         next_ce_last = 1'b0;
  logic         next_ce_ref = 1'b0;
  logic         next_rpt_ready = 1'b1;
  logic         next_s_axi_awvalid = 1'b0;
  logic [11:0]  next_s_axi_awaddr = '0;
  logic         next_s_axi_wvalid = 1'b0;
  logic [31:0]  next_s_axi_wdata = '0;
  logic [3:0]   next_s_axi_wstrb = '0;
  logic         next_s_axi_bready = 1'b0;
  logic         next_s_axi_arvalid = 1'b0;
  logic [11:0]  next_s_axi_araddr = '0;
  logic         next_s_axi_rready = 1'b0;

  // Hold the last word of a report on the stream when asked, judged at the falling edge
  // where the report outputs are settled
  bit hold_last_word = 1'b0;

  always @(negedge clk) begin
    rst_n = next_rst_n;
    aresetn = next_aresetn;
    ce_valid = next_ce_valid;
    ce_data = next_ce_data;
    ce_carrier = next_ce_carrier;
    ce_subband = next_ce_subband;
    ce_last = next_ce_last;
    ce_ref = next_ce_ref;
    rpt_ready = next_rpt_ready && !(hold_last_word && rpt_valid === 1'b1 && rpt_last === 1'b1);
    s_axi_awvalid = next_s_axi_awvalid;
    s_axi_awaddr = next_s_axi_awaddr;
    s_axi_wvalid = next_s_axi_wvalid;
    s_axi_wdata = next_s_axi_wdata;
    s_axi_wstrb = next_s_axi_wstrb;
    s_axi_bready = next_s_axi_bready;
    s_axi_arvalid = next_s_axi_arvalid;
    s_axi_araddr = next_s_axi_araddr;
    s_axi_rready = next_s_axi_rready;
  end

  int unsigned check_errors;

  csi_port_checks u_checks (
    .clk,
    .aclk,
    .rst_n,
    .aresetn,
    .ce_valid,
    .ce_ready,
    .ce_subband,
    .ce_last,
    .ce_ref,
    .rpt_valid,
    .rpt_ready,
    .rpt_data,
    .rpt_last,
    .s_axi_awready,
    .s_axi_wready,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_bresp,
    .s_axi_arready,
    .s_axi_rvalid,
    .s_axi_rready,
    .s_axi_rdata,
    .s_axi_rresp,
    .errors(check_errors)
  );

  // Run state
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned errors = 0;
  longint      cycle = 0;
  longint      progress_cycle = 0;
  logic [31:0] random_state [4];

  // Clocks
  real period_ns = 0.941;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      {clk, aclk} = {1'b1, ~aclk};
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Result and failure handling
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && check_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in the bench, %0d in the port checks", errors, check_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("error: cycle %0d: %s", cycle, message);
    if (errors + check_errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic int unsigned pick(input int stream, input int unsigned range);
    logic [31:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return (range == 0) ? 0 : x % range;
  endfunction

  // Case vectors
  logic [263:0] items [MAX_ITEMS];
  logic [43:0]  cfg_lines [MAX_CFG];
  logic [31:0]  expect_words [MAX_WORDS];
  logic [31:0]  meta [3];
  string        case_name = "";
  int           item_count = 0;
  int           cfg_count = 0;
  int           case_reports = 0;
  bit           compare_on = 1'b0;

  // Register mirror, indexed by word address
  logic [31:0] mirror [1024];

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr & 12'hFFC)
      ID_ADDR: return 32'hFFFFFFFF;
      CTRL_ADDR: return 32'h00000107;
      STATUS_ADDR: return 32'h0000070F;
      REPORT_COUNT_ADDR: return 32'h0000FFFF;
      RANK_MASK_ADDR: return 32'h00000003;
      I1_MASK_ADDR, I2_MASK_P1_ADDR, I2_MASK_P2_ADDR: return 32'hFFFFFFFF;
      default: return (addr >= CQI_TH_ADDR && addr < CQI_TH_ADDR + 60) ? 32'h00003FFF : 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic bit writable(input logic [11:0] addr);
    case (addr & 12'hFFC)
      CTRL_ADDR, RANK_MASK_ADDR, I1_MASK_ADDR, I2_MASK_P1_ADDR, I2_MASK_P2_ADDR: return 1'b1;
      default: return addr >= CQI_TH_ADDR && addr < CQI_TH_ADDR + 60;
    endcase
  endfunction

  function automatic void reset_mirror();
    int threshold [15] = '{39, 60, 97, 154, 225, 301, 378, 490, 616, 699, 851, 999, 1158, 1310, 1422};
    for (int i = 0; i < 1024; i++)
      mirror[i] = '0;
    mirror[ID_ADDR[11:2]] = ID_VALUE;
    mirror[CTRL_ADDR[11:2]] = CTRL_RESET;
    mirror[RANK_MASK_ADDR[11:2]] = 32'h3;
    mirror[I1_MASK_ADDR[11:2]] = 32'hFFFFFFFF;
    mirror[I2_MASK_P1_ADDR[11:2]] = 32'hFFFFFFFF;
    mirror[I2_MASK_P2_ADDR[11:2]] = 32'hFFFFFFFF;
    for (int i = 0; i < 15; i++)
      mirror[CQI_TH_ADDR[11:2] + i] = threshold[i];
  endfunction

  initial reset_mirror();

  always @(posedge aclk) begin
    if (aresetn !== 1'b1)
      reset_mirror();
  end

  // Core-side bookkeeping, all counted from the last core reset
  int           refs_accepted = 0;
  int           reports_taken = 0;
  int           word_index = 0;
  int           block_until = 0;
  longint       ready_low_count = 0;
  longint       beats_accepted = 0;
  ref_record_t  ref_log [$];
  logic [31:0]  report_words [16];
  bit           report_good = 1'b1;
  logic [3:0]   events_expected = '0;
  logic [3:0]   events_known = 4'hF;
  localparam logic SNAPSHOT_AFTER_RESET = 1'b1;
  string        field_rule = "";

  // Report header and subband fields against the interface rules
  function automatic void check_fields();
    logic [31:0] header;
    logic [15:0] field;
    int flagged;
    for (int c = 0; c < 2; c++) begin
      header = report_words[8 * c];
      flagged = 0;
      for (int s = 0; s < 14; s++) begin
        field = report_words[8 * c + 1 + s / 2][16 * (s % 2) +: 16];
        if (s == 13 && field != 0)
          fail($sformatf("report %0d carrier %0d: upper half of the last word is %h", reports_taken, c, field));
        if (field[15])
          flagged++;
        if (!field[15] && field != 0)
          fail($sformatf("report %0d carrier %0d subband %0d: unflagged field %h is not zero",
                         reports_taken, c, s, field));
        if (field[14:12] != 0 || field[7:4] != 0)
          fail($sformatf("report %0d carrier %0d subband %0d: reserved bits set in %h", reports_taken, c, s, field));
      end
      if (header[31] != c[0])
        fail($sformatf("report %0d header %0d: carrier bit %b", reports_taken, c, header[31]));
      if (header[19:16] != flagged[3:0] || header[30] != (flagged != 0))
        fail($sformatf("report %0d carrier %0d: header %h disagrees with %0d flagged subbands",
                       reports_taken, c, header, flagged));
      if (!header[30] && header[28:20] != 0)
        fail($sformatf("report %0d carrier %0d: no data but rank, i1 or CQI set in %h", reports_taken, c, header));
      if (header[29] && header[28:24] != 0)
        fail($sformatf("report %0d carrier %0d: NO_CANDIDATE with rank or i1 set in %h", reports_taken, c, header));
      if (header[15:0] != reports_taken[15:0])
        fail($sformatf("report %0d carrier %0d: sequence number %0d", reports_taken, c, header[15:0]));
      if (header[29])
        events_expected[NO_CANDIDATE] = 1'b1;

      // Case rules that follow from the channel alone
      if (field_rule == "rank1" && header[30] && header[28])
        fail($sformatf("report %0d carrier %0d: rank 2 on a single-polarization path", reports_taken, c));
      if (field_rule == "even_i1" && (mirror[I1_MASK_ADDR[11:2]] & 32'hAAAAAAAA) == 0 && header[24])
        fail($sformatf("report %0d carrier %0d: odd i1 %0d under the submode 1 mask",
                       reports_taken, c, header[27:24]));
      if (field_rule == "noise_scale" && header[30] && header[28] != c)
        fail($sformatf("report %0d carrier %0d: rank %0d where the noise scale gives rank %0d",
                       reports_taken, c, header[28] + 1, c + 1));
      if (field_rule == "group15" && header[30] && (header[27:24] != 4'd15 || header[28] != (c == reports_taken)))
        fail($sformatf("report %0d carrier %0d: rank %0d i1 %0d where the paths across the wrap give rank %0d i1 15",
                       reports_taken, c, header[28] + 1, header[27:24], (c == reports_taken) + 1));
      if (field_rule == "flat") begin
        for (int s = 1; s < 13; s++) begin
          field = report_words[8 * c + 1 + s / 2][16 * (s % 2) +: 16];
          if (field[15] != report_words[8 * c + 1][15] || field[3:0] != report_words[8 * c + 1][3:0])
            fail($sformatf("report %0d carrier %0d: flat channel, subband %0d field %h against %h in subband 0",
                           reports_taken, c, s, field, report_words[8 * c + 1][15:0]));
        end
      end
    end
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic last);
    int index;
    ref_record_t record;
    if (refs_accepted == reports_taken)
      fail($sformatf("report word %h with no report due", data));
    if (last !== (word_index == 15))
      fail($sformatf("report %0d word %0d: rpt_last is %b", reports_taken, word_index, last));
    report_words[word_index] = data;
    if (compare_on) begin
      index = 16 * reports_taken + word_index;
      if (reports_taken >= case_reports) begin
        if (word_index == 0)
          fail($sformatf("report %0d is beyond the %0d of case %s", reports_taken, case_reports, case_name));
        report_good = 1'b0;
      end else if (data !== expect_words[index]) begin
        fail($sformatf("report %0d word %0d: got %h, expected %h", reports_taken, word_index, data,
                       expect_words[index]));
        report_good = 1'b0;
      end
    end
    word_index++;
    if (word_index == 16) begin
      check_fields();
      if (ref_log.size() > 0) begin
        record = ref_log.pop_front();
        if (!record.overlap && record.ready_low == ready_low_count)
          $display("FIGURE report_cycles %0d", cycle - record.cycle);
      end
      if (!compare_on)
        $display("report %0d received", reports_taken);
      else if (report_good)
        $display("report %0d matched", reports_taken);
      else
        $display("report %0d differs", reports_taken);
      events_expected[REPORT_DONE] = 1'b1;
      reports_taken++;
      word_index = 0;
      report_good = 1'b1;
    end
  endfunction

  // A reference beat that meets a running report holds ce_ready low until that report ends.
  function automatic void log_reference();
    ref_record_t record;
    record.cycle = cycle;
    record.ready_low = ready_low_count;
    record.overlap = refs_accepted > reports_taken;
    if (record.overlap)
      block_until = refs_accepted;
    ref_log.push_back(record);
    refs_accepted++;
  endfunction

  // Judge no core output before the first clock edge with rst_n low, because a netlist
  // starts from random flop values and its pin reset registers act only at that edge.
  bit core_reset_acted = 1'b0;

  // Passive monitor of the core ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rpt_ready !== 1'b1)
      ready_low_count++;

    // Reference beat waiting for the running report
    if (core_reset_acted && ce_ready === 1'b1 && reports_taken < block_until)
      fail($sformatf("ce_ready high while a reference beat waits for report %0d", reports_taken));

    // Accepted beat
    if (core_reset_acted && ce_valid === 1'b1 && ce_ready === 1'b1) begin
      progress_cycle = cycle;
      beats_accepted++;
      if (ce_subband > 12 || (ce_ref && !ce_last))
        events_expected[SIDEBAND_ERR] = 1'b1;
      if (ce_subband <= 12)
        events_known[SATURATED] = 1'b0;
      if (ce_ref && ce_last && ce_subband <= 12) begin
        log_reference();
      end
    end

    // Accepted report word
    if (core_reset_acted && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      progress_cycle = cycle;
      take_word(rpt_data, rpt_last);
    end

    // AXI handshakes count as progress too
    if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready))
      progress_cycle = cycle;

    // Core reset abandons the report and clears every flag and event
    if (rst_n !== 1'b1) begin
      core_reset_acted = 1'b1;
      if (word_index != 0)
        $display("report %0d abandoned after %0d words", reports_taken, word_index);
      word_index = 0;
      refs_accepted = 0;
      reports_taken = 0;
      block_until = 0;
      report_good = 1'b1;
      ref_log.delete();
      events_expected = '0;
      events_known = 4'hF;
    end

    // Watchdog
    if (cycle - progress_cycle > IDLE_LIMIT) begin
      fail($sformatf("no transfer on any port for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_LIMIT));
      finish_run();
    end
    if (check_errors >= ERROR_LIMIT)
      finish_run();
  end

  // Report stream back-pressure
  ready_mode_t ready_mode = READY_ALWAYS;
  int          stall_percent = 30;
  int          stall_burst = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS: next_rpt_ready = 1'b1;
      READY_HOLD: next_rpt_ready = 1'b0;
      default: begin
        if (stall_burst > 0) begin
          stall_burst--;
          next_rpt_ready = 1'b0;
        end else if (pick(READY_STREAM, 100) < 3) begin
          stall_burst = 1 + pick(READY_STREAM, 120);
          next_rpt_ready = 1'b0;
        end else begin
          next_rpt_ready = pick(READY_STREAM, 100) >= stall_percent;
        end
      end
    endcase
  end

  // AXI4-Lite master
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  int axi_response_delay = 0;

  // A write is accepted at the edge of the later of its address and data handshakes.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output bit done, output longint effect);
    bit aw_done;
    bit w_done;
    longint response_due;
    int accept_wait;
    int bready_delay;
    logic [31:0] bytes;
    if (aclk !== 1'b1)
      @(posedge aclk);
    while (axi_write_busy)
      @(posedge aclk);
    axi_write_busy = 1'b1;
    done = 1'b0;
    effect = -1;
    aw_done = 1'b0;
    w_done = 1'b0;
    response_due = -1;
    accept_wait = 0;
    bready_delay = (axi_response_delay > 0) ? pick(AXI_STREAM, axi_response_delay + 1) : 0;
    next_s_axi_awaddr = addr;
    next_s_axi_wdata = data;
    next_s_axi_wstrb = strb;
    next_s_axi_awvalid = aw_delay == 0;
    next_s_axi_wvalid = w_delay == 0;
    next_s_axi_bready = bready_delay == 0;
    for (int waited = 1; waited < 1000; waited++) begin
      @(posedge aclk);

      // Address and data
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
        next_s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
        next_s_axi_wvalid = 1'b0;
      end
      if (!aw_done && waited == aw_delay)
        next_s_axi_awvalid = 1'b1;
      if (!w_done && waited == w_delay)
        next_s_axi_wvalid = 1'b1;

      // Response, raised at the edge after acceptance and so first seen one edge later
      if (s_axi_bvalid === 1'b1 && (effect < 0 || cycle < response_due))
        fail($sformatf("write response to %h before its cycle", addr));
      if (s_axi_bvalid === 1'b1 && s_axi_bready && effect >= 0) begin
        next_s_axi_bready = 1'b0;
        done = 1'b1;
        break;
      end
      if (s_axi_bvalid !== 1'b1 && effect >= 0 && cycle >= response_due)
        fail($sformatf("no write response to %h two aclk edges after the write", addr));
      if (effect < 0 && aw_done && w_done) begin
        effect = cycle;
        response_due = cycle + 4;
        accept_wait = waited;
        if (writable(addr)) begin
          bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
          mirror[addr[11:2]] = ((mirror[addr[11:2]] & ~bytes) | (data & bytes)) & field_mask(addr);
        end
        if ((addr & 12'hFFC) == STATUS_ADDR && strb[0])
          events_expected = events_expected & ~data[3:0];
      end
      if (effect >= 0 && waited >= accept_wait + bready_delay)
        next_s_axi_bready = 1'b1;

      // Master drops its transfer in the AXI reset
      if (aresetn !== 1'b1)
        break;
    end
    if (!done && aresetn === 1'b1)
      fail($sformatf("write to %h timed out", addr));
    next_s_axi_awvalid = 1'b0;
    next_s_axi_wvalid = 1'b0;
    next_s_axi_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output bit done,
                          output longint accepted);
    int accept_wait;
    int rready_delay;
    if (aclk !== 1'b1)
      @(posedge aclk);
    while (axi_read_busy)
      @(posedge aclk);
    axi_read_busy = 1'b1;
    done = 1'b0;
    data = 'x;
    accepted = -1;
    accept_wait = 0;
    rready_delay = (axi_response_delay > 0) ? pick(AXI_STREAM, axi_response_delay + 1) : 0;
    next_s_axi_araddr = addr;
    next_s_axi_arvalid = 1'b1;
    next_s_axi_rready = rready_delay == 0;
    for (int waited = 1; waited < 1000; waited++) begin
      @(posedge aclk);
      if (s_axi_rvalid === 1'b1 && accepted < 0)
        fail($sformatf("read data for %h before its address was taken", addr));
      if (s_axi_rvalid === 1'b1 && s_axi_rready && accepted >= 0) begin
        data = s_axi_rdata;
        next_s_axi_rready = 1'b0;
        done = 1'b1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        accepted = cycle;
        accept_wait = waited;
        next_s_axi_arvalid = 1'b0;
      end
      if (accepted >= 0 && waited >= accept_wait + rready_delay)
        next_s_axi_rready = 1'b1;
      if (aresetn !== 1'b1)
        break;
    end
    if (!done && aresetn === 1'b1)
      fail($sformatf("read of %h timed out", addr));
    next_s_axi_arvalid = 1'b0;
    next_s_axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit done;
    longint effect;
    axi_write(addr, data, 4'hF, 0, 0, done, effect);
    if (!done)
      fail($sformatf("write of %h to %h not completed", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    longint accepted;
    axi_read(addr, data, done, accepted);
    if (!done)
      fail($sformatf("read of %h not completed", addr));
    else if ($isunknown(data))
      fail($sformatf("read of %h returned %h", addr, data));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & field_mask(addr)) !== (value & field_mask(addr)))
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data & field_mask(addr),
                     value & field_mask(addr)));
  endtask

  // Compare every software register with the mirror
  task automatic check_registers(input string what);
    expect_reg(ID_ADDR, ID_VALUE, what);
    for (logic [11:0] addr = CTRL_ADDR; addr <= I2_MASK_P2_ADDR; addr += 4) begin
      if (writable(addr))
        expect_reg(addr, mirror[addr[11:2]], what);
    end
    for (int i = 0; i < 15; i++)
      expect_reg(CQI_TH_ADDR + 12'(4 * i), mirror[CQI_TH_ADDR[11:2] + i], what);
  endtask

  // STATUS and REPORT_COUNT with no report running or pending
  task automatic check_idle_status(input string what);
    logic [31:0] status;
    logic [31:0] count;
    reg_read(STATUS_ADDR, status);
    reg_read(REPORT_COUNT_ADDR, count);
    if (status[BUSY] || status[SWAP_PENDING])
      fail($sformatf("%s: STATUS %h shows a report with none due", what, status));
    if ((status[3:0] & events_known) != (events_expected & events_known))
      fail($sformatf("%s: STATUS events %b, expected %b (known bits %b)", what, status[3:0], events_expected,
                     events_known));
    if (status[SNAPSHOT_SET] != (SNAPSHOT_AFTER_RESET ^ reports_taken[0]))
      fail($sformatf("%s: SNAPSHOT_SET %b after %0d reports", what, status[SNAPSHOT_SET], reports_taken));
    if (count[15:0] != reports_taken[15:0])
      fail($sformatf("%s: REPORT_COUNT %0d after %0d reports", what, count[15:0], reports_taken));
  endtask

  // Channel-estimate driver
  int gap_percent = 0;
  int gap_max = 40;
  bit stream_abort = 1'b0;
  bit stream_running = 1'b0;
  int stream_next = 0;

  task automatic offer_beat(input logic [263:0] item, output bit taken);
    next_ce_data = item[255:0];
    next_ce_subband = item[259:256];
    next_ce_carrier = item[261];
    next_ce_last = item[262];
    next_ce_ref = item[263];
    next_ce_valid = 1'b1;
    do
      @(posedge clk);
    while (ce_ready !== 1'b1 && !stream_abort);
    taken = ce_ready === 1'b1;
  endtask

  // A register write inside the stream waits until no report runs or waits to start. STATUS
  // alone is not enough, because BUSY rises only after the reference beat's own folds, so the
  // write also waits for the monitor to count the last beat.
  task automatic in_stream_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] status;
    int polls;
    @(posedge clk);
    while (refs_accepted != reports_taken && !stream_abort)
      @(posedge clk);
    status = '1;
    for (polls = 0; polls < 200 && !stream_abort && (status[BUSY] || status[SWAP_PENDING]); polls++)
      reg_read(STATUS_ADDR, status);
    if (polls == 200)
      fail($sformatf("STATUS stays %h with no report due", status));
    if (!stream_abort)
      reg_write(addr, data);
  endtask

  task automatic play_items(input int stop);
    bit taken;
    while (stream_next < stop && !stream_abort) begin
      if (items[stream_next][260]) begin
        next_ce_valid = 1'b0;
        in_stream_write(items[stream_next][43:32], items[stream_next][31:0]);
        taken = !stream_abort;
      end else begin
        if (gap_percent > 0 && pick(GAP_STREAM, 100) < gap_percent) begin
          next_ce_valid = 1'b0;
          repeat (1 + pick(GAP_STREAM, gap_max))
            @(posedge clk);
        end
        offer_beat(items[stream_next], taken);
      end
      if (taken)
        stream_next++;
    end
    if (!stream_abort)
      next_ce_valid = 1'b0;
    stream_running = 1'b0;
  endtask

  // Mark the driver running before the fork, because the forked task starts only when the
  // caller waits, and a wait_stream in the same time step would otherwise return at once.
  task automatic start_stream(input int first, input int stop);
    if (stream_running)
      fail($sformatf("stream from item %0d started while item %0d is playing", first, stream_next));
    stream_abort = 1'b0;
    stream_running = 1'b1;
    stream_next = first;
    fork
      play_items(stop);
    join_none
  endtask

  // Stop the driver at once, leaving its beat on the stream
  task automatic abort_stream();
    stream_abort = 1'b1;
    while (stream_running)
      @(posedge clk);
  endtask

  // Case files and playback
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    foreach (meta[i])
      meta[i] = '0;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".beats.hex"}) ||
        !file_exists({base, ".cfg.hex"}) || !file_exists({base, ".expect.hex"})) begin
      fail($sformatf("vectors of case %s are missing", name));
      finish_run();
      return;
    end
    $readmemh({base, ".meta.hex"}, meta);
    if (meta[0] > MAX_ITEMS || meta[1] > MAX_CFG || 16 * meta[2] > MAX_WORDS || meta[0] == 0) begin
      fail($sformatf("case %s: %0d items, %0d cfg lines and %0d reports do not fit the bench", name, meta[0],
                     meta[1], meta[2]));
      finish_run();
      return;
    end
    $readmemh({base, ".beats.hex"}, items);
    if (meta[1] > 0)
      $readmemh({base, ".cfg.hex"}, cfg_lines);
    if (meta[2] > 0)
      $readmemh({base, ".expect.hex"}, expect_words);
    case_name = name;
    item_count = meta[0];
    cfg_count = meta[1];
    case_reports = meta[2];
  endtask

  // A case starts after a core reset, so report numbers count from zero.
  task automatic begin_case(input string name);
    load_case(name);
    if (refs_accepted != 0 || reports_taken != 0)
      fail($sformatf("case %s started without a core reset", name));
    compare_on = 1'b1;
    $display("case %s started: %0d items, %0d cfg writes, %0d reports", name, item_count, cfg_count,
             case_reports);
  endtask

  task automatic write_cfg();
    for (int i = 0; i < cfg_count; i++)
      reg_write(cfg_lines[i][43:32], cfg_lines[i][31:0]);
  endtask

  task automatic finish_case();
    while (stream_running || reports_taken < case_reports)
      @(posedge clk);
    repeat (200)
      @(posedge clk);
    if (reports_taken != case_reports)
      fail($sformatf("case %s: %0d reports, expected %0d", case_name, reports_taken, case_reports));
    check_idle_status({"end of ", case_name});
    $display("case %s done: %0d reports", case_name, reports_taken);
    compare_on = 1'b0;
  endtask

  task automatic run_case(input string name);
    begin_case(name);
    write_cfg();
    start_stream(0, item_count);
    finish_case();
  endtask

  // Resets
  task automatic power_up(input int core_cycles, input int axi_cycles);
    fork
      begin
        repeat (core_cycles)
          @(posedge clk);
        next_rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles)
          @(posedge aclk);
        next_aresetn = 1'b1;
      end
    join
    $display("reset released after %0d clk and %0d aclk cycles", core_cycles, axi_cycles);
    repeat (2)
      @(posedge aclk);
  endtask

  task automatic core_reset(input int cycles);
    next_rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    next_rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    if (aclk !== 1'b1)
      @(posedge aclk);
    next_aresetn = 1'b0;
    repeat (cycles)
      @(posedge aclk);
    next_aresetn = 1'b1;
  endtask

  task automatic both_resets();
    if (aclk !== 1'b1)
      @(posedge aclk);
    fork
      core_reset(2);
      axi_reset(2);
    join
    $display("both resets pulsed at their minimum lengths");
  endtask

  // Dropped beat, which only raises SIDEBAND_ERR
  task automatic offer_dropped_beat(output longint accepted);
    next_ce_data = '0;
    next_ce_subband = 4'd15;
    next_ce_carrier = 1'b0;
    next_ce_last = 1'b0;
    next_ce_ref = 1'b0;
    next_ce_valid = 1'b1;
    do
      @(posedge clk);
    while (ce_ready !== 1'b1);
    accepted = cycle;
    next_ce_valid = 1'b0;
  endtask

  task automatic raise_sideband_error();
    logic [31:0] status;
    longint accepted;
    offer_dropped_beat(accepted);
    status = '0;
    for (int polls = 0; polls < 20 && !status[SIDEBAND_ERR]; polls++)
      reg_read(STATUS_ADDR, status);
    if (!status[SIDEBAND_ERR])
      fail("a beat on subband 15 did not set SIDEBAND_ERR");
  endtask

  // Sustained two-carrier workload, never stalled
  task automatic test_workload();
    power_up(6, 3);
    check_idle_status("after reset");
    check_registers("after reset");
    run_case("workload");
  endtask

  // Random beat gaps, report back-pressure and slow AXI responses
  task automatic test_backpressure();
    power_up(6, 3);
    check_idle_status("after reset");
    gap_percent = 25;
    ready_mode = READY_RANDOM;
    stall_percent = 40;
    axi_response_delay = 4;
    run_case("workload");
  endtask

  // Core reset with an AXI read during it, leaving the stream's beat offered
  task automatic core_reset_midstream(input int cycles);
    logic [31:0] count_before;
    count_before = reports_taken;
    abort_stream();
    fork
      begin
        logic [31:0] status;
        logic [31:0] count;
        bit done;
        longint accepted;
        axi_read(STATUS_ADDR, status, done, accepted);
        if (!done || $isunknown(status))
          fail($sformatf("STATUS read in the core reset gave %h", status));
        axi_read(REPORT_COUNT_ADDR, count, done, accepted);
        if (!done || $isunknown(count) || (count[15:0] != 0 && count[15:0] != count_before[15:0]))
          fail($sformatf("REPORT_COUNT read in the core reset gave %h", count));
      end
    join_none
    core_reset(cycles);
    $display("core reset for %0d cycles", cycles);
  endtask

  task automatic wait_stream();
    while (stream_running)
      @(posedge clk);
  endtask

  task automatic test_rst_core();
    int cut_beats;
    int run_end;
    int stall_word;
    power_up(6, 3);
    check_idle_status("after reset");
    begin_case("workload");
    write_cfg();
    start_stream(0, item_count);

    // Reset 1 to 15 beats into a 16-beat run of carrier 0, at a random phase of the beat slot
    cut_beats = 16 * (1 + pick(TEST_STREAM, 11));
    cut_beats = cut_beats + 1 + pick(TEST_STREAM, 14);
    while (beats_accepted < cut_beats)
      @(posedge clk);
    repeat (pick(TEST_STREAM, 18))
      @(posedge clk);
    core_reset_midstream(2);

    // The rest of the cut run starts in the first cycle after the reset and must leave its flag clear,
    // so the restarted case still gives the expected reports.
    run_end = stream_next;
    while (run_end < item_count && !items[run_end][260] && !items[run_end - 1][262] &&
           items[run_end][261:256] == items[stream_next - 1][261:256])
      run_end++;
    $display("core reset in accumulation after %0d beats, %0d beats of the cut run follow", stream_next,
             run_end - stream_next);
    start_stream(stream_next, run_end);
    wait_stream();
    check_idle_status("after the core reset in accumulation");
    check_registers("after the core reset in accumulation");
    start_stream(0, item_count);

    // Reset while a report word is stalled
    while (refs_accepted < 1)
      @(posedge clk);
    stall_word = 1 + pick(TEST_STREAM, 14);
    while (word_index < stall_word)
      @(posedge clk);
    ready_mode = READY_HOLD;
    repeat (4)
      @(posedge clk);
    $display("core reset in report 0 at word %0d", word_index);
    core_reset_midstream(2 + pick(TEST_STREAM, 3));
    start_stream(0, item_count);
    ready_mode = READY_ALWAYS;
    check_idle_status("after the core reset in a report");
    check_registers("after the core reset in a report");

    // Clean run of the whole case
    finish_case();
  endtask

  // AXI reset with a read in flight, then the first access in the first cycle after it
  bit poll_stop = 1'b0;

  task automatic axi_reset_midtraffic();
    int count_before;
    logic [31:0] count;
    poll_stop = 1'b0;
    fork
      begin
        logic [31:0] status;
        bit done;
        longint accepted;
        while (!poll_stop) begin
          axi_read(STATUS_ADDR, status, done, accepted);
          @(posedge aclk);
        end
      end
    join_none
    repeat (3 + pick(TEST_STREAM, 6))
      @(posedge clk);
    poll_stop = 1'b1;
    count_before = reports_taken;
    axi_reset(2);
    $display("AXI reset with %0d beats and %0d report words taken", beats_accepted, 16 * reports_taken + word_index);
    check_registers("after the AXI reset");
    reg_read(REPORT_COUNT_ADDR, count);
    if (count[15:0] != count_before[15:0] && count[15:0] != reports_taken[15:0])
      fail($sformatf("REPORT_COUNT %0d after the AXI reset, %0d reports taken", count[15:0], reports_taken));
    write_cfg();
  endtask

  task automatic test_rst_axi();
    power_up(6, 3);
    check_idle_status("after reset");
    begin_case("workload");
    write_cfg();
    start_stream(0, item_count);

    // While report 0 runs, which keeps the configuration it copied
    while (refs_accepted < 1)
      @(posedge clk);
    repeat (100 + pick(TEST_STREAM, 1000))
      @(posedge clk);
    axi_reset_midtraffic();

    // Between reports, where the core events must survive
    while (reports_taken < 1)
      @(posedge clk);
    repeat (100 + pick(TEST_STREAM, 1000))
      @(posedge clk);
    axi_reset_midtraffic();
    if (refs_accepted == reports_taken)
      check_idle_status("after the AXI reset between reports");
    finish_case();
  endtask

  // Both resets at exactly their minimum lengths
  task automatic test_rst_both();
    power_up(2, 2);
    check_idle_status("after minimum-length resets");
    check_registers("after minimum-length resets");
    run_case("dr02_single_pol");

    // Both resets together in mid-traffic
    both_resets();
    check_idle_status("after both resets");
    begin_case("dr02_single_pol");
    write_cfg();
    start_stream(0, item_count);
    while (refs_accepted < 1)
      @(posedge clk);
    repeat (pick(TEST_STREAM, 3000))
      @(posedge clk);
    $display("both resets in mid-traffic, %0d report words taken", word_index);
    abort_stream();
    both_resets();
    check_idle_status("after both resets in mid-traffic");
    check_registers("after both resets in mid-traffic");
    write_cfg();
    start_stream(0, item_count);
    finish_case();

    // Core reset alone at its minimum length while the last word of a report is stalled
    both_resets();
    begin_case("dr02_single_pol");
    write_cfg();
    hold_last_word = 1'b1;
    start_stream(0, item_count);
    while (word_index < 15)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    if (rpt_valid !== 1'b1 || rpt_last !== 1'b1)
      fail($sformatf("last word of report 0 not held: rpt_valid %b rpt_last %b", rpt_valid, rpt_last));
    $display("core reset with the last word of report 0 stalled");
    abort_stream();
    core_reset(2);
    hold_last_word = 1'b0;
    check_idle_status("after the core reset on the last word");
    start_stream(0, item_count);
    finish_case();
  endtask

  // One reset pulse at a given core cycle of a register write
  task automatic xfer_reset_once(input bit clear_status, input bit axi_domain, input int phase,
                                 output bit kept);
    logic [31:0] data;
    bit done;
    longint effect;
    if (clear_status)
      raise_sideband_error();
    else
      reg_write(CTRL_ADDR, 32'h3);
    if (aclk !== 1'b1)
      @(posedge aclk);
    fork
      begin
        if (clear_status)
          axi_write(STATUS_ADDR, 32'h1 << SIDEBAND_ERR, 4'hF, 0, 0, done, effect);
        else
          axi_write(CTRL_ADDR, 32'h5, 4'hF, 0, 0, done, effect);
      end
      begin
        repeat (phase)
          @(posedge clk);
        if (axi_domain) begin
          next_aresetn = 1'b0;
          repeat (4)
            @(posedge clk);
          next_aresetn = 1'b1;
        end else begin
          core_reset(2);
        end
      end
    join
    repeat (6)
      @(posedge clk);

    // Values after the reset
    if (!axi_domain && !done)
      fail($sformatf("write not completed across a core reset at phase %0d", phase));
    if (clear_status) begin
      reg_read(STATUS_ADDR, data);
      kept = data[SIDEBAND_ERR];
      if (!axi_domain && data[3:0] != 0)
        fail($sformatf("STATUS events %b after a core reset at phase %0d", data[3:0], phase));
      if (axi_domain && effect < 0 && !kept)
        fail($sformatf("SIDEBAND_ERR cleared by a write the AXI reset cut off at phase %0d", phase));
    end else begin
      reg_read(CTRL_ADDR, data);
      kept = (data & 32'h107) == 32'h5;
      if (axi_domain && (data & 32'h107) != CTRL_RESET)
        fail($sformatf("CTRL %h after an AXI reset at phase %0d", data, phase));
      if (!axi_domain && !kept)
        fail($sformatf("CTRL %h after a core reset at phase %0d, expected 5", data, phase));
    end
  endtask

  task automatic test_xfer_reset();
    string kept_list;
    bit kept;
    power_up(6, 3);
    check_idle_status("after reset");
    for (int clear_status = 0; clear_status < 2; clear_status++) begin
      for (int axi_domain = 1; axi_domain >= 0; axi_domain--) begin
        kept_list = "";
        for (int phase = 0; phase < 14; phase++) begin
          xfer_reset_once(clear_status[0], axi_domain[0], phase, kept);
          kept_list = {kept_list, kept ? "1" : "0"};
        end
        $display("%s swept across %s, new value kept by phase: %s",
                 clear_status ? "STATUS clear" : "CTRL write", axi_domain ? "aresetn" : "rst_n", kept_list);
      end
    end

    // Defined state afterwards: registers, events and a whole case
    reg_write(CTRL_ADDR, CTRL_RESET);
    reg_write(STATUS_ADDR, 32'hF);
    check_registers("after the reset sweeps");
    check_idle_status("after the reset sweeps");
    run_case("dr07_nodata");
  endtask

  // Codebook cases, each from a reset of both domains
  task automatic test_codebook();
    power_up(6, 3);
    check_idle_status("after reset");
    field_rule = "rank1";
    run_case("dr02_single_pol");
    both_resets();
    check_idle_status("after both resets");
    field_rule = "even_i1";
    run_case("dr03_submode1");
    both_resets();
    check_idle_status("after both resets");
    field_rule = "flat";
    run_case("dr04_flat");
    field_rule = "";
    both_resets();
    check_idle_status("after both resets");
    run_case("cophase_ties");
    both_resets();
    check_idle_status("after both resets");
    field_rule = "noise_scale";
    run_case("noise_scale");
    both_resets();
    check_idle_status("after both resets");
    field_rule = "group15";
    run_case("group15_wrap");
    field_rule = "";
  endtask

  // Reference beat while a stalled report runs
  task automatic test_ref_during_report();
    logic [31:0] status;
    logic [31:0] count;
    power_up(6, 3);
    check_idle_status("after reset");
    begin_case("dr07_nodata");
    write_cfg();
    ready_mode = READY_HOLD;
    start_stream(0, item_count);
    while (refs_accepted < 2)
      @(posedge clk);
    repeat (50)
      @(posedge clk);
    reg_read(STATUS_ADDR, status);
    reg_read(REPORT_COUNT_ADDR, count);
    if (!status[BUSY] || !status[SWAP_PENDING] || status[SNAPSHOT_SET] == SNAPSHOT_AFTER_RESET)
      fail($sformatf("STATUS %h with a reference beat waiting for report 0", status));
    if (count[15:0] != 0)
      fail($sformatf("REPORT_COUNT %0d before report 0 ends", count[15:0]));
    $display("second reference beat waits for report 0, STATUS %h", status);
    repeat (300)
      @(posedge clk);

    // Release with back-pressure; the swap follows report 0 at once
    ready_mode = READY_RANDOM;
    stall_percent = 50;
    while (reports_taken < 1)
      @(posedge clk);
    repeat (100)
      @(posedge clk);
    reg_read(STATUS_ADDR, status);
    if (reports_taken == 1 && refs_accepted == 2 &&
        (!status[BUSY] || status[SWAP_PENDING] || status[SNAPSHOT_SET] != SNAPSHOT_AFTER_RESET))
      fail($sformatf("STATUS %h after report 0, report 1 should run", status));
    finish_case();
  endtask

  task automatic test_nodata();
    power_up(6, 3);
    check_idle_status("after reset");
    run_case("dr07_nodata");
  endtask

  // The second occasion clamps one subband at both 32-bit limits.
  task automatic test_fullscale();
    logic [31:0] status;
    power_up(6, 3);
    check_idle_status("after reset");
    run_case("dr08_fullscale");
    reg_read(STATUS_ADDR, status);
    if (!status[SATURATED])
      fail($sformatf("SATURATED clear after clamping folds, STATUS %h", status));
  endtask

  // Status event raised in each core cycle around a W1C clear
  task automatic test_status_clear();
    logic [31:0] status;
    bit done;
    longint effect;
    longint accepted;
    int offset [20];
    bit kept [20];
    string line;
    logic [11:0] other_addresses [5] = '{ID_ADDR, REPORT_COUNT_ADDR, RANK_MASK_ADDR, I1_MASK_ADDR, 12'h020};
    power_up(6, 3);
    check_idle_status("after reset");

    // Clears that must leave the event
    raise_sideband_error();
    axi_write(STATUS_ADDR, 32'hF, 4'h0, 0, 0, done, effect);
    axi_write(STATUS_ADDR, 32'h0, 4'hF, 0, 0, done, effect);
    axi_write(STATUS_ADDR, 32'hD, 4'hF, 0, 0, done, effect);
    reg_read(STATUS_ADDR, status);
    if (!status[SIDEBAND_ERR])
      fail($sformatf("SIDEBAND_ERR lost to a write that did not clear it, STATUS %h", status));

    // Write ones elsewhere right after a STATUS write, data ahead of the address, so the
    // data is held while the last address taken is still STATUS
    foreach (other_addresses[i]) begin
      axi_write(STATUS_ADDR, 32'h0, 4'hF, 0, 0, done, effect);
      axi_write(other_addresses[i], 32'hFFFFFFFF, 4'hF, 3, 0, done, effect);
      reg_read(STATUS_ADDR, status);
      if (!status[SIDEBAND_ERR])
        fail($sformatf("SIDEBAND_ERR cleared by a write to %h, STATUS %h", other_addresses[i], status));
    end
    reg_write(STATUS_ADDR, 32'h1 << SIDEBAND_ERR);
    reg_read(STATUS_ADDR, status);
    if (status[SIDEBAND_ERR])
      fail("SIDEBAND_ERR not cleared by its W1C");

    // Sweep the dropped beat across the clear
    for (int phase = 0; phase < 20; phase++) begin
      reg_write(STATUS_ADDR, 32'hF);
      repeat (40)
        @(posedge clk);
      if (aclk !== 1'b1)
        @(posedge aclk);
      fork
        begin
          repeat (4)
            @(posedge aclk);
          axi_write(STATUS_ADDR, 32'h1 << SIDEBAND_ERR, 4'hF, 0, 0, done, effect);
        end
        begin
          repeat (phase)
            @(posedge clk);
          offer_dropped_beat(accepted);
        end
      join
      repeat (20)
        @(posedge clk);
      reg_read(STATUS_ADDR, status);
      offset[phase] = int'(accepted - effect);
      kept[phase] = status[SIDEBAND_ERR];
    end

    // Later events must never be lost where earlier ones survived
    line = "";
    for (int a = 0; a < 20; a++) begin
      line = {line, $sformatf(" %0d:%s", offset[a], kept[a] ? "kept" : "cleared")};
      for (int b = 0; b < 20; b++) begin
        if (offset[b] > offset[a] && kept[a] && !kept[b])
          fail($sformatf("event %0d cycles after the clear lost, one at %0d kept", offset[b], offset[a]));
        if (offset[b] == offset[a] && kept[a] != kept[b])
          fail($sformatf("two events at offset %0d from the clear ended differently", offset[a]));
      end
    end
    $display("beat acceptance minus clear cycle, and the event:%s", line);
    if (!kept[19] || kept[0])
      fail("the sweep did not cross the clear");
    reg_write(STATUS_ADDR, 32'hF);
    check_idle_status("after the sweep");
  endtask

  // Register map rules and the configuration cases
  task automatic test_config();
    logic [31:0] data;
    logic [31:0] old_value;
    bit done;
    bit read_done;
    longint effect;
    longint accepted;
    int same_cycle;
    logic [11:0] unlisted [6] = '{12'h020, 12'h03C, 12'h07C, 12'h080, 12'h800, 12'hFFC};
    power_up(6, 3);
    axi_response_delay = 4;
    check_idle_status("after reset");
    check_registers("after reset");

    // Unlisted addresses read as zero and ignore writes
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFFFFFF);
      expect_reg(unlisted[i], 32'h0, "unlisted address");
    end

    // Read-only registers and bits ignore writes
    reg_write(ID_ADDR, 32'h0);
    reg_write(REPORT_COUNT_ADDR, 32'hFFFF);
    reg_write(STATUS_ADDR, 32'h700);
    check_idle_status("after writes to read-only bits");

    // Field widths
    reg_write(CTRL_ADDR, 32'hFFFFFFFF);
    reg_write(RANK_MASK_ADDR, 32'hFFFFFFFF);
    reg_write(CQI_TH_ADDR, 32'hFFFFFFFF);
    reg_write(CQI_TH_ADDR + 12'd56, 32'h0);
    check_registers("after writes of all ones");

    // Byte strobes on every writable register
    for (logic [11:0] addr = CTRL_ADDR; addr < CQI_TH_ADDR + 60; addr += 4) begin
      if (writable(addr)) begin
        axi_write(addr, 32'h0, 4'b0001, 0, 0, done, effect);
        axi_write(addr, 32'hFFFFFFFF, 4'b1110, 0, 0, done, effect);
        axi_write(addr, 32'h5A5A5A5A, 4'b0000, 0, 0, done, effect);
      end
    end
    check_registers("after writes with byte strobes");

    // Byte strobes and ignored address bits
    axi_write(I1_MASK_ADDR, 32'h12345678, 4'b0101, 0, 0, done, effect);
    axi_write(I1_MASK_ADDR + 12'd3, 32'hA5A5A5A5, 4'b1010, 0, 0, done, effect);
    expect_reg(I1_MASK_ADDR + 12'd2, 32'hA534A578, "byte strobes");

    // Address and data in either order
    axi_write(I2_MASK_P1_ADDR, 32'h0F0F1234, 4'hF, 0, 3, done, effect);
    expect_reg(I2_MASK_P1_ADDR, 32'h0F0F1234, "address before data");
    axi_write(I2_MASK_P1_ADDR, 32'h4321F0F0, 4'hF, 3, 0, done, effect);
    expect_reg(I2_MASK_P1_ADDR, 32'h4321F0F0, "data before address");

    // A read taken with a write returns the value before it
    same_cycle = 0;
    for (int delay = 0; delay < 4; delay++) begin
      old_value = mirror[I2_MASK_P2_ADDR[11:2]];
      fork
        axi_write(I2_MASK_P2_ADDR, 32'h00010001 << delay, 4'hF, 0, 0, done, effect);
        begin
          repeat (delay / 2)
            @(posedge aclk);
          axi_read(I2_MASK_P2_ADDR, data, read_done, accepted);
        end
      join
      if (accepted == effect) begin
        same_cycle++;
        if (data !== old_value)
          fail($sformatf("read taken with a write returned %h, expected the old %h", data, old_value));
      end else if (accepted > effect && data !== (32'h00010001 << delay)) begin
        fail($sformatf("read after a write returned %h, expected %h", data, 32'h00010001 << delay));
      end
    end
    $display("register map checked, %0d reads taken in the cycle of a write", same_cycle);

    // Back to reset values, then the configuration cases
    both_resets();
    check_registers("after both resets");
    run_case("cfg_hold");
    both_resets();
    run_case("avg_k");
    both_resets();
    run_case("sideband");
    both_resets();
    run_case("masks_none");
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * i + 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "rst_core": test_rst_core();
      "rst_axi": test_rst_axi();
      "rst_both": test_rst_both();
      "xfer_reset": test_xfer_reset();
      "codebook": test_codebook();
      "ref_during_report": test_ref_during_report();
      "nodata": test_nodata();
      "fullscale": test_fullscale();
      "status_clear": test_status_clear();
      "config": test_config();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
