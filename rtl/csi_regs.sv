// Register block

module csi_regs
  import csi_pkg::*;
(
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst,
  input  logic          arst,
  input  logic          port_arst,
  input  logic          scan_en,

  // AXI4-Lite slave on aclk
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  // Byte address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // Core events and levels
  input  logic          occasion_start,
  input  logic          report_start,
  input  logic          report_done,
  input  logic          sideband_event,
  input  logic          saturation_event,
  input  logic          no_candidate_event,
  input  logic          busy,
  input  logic          swap_pending,
  input  logic          snapshot_set,

  // Core copies of the configuration
  output logic [2:0]    cfg_k,
  output logic [1:0]    cfg_rank_mask,
  output logic [31:0]   cfg_i1_mask,
  output logic [31:0]   cfg_i2_mask_p1,
  output logic [31:0]   cfg_i2_mask_p2,
  output logic [15*TH_W-1:0] cfg_cqi_th,
  output logic [15:0]   report_seq
);

  localparam logic [31:0] ID_VALUE = 32'h4843_5349;

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_REPORT_COUNT = 10'h003;
  localparam logic [9:0] ADDR_RANK_MASK    = 10'h004;
  localparam logic [9:0] ADDR_I1_MASK      = 10'h005;
  localparam logic [9:0] ADDR_I2_MASK_P1   = 10'h006;
  localparam logic [9:0] ADDR_I2_MASK_P2   = 10'h007;
  localparam logic [9:0] ADDR_CQI_TH1      = 10'h010;

  // Thresholds of CQI 1 to 15 at reset, Q8 bit/s/Hz
  localparam logic [15*TH_W-1:0] TH_RESET = {
    14'd1422, 14'd1310, 14'd1158, 14'd999, 14'd851,
    14'd699,  14'd616,  14'd490,  14'd378, 14'd301,
    14'd225,  14'd154,  14'd97,   14'd60,  14'd39
  };

  localparam logic [2:0]  AVG_K_RESET     = 3'd2;
  localparam logic [1:0]  RANK_MASK_RESET = 2'b11;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                             input logic [31:0] data,
                                             input logic [3:0]  strobe);
    for (int i = 0; i < 4; i++)
      merge_bytes[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
  endfunction

  // AXI side

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [9:0]  aw_word;
  logic [9:0]  ar_word;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [31:0] rdata_q;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        write_go;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;
  logic        rvalid_next;

  // Hold the handshakes low while the slave is in reset
  assign s_axi_awready = awready_q & ~port_arst;
  assign s_axi_wready  = wready_q & ~port_arst;
  assign s_axi_arready = arready_q & ~port_arst;
  assign s_axi_bvalid  = bvalid_q & ~port_arst;
  assign s_axi_rvalid  = rvalid_q & ~port_arst;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;
  assign s_axi_rdata   = rdata_q;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake  = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;

  // Write once address and data are both held
  assign write_go     = aw_full & w_full;
  assign aw_full_next = aw_handshake | (aw_full & ~write_go);
  assign w_full_next  = w_handshake | (w_full & ~write_go);
  assign bvalid_next  = write_go | (bvalid_q & ~s_axi_bready);
  assign rvalid_next  = ar_full | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (arst) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      aw_full   <= 1'b0;
      w_full    <= 1'b0;
      ar_full   <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      aw_full   <= aw_full_next;
      w_full    <= w_full_next;
      ar_full   <= ar_handshake;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
      awready_q <= ~aw_full_next & ~bvalid_next;
      wready_q  <= ~w_full_next & ~bvalid_next;
      arready_q <= ~ar_handshake & ~rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_handshake)
      aw_word <= s_axi_awaddr[11:2];
    if (w_handshake) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
    if (ar_handshake)
      ar_word <= s_axi_araddr[11:2];
  end

  // Software registers
  logic [2:0]  avg_k;
  logic        cfg_hold;
  logic [1:0]  rank_mask;
  logic [31:0] i1_mask;
  logic [31:0] i2_mask_p1;
  logic [31:0] i2_mask_p2;
  logic [15*TH_W-1:0] cqi_th;
  logic [3:0]  clear_q;

  always_ff @(posedge aclk) begin
    if (arst) begin
      avg_k      <= AVG_K_RESET;
      cfg_hold   <= 1'b0;
      rank_mask  <= RANK_MASK_RESET;
      i1_mask    <= '1;
      i2_mask_p1 <= '1;
      i2_mask_p2 <= '1;
      cqi_th     <= TH_RESET;
    end else if (write_go) begin
      case (aw_word)
        ADDR_CTRL: begin
          if (wstrb_q[0])
            avg_k <= wdata_q[2:0];
          if (wstrb_q[1])
            cfg_hold <= wdata_q[8];
        end
        ADDR_RANK_MASK: begin
          if (wstrb_q[0])
            rank_mask <= wdata_q[1:0];
        end
        ADDR_I1_MASK:    i1_mask    <= merge_bytes(i1_mask, wdata_q, wstrb_q);
        ADDR_I2_MASK_P1: i2_mask_p1 <= merge_bytes(i2_mask_p1, wdata_q, wstrb_q);
        ADDR_I2_MASK_P2: i2_mask_p2 <= merge_bytes(i2_mask_p2, wdata_q, wstrb_q);
        default: begin
          for (int i = 0; i < 15; i++)
            if (aw_word == ADDR_CQI_TH1 + 10'(i))
              cqi_th[TH_W*i +: TH_W] <= TH_W'(merge_bytes(32'(cqi_th[TH_W*i +: TH_W]), wdata_q, wstrb_q));
        end
      endcase
    end
  end

  // Clear pulse of the W1C bits, one aclk cycle long
  always_ff @(posedge aclk) begin
    if (arst)
      clear_q <= '0;
    else if (write_go && aw_word == ADDR_STATUS && wstrb_q[0])
      clear_q <= wdata_q[3:0];
    else
      clear_q <= '0;
  end

  // Core side

  logic [3:0]  events;
  logic [3:0]  event_set;
  logic [3:0]  clear_now;
  logic        clear_seen;
  logic [15:0] report_count;

  assign event_set = {no_candidate_event, saturation_event, sideband_event, report_done};

  // Act on the first core cycle of a clear only
  always_ff @(posedge clk) begin
    if (rst)
      clear_seen <= 1'b0;
    else
      clear_seen <= |clear_q;
  end

  assign clear_now = clear_seen ? 4'd0 : clear_q;

  // Events win over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst)
      events <= '0;
    else
      events <= event_set | (events & ~clear_now);
  end

  always_ff @(posedge clk) begin
    if (rst)
      report_count <= '0;
    else if (report_done)
      report_count <= report_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      report_seq <= '0;
    else if (report_start)
      report_seq <= report_count;
  end

  // Copy k at the first beat of each occasion
  always_ff @(posedge clk) begin
    if (rst)
      cfg_k <= AVG_K_RESET;
    else if (occasion_start && !cfg_hold)
      cfg_k <= avg_k;
  end

  // Copy the report configuration at report_start
  logic copy_clk;

  csi_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((report_start & ~cfg_hold) | rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      cfg_rank_mask  <= RANK_MASK_RESET;
      cfg_i1_mask    <= '1;
      cfg_i2_mask_p1 <= '1;
      cfg_i2_mask_p2 <= '1;
      cfg_cqi_th     <= TH_RESET;
    end else begin
      cfg_rank_mask  <= rank_mask;
      cfg_i1_mask    <= i1_mask;
      cfg_i2_mask_p1 <= i2_mask_p1;
      cfg_i2_mask_p2 <= i2_mask_p2;
      cfg_cqi_th     <= cqi_th;
    end
  end

  // Read data

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ar_word)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {23'd0, cfg_hold, 5'd0, avg_k};
      ADDR_STATUS:       read_value = {21'd0, swap_pending, snapshot_set, busy, 4'd0, events};
      ADDR_REPORT_COUNT: read_value = {16'd0, report_count};
      ADDR_RANK_MASK:    read_value = {30'd0, rank_mask};
      ADDR_I1_MASK:      read_value = i1_mask;
      ADDR_I2_MASK_P1:   read_value = i2_mask_p1;
      ADDR_I2_MASK_P2:   read_value = i2_mask_p2;
      default: begin
        for (int i = 0; i < 15; i++)
          if (ar_word == ADDR_CQI_TH1 + 10'(i))
            read_value = 32'(cqi_th[TH_W*i +: TH_W]);
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (arst)
      rdata_q <= '0;
    else if (ar_full)
      rdata_q <= read_value;
  end

endmodule
