// Front end and register block testbench

`timescale 1ps / 1ps

module csi_front_tb;

  localparam int CLK_HALF  = 471;
  localparam int SUBBANDS  = 26;
  localparam int ENTRIES   = 36;
  localparam int MAX_SNAPS = 16;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_REPORT_COUNT = 12'h00C;
  localparam logic [11:0] A_RANK_MASK    = 12'h010;
  localparam logic [11:0] A_I1_MASK      = 12'h014;
  localparam logic [11:0] A_I2_MASK_P1   = 12'h018;
  localparam logic [11:0] A_I2_MASK_P2   = 12'h01C;
  localparam logic [11:0] A_CQI_TH1      = 12'h040;

  localparam int TH_RESET [15] = '{39, 60, 97, 154, 225, 301, 378, 490, 616, 699, 851, 999, 1158, 1310, 1422};

  // Clocks with rising edges aligned
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
      if (clk)
        aclk = ~aclk;
    end
  end

  logic rst = 1'b1;
  logic arst = 1'b1;
  logic scan_en = 1'b0;

  // Channel estimates
  logic         ce_valid = 1'b0;
  logic         ce_ready;
  logic [255:0] ce_data = '0;
  logic         ce_carrier = 1'b0;
  logic [3:0]   ce_subband = '0;
  logic         ce_last = 1'b0;
  logic         ce_ref = 1'b0;

  // Snapshot port and report handshake
  logic         snap_rd_req = 1'b0;
  logic [7:0]   snap_rd_addr = '0;
  logic [255:0] snap_rd_data;
  logic [25:0]  snap_flags;
  logic         report_start;
  logic         report_done = 1'b0;
  logic         no_candidate_event = 1'b0;

  // Front end to registers
  logic [2:0]   cfg_k;
  logic         occasion_start;
  logic         sideband_event;
  logic         saturation_event;
  logic         busy;
  logic         swap_pending;
  logic         snapshot_set;

  // Core copies
  logic [1:0]   cfg_rank_mask;
  logic [31:0]  cfg_i1_mask;
  logic [31:0]  cfg_i2_mask_p1;
  logic [31:0]  cfg_i2_mask_p2;
  logic [209:0] cfg_cqi_th;
  logic [15:0]  report_seq;

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  csi_front u_front (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (rst),
    .scan_en          (scan_en),
    .ce_valid         (ce_valid),
    .ce_ready         (ce_ready),
    .ce_data          (ce_data),
    .ce_carrier       (ce_carrier),
    .ce_subband       (ce_subband),
    .ce_last          (ce_last),
    .ce_ref           (ce_ref),
    .snap_rd_req      (snap_rd_req),
    .snap_rd_addr     (snap_rd_addr),
    .snap_rd_data     (snap_rd_data),
    .snap_flags       (snap_flags),
    .report_start     (report_start),
    .report_done      (report_done),
    .cfg_k            (cfg_k),
    .occasion_start   (occasion_start),
    .sideband_event   (sideband_event),
    .saturation_event (saturation_event),
    .busy             (busy),
    .swap_pending     (swap_pending),
    .snapshot_set     (snapshot_set)
  );

  csi_regs u_regs (
    .clk                (clk),
    .aclk               (aclk),
    .rst                (rst),
    .arst               (arst),
    .port_arst          (arst),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .occasion_start     (occasion_start),
    .report_start       (report_start),
    .report_done        (report_done),
    .sideband_event     (sideband_event),
    .saturation_event   (saturation_event),
    .no_candidate_event (no_candidate_event),
    .busy               (busy),
    .swap_pending       (swap_pending),
    .snapshot_set       (snapshot_set),
    .cfg_k              (cfg_k),
    .cfg_rank_mask      (cfg_rank_mask),
    .cfg_i1_mask        (cfg_i1_mask),
    .cfg_i2_mask_p1     (cfg_i2_mask_p1),
    .cfg_i2_mask_p2     (cfg_i2_mask_p2),
    .cfg_cqi_th         (cfg_cqi_th),
    .report_seq         (report_seq)
  );

  int errors = 0;
  int checks = 0;
  int trace = 0;

  function automatic void fail(input string what);
    errors++;
    $display("FAIL at %0t ps: %s", $time, what);
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint want);
    checks++;
    if (got != want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  // Reference fold from the specification

  int          m_re [2][SUBBANDS][ENTRIES];
  int          m_im [2][SUBBANDS][ENTRIES];
  bit          m_flags [2][SUBBANDS];
  int          m_acc;
  bit          m_run_open;
  int          m_run_band;
  bit          m_run_average;
  int          m_run_beats;
  bit          m_in_occasion;
  int          m_k;
  bit [3:0]    m_events;
  int          m_report_count;

  // Shadow of the software registers and of the core copies
  int          r_avg_k;
  bit          r_hold;
  bit [1:0]    r_rank_mask;
  bit [31:0]   r_i1, r_i2_p1, r_i2_p2;
  int          r_th [15];
  bit [1:0]    c_rank_mask;
  bit [31:0]   c_i1, c_i2_p1, c_i2_p2;
  int          c_th [15];

  // Snapshots expected at each report start
  int          s_re [MAX_SNAPS][SUBBANDS][ENTRIES];
  int          s_im [MAX_SNAPS][SUBBANDS][ENTRIES];
  bit [25:0]   s_flags [MAX_SNAPS];
  int          snaps_made = 0;
  int          snaps_checked = 0;

  function automatic int entry_port_p(input int entry);
    int index = 0;
    for (int p = 0; p < 8; p++)
      for (int q = p; q < 8; q++) begin
        if (index == entry)
          return p;
        index++;
      end
    return 0;
  endfunction

  function automatic int entry_port_q(input int entry);
    int index = 0;
    for (int p = 0; p < 8; p++)
      for (int q = p; q < 8; q++) begin
        if (index == entry)
          return q;
        index++;
      end
    return 0;
  endfunction

  function automatic longint sat32(input longint value, inout bit clamped);
    if (value > 64'sd2147483647) begin
      clamped = 1'b1;
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      clamped = 1'b1;
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic longint fold_one(input longint r, input longint p, input bit average,
                                      input bit first, input int shift, input int k);
    if (!average)
      return first ? (p >>> shift) : r + (p >>> shift);
    if (first)
      return r - (r >>> k) + (p >>> (shift + k));
    return r + (p >>> (shift + k));
  endfunction

  function automatic void model_reset_core();
    for (int b = 0; b < SUBBANDS; b++) begin
      m_flags[0][b] = 1'b0;
      m_flags[1][b] = 1'b0;
    end
    m_acc          = 0;
    m_run_open     = 1'b0;
    m_in_occasion  = 1'b0;
    m_k            = 2;
    m_events       = '0;
    m_report_count = 0;
    c_rank_mask    = 2'b11;
    c_i1           = '1;
    c_i2_p1        = '1;
    c_i2_p2        = '1;
    for (int i = 0; i < 15; i++)
      c_th[i] = TH_RESET[i];
  endfunction

  function automatic void model_reset_axi();
    r_avg_k     = 2;
    r_hold      = 1'b0;
    r_rank_mask = 2'b11;
    r_i1        = '1;
    r_i2_p1     = '1;
    r_i2_p2     = '1;
    for (int i = 0; i < 15; i++)
      r_th[i] = TH_RESET[i];
  endfunction

  function automatic void model_beat(input logic [255:0] data, input int carrier, input int subband,
                                     input bit last, input bit is_ref);
    int  band;
    bit  first;
    int  shift;
    int  n_s;
    bit  clamped = 1'b0;
    if (subband > 12) begin
      m_events[1] = 1'b1;
      return;
    end
    if (is_ref && !last) begin
      m_events[1] = 1'b1;
      is_ref = 1'b0;
    end
    if (!m_in_occasion) begin
      if (!r_hold)
        m_k = r_avg_k;
      m_in_occasion = 1'b1;
    end
    band  = 13 * carrier + subband;
    first = !(m_run_open && m_run_band == band);
    if (first) begin
      m_run_average = m_flags[m_acc][band];
      m_run_beats   = 0;
    end
    m_run_open = 1'b1;
    m_run_band = band;
    shift = (subband == 12) ? 4 : 5;
    n_s   = (subband == 12) ? 8 : 16;
    for (int e = 0; e < ENTRIES; e++) begin
      int     p = entry_port_p(e);
      int     q = entry_port_q(e);
      longint ip = longint'($signed(data[32*p+16 +: 16]));
      longint qp = longint'($signed(data[32*p +: 16]));
      longint iq = longint'($signed(data[32*q+16 +: 16]));
      longint qq = longint'($signed(data[32*q +: 16]));
      longint p_re = ip * iq + qp * qq;
      longint p_im = qp * iq - ip * qq;
      m_re[m_acc][band][e] = int'(sat32(fold_one(longint'(m_re[m_acc][band][e]), p_re, m_run_average, first, shift, m_k), clamped));
      m_im[m_acc][band][e] = int'(sat32(fold_one(longint'(m_im[m_acc][band][e]), p_im, m_run_average, first, shift, m_k), clamped));
    end
    if (clamped)
      m_events[2] = 1'b1;
    m_run_beats++;
    if (m_run_beats == n_s)
      m_flags[m_acc][band] = 1'b1;
    if (last) begin
      m_in_occasion = 1'b0;
      m_run_open    = 1'b0;
    end
    if (is_ref) begin
      if (snaps_made >= MAX_SNAPS)
        $fatal(1, "too many reports for the bench");
      for (int b = 0; b < SUBBANDS; b++) begin
        s_flags[snaps_made][b] = m_flags[m_acc][b];
        for (int e = 0; e < ENTRIES; e++) begin
          s_re[snaps_made][b][e] = m_re[m_acc][b][e];
          s_im[snaps_made][b][e] = m_im[m_acc][b][e];
        end
      end
      snaps_made++;
      m_acc = 1 - m_acc;
      for (int b = 0; b < SUBBANDS; b++)
        m_flags[m_acc][b] = 1'b0;
    end
  endfunction

  // Beat driver and stream checks

  int   cycle = 0;
  int   last_take = -100;
  int   ref_take = -1;
  int   beats_sent = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Beats are taken at most once in 18 cycles
  always @(negedge clk) begin
    if (ce_valid && ce_ready) begin
      checks++;
      if (cycle - last_take < 18)
        fail($sformatf("beats taken %0d cycles apart", cycle - last_take));
      last_take = cycle;
    end
    if (rst && ce_ready)
      fail("ce_ready high in core reset");
    if (arst && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("AXI handshake high in AXI reset");
  end

  // No control output is unknown once reset has acted
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (!rst)
      reset_done <= 1'b1;
    if (reset_done && $isunknown({ce_ready, report_start, occasion_start, sideband_event, saturation_event,
                                  busy, swap_pending, snapshot_set, snap_flags, cfg_k, cfg_rank_mask,
                                  cfg_i1_mask, cfg_i2_mask_p1, cfg_i2_mask_p2, cfg_cqi_th, report_seq,
                                  s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                                  s_axi_bresp, s_axi_rresp, s_axi_rdata}))
      fail("unknown value on a control output");
  end

  int beat_delay_max = 0;

  task automatic send_beat(input logic [255:0] data, input int carrier, input int subband,
                           input bit last, input bit is_ref);
    @(negedge clk);
    // Offer some beats a few cycles after ready rises, to start them on either cycle parity
    if (beat_delay_max > 0) begin
      while (!ce_ready)
        @(negedge clk);
      repeat ($urandom_range(0, beat_delay_max))
        @(negedge clk);
    end
    ce_valid   = 1'b1;
    ce_data    = data;
    ce_carrier = carrier[0];
    ce_subband = subband[3:0];
    ce_last    = last;
    ce_ref     = is_ref;
    while (!ce_ready)
      @(negedge clk);
    if (is_ref && last && subband <= 12)
      ref_take = cycle;
    model_beat(data, carrier, subband, last, is_ref);
    if (trace != 0)
      $fdisplay(trace, "beat %064h %0d %0d %0d %0d %0d", data, carrier, subband, last, is_ref, m_k);
    beats_sent++;
    @(posedge clk);
    #1;
    ce_valid = 1'b0;
    ce_data  = 'x;
  endtask

  typedef enum int { AMP_SMALL, AMP_MEDIUM, AMP_FULL, AMP_MINUS, AMP_CROSS } amp_t;

  function automatic logic [255:0] random_beat(input amp_t amp);
    logic [255:0] data;
    for (int word = 0; word < 16; word++) begin
      logic [15:0] value;
      case (amp)
        AMP_SMALL:  value = 16'($signed(int'($urandom_range(0, 1023)) - 512));
        AMP_MEDIUM: value = 16'($urandom());
        AMP_FULL:   value = ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7fff;
        AMP_MINUS:  value = 16'h8000;
        default:    value = (word % 4 == 0) ? 16'h7fff : 16'h8000;
      endcase
      data[16*word +: 16] = value;
    end
    return data;
  endfunction

  task automatic send_run(input int carrier, input int subband, input int beats, input bit last,
                          input bit is_ref, input amp_t amp);
    for (int n = 0; n < beats; n++)
      send_beat(random_beat(amp), carrier, subband, last && n == beats - 1, is_ref && n == beats - 1);
  endtask

  // Snapshot reader standing in for the sweep

  int report_hold_cycles = 40;
  int report_dones = 0;
  int report_latency [$];

  task automatic read_snapshot(input int index);
    logic [255:0] word;
    expect_equal("snap_flags", snap_flags, s_flags[index]);
    if (trace != 0)
      $fdisplay(trace, "snap %0d %07h", index, snap_flags);
    for (int b = 0; b < SUBBANDS; b++) begin
      if (!s_flags[index][b])
        continue;
      for (int i = 0; i < 9; i++) begin
        @(negedge clk);
        snap_rd_req  = 1'b1;
        snap_rd_addr = 8'(9 * b + i);
        @(negedge clk);
        snap_rd_req  = 1'b0;
        snap_rd_addr = 'x;
        @(negedge clk);
        word = snap_rd_data;
        if (trace != 0)
          for (int bank = 0; bank < 4 && 4 * i + bank < ENTRIES; bank++)
            $fdisplay(trace, "entry %0d %0d %0d %0d", b, 4 * i + bank,
                      $signed(word[64*bank+32 +: 32]), $signed(word[64*bank +: 32]));
        for (int bank = 0; bank < 4; bank++) begin
          int e = 4 * i + bank;
          if (e >= ENTRIES)
            continue;
          expect_equal($sformatf("report %0d subband %0d entry %0d re", index, b, e),
                       longint'($signed(word[64*bank+32 +: 32])), longint'(s_re[index][b][e]));
          expect_equal($sformatf("report %0d subband %0d entry %0d im", index, b, e),
                       longint'($signed(word[64*bank +: 32])), longint'(s_im[index][b][e]));
        end
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (report_start === 1'b1 && !rst) begin
        report_latency.push_back(cycle - ref_take);
        if (!r_hold) begin
          c_rank_mask = r_rank_mask;
          c_i1        = r_i1;
          c_i2_p1     = r_i2_p1;
          c_i2_p2     = r_i2_p2;
          for (int i = 0; i < 15; i++)
            c_th[i] = r_th[i];
        end
        expect_equal("busy at report start", busy, 1);
        @(negedge clk);
        expect_equal("report_seq", report_seq, m_report_count);
        expect_equal("cfg_rank_mask", cfg_rank_mask, c_rank_mask);
        expect_equal("cfg_i1_mask", cfg_i1_mask, c_i1);
        expect_equal("cfg_i2_mask_p1", cfg_i2_mask_p1, c_i2_p1);
        expect_equal("cfg_i2_mask_p2", cfg_i2_mask_p2, c_i2_p2);
        for (int i = 0; i < 15; i++)
          expect_equal($sformatf("cfg_cqi_th %0d", i + 1), cfg_cqi_th[14*i +: 14], c_th[i]);
        read_snapshot(snaps_checked);
        snaps_checked++;
        repeat (report_hold_cycles)
          @(negedge clk);
        report_done = 1'b1;
        m_report_count = (m_report_count + 1) & 16'hffff;
        m_events[0] = 1'b1;
        @(negedge clk);
        report_done = 1'b0;
        report_dones++;
      end
    end
  end

  // Check the k copy one cycle after each occasion start
  initial begin
    forever begin
      @(negedge clk);
      if (occasion_start === 1'b1) begin
        @(negedge clk);
        expect_equal("cfg_k", cfg_k, m_k);
      end
    end
  end

  // AXI4-Lite master

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_delay = 0);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    if (data_delay == 0) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata  = data;
      s_axi_wstrb  = strobe;
    end
    while (!(aw_done && w_done)) begin
      if (s_axi_awvalid && s_axi_awready)
        aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1'b1;
      @(posedge aclk);
      #1;
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (data_delay > 0) begin
        data_delay--;
        if (data_delay == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata  = data;
          s_axi_wstrb  = strobe;
        end
      end
      @(negedge aclk);
    end
    while (!s_axi_bvalid)
      @(negedge aclk);
    expect_equal("bresp", s_axi_bresp, 0);
    @(posedge aclk);
    #1;
  endtask

  task automatic axi_write_data_first(input logic [11:0] addr, input logic [31:0] data);
    @(negedge aclk);
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = data;
    s_axi_wstrb  = 4'hf;
    while (!s_axi_wready)
      @(negedge aclk);
    @(posedge aclk);
    #1;
    s_axi_wvalid = 1'b0;
    repeat (2)
      @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    while (!s_axi_awready)
      @(negedge aclk);
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b0;
    @(negedge aclk);
    while (!s_axi_bvalid)
      @(negedge aclk);
    @(posedge aclk);
    #1;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (!s_axi_arready)
      @(negedge aclk);
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b0;
    @(negedge aclk);
    while (!s_axi_rvalid)
      @(negedge aclk);
    data = s_axi_rdata;
    expect_equal("rresp", s_axi_rresp, 0);
    @(posedge aclk);
    #1;
  endtask

  // Read with the response held off, which the data must survive
  task automatic axi_read_stalled(input logic [11:0] addr, input int stall, input bit raise_event = 1'b0);
    logic [31:0] first_data;
    @(negedge aclk);
    s_axi_rready  = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (!s_axi_arready)
      @(negedge aclk);
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b0;
    @(negedge aclk);
    while (!s_axi_rvalid)
      @(negedge aclk);
    first_data = s_axi_rdata;
    if (raise_event) begin
      @(negedge clk);
      no_candidate_event = 1'b1;
      @(negedge clk);
      no_candidate_event = 1'b0;
    end
    repeat (stall) begin
      @(negedge aclk);
      expect_equal("rvalid held under back-pressure", s_axi_rvalid, 1);
      expect_equal("rdata held under back-pressure", s_axi_rdata, first_data);
    end
    s_axi_rready = 1'b1;
    @(posedge aclk);
    #1;
    if (!raise_event)
      expect_equal($sformatf("stalled read 0x%03h", addr), first_data, shadow_value(addr));
    m_events[3] = m_events[3] | raise_event;
  endtask

  // Write with the response held off
  task automatic axi_write_stalled(input logic [11:0] addr, input logic [31:0] data, input int stall);
    @(negedge aclk);
    s_axi_bready  = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    while (!(s_axi_awready && s_axi_wready))
      @(negedge aclk);
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    @(negedge aclk);
    while (!s_axi_bvalid)
      @(negedge aclk);
    repeat (stall) begin
      @(negedge aclk);
      expect_equal("bvalid held under back-pressure", s_axi_bvalid, 1);
      expect_equal("awready low while a response waits", s_axi_awready, 0);
    end
    s_axi_bready = 1'b1;
    @(posedge aclk);
    #1;
  endtask

  task automatic axi_check(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    axi_read(addr, data);
    expect_equal($sformatf("read 0x%03h", addr), data, want);
  endtask

  function automatic bit [31:0] merge(input bit [31:0] old_value, input bit [31:0] data, input bit [3:0] strobe);
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        old_value[8*i +: 8] = data[8*i +: 8];
    return old_value;
  endfunction

  // Write a register and keep the shadow
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    bit [31:0] merged;
    axi_write(addr, data, strobe);
    case (addr)
      A_CTRL: begin
        merged  = merge({23'd0, r_hold, 5'd0, 3'(r_avg_k)}, data, strobe);
        r_avg_k = int'(merged[2:0]);
        r_hold  = merged[8];
      end
      A_STATUS:    if (strobe[0]) m_events = m_events & ~data[3:0];
      A_RANK_MASK: r_rank_mask = 2'(merge({30'd0, r_rank_mask}, data, strobe));
      A_I1_MASK:   r_i1 = merge(r_i1, data, strobe);
      A_I2_MASK_P1: r_i2_p1 = merge(r_i2_p1, data, strobe);
      A_I2_MASK_P2: r_i2_p2 = merge(r_i2_p2, data, strobe);
      default:
        if (addr >= A_CQI_TH1 && addr < A_CQI_TH1 + 60 && addr[1:0] == 2'b00)
          r_th[(addr - A_CQI_TH1) / 4] = int'(14'(merge(32'(r_th[(addr - A_CQI_TH1) / 4]), data, strobe)));
    endcase
  endtask

  function automatic bit [31:0] shadow_value(input logic [11:0] addr);
    case (addr)
      A_ID:           return 32'h4843_5349;
      A_CTRL:         return {23'd0, r_hold, 5'd0, 3'(r_avg_k)};
      A_STATUS:       return {21'd0, swap_pending, snapshot_set, busy, 4'd0, m_events};
      A_REPORT_COUNT: return 32'(m_report_count);
      A_RANK_MASK:    return {30'd0, r_rank_mask};
      A_I1_MASK:      return r_i1;
      A_I2_MASK_P1:   return r_i2_p1;
      A_I2_MASK_P2:   return r_i2_p2;
      default:
        if (addr >= A_CQI_TH1 && addr < A_CQI_TH1 + 60)
          return 32'(r_th[(addr - A_CQI_TH1) / 4]);
    endcase
    return 32'd0;
  endfunction

  task automatic check_all_registers();
    axi_check(A_ID, shadow_value(A_ID));
    axi_check(A_CTRL, shadow_value(A_CTRL));
    axi_check(A_REPORT_COUNT, shadow_value(A_REPORT_COUNT));
    axi_check(A_RANK_MASK, shadow_value(A_RANK_MASK));
    axi_check(A_I1_MASK, shadow_value(A_I1_MASK));
    axi_check(A_I2_MASK_P1, shadow_value(A_I2_MASK_P1));
    axi_check(A_I2_MASK_P2, shadow_value(A_I2_MASK_P2));
    for (int i = 0; i < 15; i++)
      axi_check(A_CQI_TH1 + 12'(4 * i), shadow_value(A_CQI_TH1 + 12'(4 * i)));
    axi_check(12'h020, 0);
    axi_check(12'h07C, 0);
    axi_check(12'hFFC, 0);
  endtask

  // Read and write of one address accepted in the same cycle
  task automatic read_during_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] previous;
    logic [31:0] got;
    bit          ar_done = 1'b0;
    bit          wr_done = 1'b0;
    previous = shadow_value(addr);
    @(negedge aclk);
    while (!(s_axi_awready && s_axi_wready && s_axi_arready))
      @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    while (!(ar_done && wr_done)) begin
      @(negedge aclk);
      if (s_axi_rvalid) begin
        got = s_axi_rdata;
        ar_done = 1'b1;
      end
      if (s_axi_bvalid)
        wr_done = 1'b1;
    end
    @(posedge aclk);
    #1;
    expect_equal("read beside write returns the old value", got, previous);
    case (addr)
      A_I1_MASK: r_i1 = data;
      A_CTRL: begin
        r_avg_k = int'(data[2:0]);
        r_hold  = data[8];
      end
      default: ;
    endcase
    axi_check(addr, shadow_value(addr));
  endtask

  // Count write responses so that a task can wait for one it may have missed
  int write_responses = 0;

  always @(posedge aclk)
    if (s_axi_bvalid && s_axi_bready)
      write_responses <= write_responses + 1;

  // W1C of NO_CANDIDATE against an event in core cycle `offset` of the clear (-1 is the cycle before)
  task automatic clear_against_event(input int offset);
    logic [31:0] status;
    bit          want;
    int          responses;
    // Raise the event first so that a clear has something to act on
    @(negedge clk);
    no_candidate_event = 1'b1;
    @(negedge clk);
    no_candidate_event = 1'b0;
    m_events[3] = 1'b1;
    @(negedge aclk);
    while (!(s_axi_awready && s_axi_wready))
      @(negedge aclk);
    responses = write_responses;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = A_STATUS;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h0000_0008;
    s_axi_wstrb   = 4'h1;
    @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    // The clear is seen by the core at the third core edge after acceptance
    repeat (3 + offset)
      @(negedge clk);
    no_candidate_event = 1'b1;
    @(negedge clk);
    no_candidate_event = 1'b0;
    while (write_responses == responses)
      @(negedge aclk);
    want = (offset >= 0);
    m_events[3] = want;
    axi_read(A_STATUS, status);
    expect_equal($sformatf("NO_CANDIDATE after a clear with an event in cycle %0d", offset), status[3], want);
  endtask

  // Resets

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    model_reset_core();
    if (trace != 0)
      $fdisplay(trace, "reset");
    repeat (cycles)
      @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic axi_reset(input int cycles);
    @(negedge aclk);
    arst = 1'b1;
    model_reset_axi();
    repeat (cycles)
      @(negedge aclk);
    arst = 1'b0;
  endtask

  // AXI reset at a set delay, beside the beat stream
  bit axi_reset_armed = 1'b0;
  int axi_reset_delay = 0;

  initial begin
    forever begin
      @(negedge aclk);
      if (axi_reset_armed) begin
        repeat (axi_reset_delay)
          @(negedge aclk);
        axi_reset(2);
        axi_reset_armed = 1'b0;
      end
    end
  end

  task automatic wait_report_idle();
    while (busy === 1'b1 || snaps_checked < snaps_made || ref_take >= 0 && swap_pending === 1'b1)
      @(negedge clk);
    repeat (4)
      @(negedge clk);
  endtask

  // Sequence

  int seed = 1;

  initial begin
    string trace_name;

    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("trace=%s", trace_name))
      trace = $fopen(trace_name, "w");
    void'($urandom(seed));
    model_reset_core();
    model_reset_axi();

    repeat (3)
      @(negedge aclk);
    rst  = 1'b0;
    arst = 1'b0;
    repeat (4)
      @(negedge aclk);

    $display("register reset values");
    check_all_registers();
    expect_equal("STATUS after reset", shadow_value(A_STATUS), 32'h0000_0200);
    axi_check(A_STATUS, shadow_value(A_STATUS));

    $display("register writes with byte strobes");
    reg_write(A_I1_MASK, 32'h1234_5678, 4'b0101);
    reg_write(A_I2_MASK_P1, 32'hA5A5_0F0F, 4'b1010);
    reg_write(A_I2_MASK_P2, 32'h0000_FFFF, 4'b0011);
    reg_write(A_RANK_MASK, 32'hFFFF_FFFE, 4'b0001);
    reg_write(A_CQI_TH1 + 12'd8, 32'hFFFF_3ABC, 4'b0011);
    reg_write(A_CQI_TH1 + 12'd56, 32'h0000_0155, 4'b0001);
    reg_write(A_CTRL, 32'h0000_0105, 4'b0001);
    reg_write(A_ID, 32'hFFFF_FFFF);
    reg_write(12'h07C, 32'hFFFF_FFFF);
    axi_write_data_first(A_I2_MASK_P2, 32'h0F0F_0F0F);
    r_i2_p2 = 32'h0F0F_0F0F;
    axi_write(A_CQI_TH1 + 12'd4, 32'h0000_0777, 4'hf, 3);
    r_th[1] = 'h777;
    check_all_registers();

    $display("responses held off by the master");
    axi_write_stalled(A_I2_MASK_P1, 32'h1357_9BDF, 3);
    r_i2_p1 = 32'h1357_9BDF;
    axi_read_stalled(A_I2_MASK_P1, 4);
    axi_read_stalled(A_ID, 2);
    axi_read_stalled(A_STATUS, 3, 1'b1);
    reg_write(A_STATUS, 32'h0000_0008, 4'h1);

    $display("read and write of one address in the same cycle");
    read_during_write(A_I1_MASK, 32'hCAFE_F00D);
    read_during_write(A_CTRL, 32'h0000_0003);

    $display("first occasion: full runs, short run, subband 12");
    send_run(0, 0, 16, 0, 0, AMP_MEDIUM);
    send_run(0, 12, 8, 0, 0, AMP_MEDIUM);
    send_run(0, 5, 16, 0, 0, AMP_MEDIUM);
    send_run(1, 5, 16, 0, 0, AMP_SMALL);
    send_run(1, 6, 9, 0, 0, AMP_MEDIUM);
    send_run(0, 10, 15, 0, 0, AMP_MEDIUM);
    send_run(1, 12, 8, 1, 0, AMP_MEDIUM);

    $display("dropped beat and ce_ref without ce_last");
    send_beat(random_beat(AMP_MEDIUM), 0, 13, 1, 1);
    send_beat(random_beat(AMP_MEDIUM), 1, 15, 0, 0);
    send_run(0, 0, 16, 0, 0, AMP_MEDIUM);
    send_beat(random_beat(AMP_MEDIUM), 0, 3, 0, 1);
    send_run(0, 3, 17, 1, 0, AMP_SMALL);
    axi_check(A_STATUS, shadow_value(A_STATUS));

    $display("reference beat with k = 3, beats offered late");
    reg_write(A_CTRL, 32'h0000_0003);
    beat_delay_max = 3;
    send_run(0, 0, 16, 0, 0, AMP_MEDIUM);
    send_run(0, 12, 8, 0, 0, AMP_SMALL);
    send_run(1, 5, 16, 1, 1, AMP_MEDIUM);
    beat_delay_max = 0;
    wait_report_idle();

    $display("saturation at full scale, then a second period");
    send_run(0, 1, 16, 0, 0, AMP_FULL);
    send_run(0, 2, 33, 0, 0, AMP_MINUS);
    send_run(0, 3, 33, 0, 0, AMP_CROSS);
    send_run(1, 0, 16, 1, 0, AMP_MEDIUM);
    expect_equal("SATURATED after 32 full-scale beats", m_events[2], 1);
    axi_check(A_STATUS, shadow_value(A_STATUS));
    reg_write(A_STATUS, 32'h0000_0004, 4'h1);
    send_run(0, 3, 1, 0, 0, AMP_CROSS);
    repeat (10)
      @(negedge clk);
    axi_check(A_STATUS, shadow_value(A_STATUS));
    reg_write(A_CTRL, 32'h0000_0000);
    send_run(0, 1, 16, 0, 0, AMP_FULL);
    send_run(0, 2, 16, 1, 0, AMP_MINUS);
    reg_write(A_CTRL, 32'h0000_0007);
    send_run(0, 1, 16, 0, 0, AMP_MEDIUM);
    send_run(1, 0, 16, 1, 0, AMP_MEDIUM);
    axi_check(A_STATUS, shadow_value(A_STATUS));

    $display("configuration hold across a report start");
    reg_write(A_CTRL, 32'h0000_0105);
    reg_write(A_RANK_MASK, 32'h0000_0002);
    reg_write(A_I1_MASK, 32'h00FF_00FF);
    send_run(1, 2, 16, 1, 1, AMP_MEDIUM);
    wait_report_idle();
    reg_write(A_CTRL, 32'h0000_0001);
    send_run(1, 2, 16, 0, 0, AMP_MEDIUM);
    send_run(0, 4, 16, 1, 1, AMP_MEDIUM);

    wait_report_idle();

    $display("reference beat while a report runs");
    report_hold_cycles = 1200;
    send_run(0, 7, 16, 1, 1, AMP_SMALL);
    send_run(0, 8, 16, 1, 1, AMP_SMALL);
    repeat (40)
      @(negedge clk);
    expect_equal("busy during the report", busy, 1);
    expect_equal("swap_pending after a reference beat", swap_pending, 1);
    axi_check(A_STATUS, {21'd0, 3'b101, 4'd0, m_events} | (32'(snapshot_set) << 9));
    repeat (50)
      @(negedge clk);
    expect_equal("ce_ready held while the swap waits", ce_ready, 0);
    wait_report_idle();
    expect_equal("swap_pending after the swap", swap_pending, 0);
    report_hold_cycles = 40;

    $display("W1C against events in each core cycle of the clear");
    reg_write(A_STATUS, 32'h0000_000F, 4'h1);
    axi_check(A_STATUS, shadow_value(A_STATUS));
    clear_against_event(-1);
    clear_against_event(0);
    clear_against_event(1);

    $display("core reset in mid-occasion");
    send_run(0, 9, 5, 0, 0, AMP_MEDIUM);
    core_reset(2);
    repeat (2)
      @(negedge clk);
    check_all_registers();
    axi_check(A_STATUS, shadow_value(A_STATUS));
    send_run(0, 9, 16, 0, 0, AMP_MEDIUM);
    send_run(1, 11, 16, 1, 1, AMP_MEDIUM);
    wait_report_idle();

    $display("AXI reset during traffic");
    axi_reset_delay = 37;
    axi_reset_armed = 1'b1;
    send_run(1, 11, 16, 0, 0, AMP_MEDIUM);
    send_run(0, 9, 16, 1, 1, AMP_MEDIUM);
    wait_report_idle();
    expect_equal("AXI reset was applied", axi_reset_armed, 0);
    check_all_registers();
    axi_check(A_STATUS, shadow_value(A_STATUS));

    repeat (20)
      @(negedge clk);
    if (snaps_checked != snaps_made)
      fail($sformatf("%0d reports expected, %0d seen", snaps_made, snaps_checked));
    foreach (report_latency[i])
      $display("report %0d started %0d cycles after its reference beat", i, report_latency[i]);
    if (trace != 0)
      $fclose(trace);
    $display("%0d beats, %0d reports, %0d checks, %0d errors", beats_sent, snaps_checked, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
