// Covariance accumulator

module csi_cov_accum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Beat from the ingress
  input  logic         beat_valid,
  output logic         beat_take,
  output logic         beat_in_use,
  input  logic [255:0] beat_data,
  input  logic         beat_carrier,
  input  logic [3:0]   beat_subband,
  input  logic         beat_last,
  input  logic         beat_ref,

  // Configuration and flags
  input  logic [2:0]   cfg_k,
  input  logic [25:0]  acc_flags,
  output logic         occasion_start,
  output logic         flag_set,
  output logic [4:0]   flag_index,
  output logic         ref_begin,
  output logic         ref_written,

  // Accumulating set
  output logic         rd_req,
  output logic         rd_pair,
  output logic [7:0]   rd_addr,
  input  logic [255:0] rd_data,
  output logic         wr_req,
  output logic         wr_pair,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  output logic         saturation_event
);

  localparam int LANES = 2;

  // Port pair (p, q) of entry e, row-major over the upper triangle
  function automatic logic [5:0] entry_ports(input logic [5:0] entry);
    logic [5:0] index;
    entry_ports = '0;
    index = '0;
    for (int p = 0; p < 8; p++)
      for (int q = p; q < 8; q++) begin
        if (index == entry)
          entry_ports = {3'(p), 3'(q)};
        index = index + 6'd1;
      end
  endfunction

  // Per-entry control carried down the pipeline
  typedef struct packed {
    logic zero_base;
    logic sub_base;
    logic average;
    logic short_band;
    logic ref_end;
  } entry_ctl_t;

  // Beat sequencer state
  logic       valid_1, valid_2, valid_3, valid_4, valid_5;
  logic       odd_q;
  logic       pipe_empty;
  logic       x0_busy;
  logic [4:0] x0_count;
  logic       x0_valid;
  logic [4:0] count;

  // Run state
  logic       run_open;
  logic       run_carrier;
  logic [3:0] run_subband;
  logic [4:0] run_beats;
  logic       run_average;
  logic       occasion_open;

  // Decode of a starting beat
  logic [31:0] flags_padded;
  logic       same_run;
  logic       first;
  logic [4:0] band_index;
  logic       average;
  logic [4:0] beats_next;
  logic       short_band;
  entry_ctl_t start_ctl;
  entry_ctl_t beat_ctl;
  entry_ctl_t x0_ctl;

  // Start a beat an even number of cycles after the last one, or once the last one's
  // writes are out, so that its reads never meet a write-back on the same bank pair
  always_ff @(posedge clk) begin
    if (rst)
      odd_q <= 1'b0;
    else
      odd_q <= beat_take | ~odd_q;
  end

  assign pipe_empty = ~(x0_busy | valid_1 | valid_2 | valid_3 | valid_4 | valid_5);
  assign beat_take  = beat_valid & ~x0_busy & (~odd_q | pipe_empty);
  assign x0_valid  = beat_take | x0_busy;
  assign count     = x0_busy ? x0_count : 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      x0_busy  <= 1'b0;
      x0_count <= '0;
    end else if (x0_valid && count != 5'd17) begin
      x0_busy  <= 1'b1;
      x0_count <= count + 5'd1;
    end else begin
      x0_busy  <= 1'b0;
      x0_count <= '0;
    end
  end

  // Keep the ingress from reloading until the last two cycles of the beat
  assign beat_in_use = x0_busy & (x0_count < 5'd16);

  // Classify the starting beat
  assign same_run   = run_open & (beat_carrier == run_carrier) & (beat_subband == run_subband);
  assign first      = ~same_run;
  assign band_index = (beat_carrier ? 5'd13 : 5'd0) + {1'b0, beat_subband};
  assign flags_padded = {6'd0, acc_flags};
  assign average    = first ? flags_padded[band_index] : run_average;
  assign beats_next = first ? 5'd1 : (run_beats == 5'd31 ? 5'd31 : run_beats + 5'd1);
  assign short_band = beat_subband == 4'd12;

  assign start_ctl.zero_base  = first & ~average;
  assign start_ctl.sub_base   = first & average;
  assign start_ctl.average    = average;
  assign start_ctl.short_band = short_band;
  assign start_ctl.ref_end    = beat_ref & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_open      <= 1'b0;
      run_carrier   <= 1'b0;
      run_subband   <= '0;
      run_beats     <= '0;
      run_average   <= 1'b0;
      occasion_open <= 1'b0;
      beat_ctl      <= '0;
    end else if (beat_take) begin
      run_open      <= ~beat_last;
      run_carrier   <= beat_carrier;
      run_subband   <= beat_subband;
      run_beats     <= beats_next;
      run_average   <= average;
      occasion_open <= ~beat_last;
      beat_ctl      <= start_ctl;
    end
  end

  assign occasion_start = beat_take & ~occasion_open;
  assign flag_set       = beat_take & (beats_next == (short_band ? 5'd8 : 5'd16));
  assign flag_index     = band_index;
  assign ref_begin      = beat_take & beat_ref & beat_last;

  // Read the word of the two entries in this cycle
  always_comb begin
    x0_ctl         = beat_take ? start_ctl : beat_ctl;
    x0_ctl.ref_end = x0_ctl.ref_end & (count == 5'd17);
  end

  assign rd_req  = x0_valid;
  assign rd_pair = count[0];
  assign rd_addr = (beat_carrier ? 8'd117 : 8'd0) + {beat_subband, 3'b000} + {4'b0000, beat_subband} + {4'b0000, count[4:1]};

  // Control pipeline
  entry_ctl_t ctl_1, ctl_2;
  logic       zero_base_3, sub_base_3;
  logic       ref_end_3, ref_end_4, ref_end_5;
  logic       pair_1, pair_2, pair_3, pair_4, pair_5;
  logic [7:0] addr_1, addr_2, addr_3, addr_4, addr_5;
  logic [2:0] k_2, k_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= x0_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  // Take k one cycle late, after the occasion's copy has landed
  always_ff @(posedge clk) begin
    ctl_1  <= x0_ctl;
    ctl_2  <= ctl_1;
    zero_base_3 <= ctl_2.zero_base;
    sub_base_3  <= ctl_2.sub_base;
    ref_end_3   <= ctl_2.ref_end;
    ref_end_4   <= ref_end_3;
    ref_end_5   <= ref_end_4;
    pair_1 <= rd_pair;
    pair_2 <= pair_1;
    pair_3 <= pair_2;
    pair_4 <= pair_3;
    pair_5 <= pair_4;
    addr_1 <= rd_addr;
    addr_2 <= addr_1;
    addr_3 <= addr_2;
    addr_4 <= addr_3;
    addr_5 <= addr_4;
    k_2    <= cfg_k;
    k_3    <= k_2;
  end

  // Write back five cycles after the read
  assign wr_req      = valid_5;
  assign wr_pair     = pair_5;
  assign wr_addr     = addr_5;
  assign ref_written = valid_5 & ref_end_5;

  // Gate the lanes while the pipeline is empty
  logic lane_enable;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_saturated;

  assign lane_enable = x0_valid | valid_1 | valid_2 | valid_3 | valid_4;

  // Shift for the fold: sh, plus k in AVERAGE runs
  logic [3:0] shift_2;
  assign shift_2 = (ctl_2.short_band ? 4'd4 : 4'd5) + (ctl_2.average ? {1'b0, k_2} : 4'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0]         ports;
    logic [2:0]         port_p;
    logic [2:0]         port_q;
    logic signed [15:0] ip_1, qp_1, iq_1, qq_1;
    logic signed [31:0] ii_2, qqp_2, qi_2, iq_2;
    logic signed [32:0] re_2, im_2;
    logic signed [28:0] pt_re_3, pt_im_3;
    logic signed [31:0] r_re_3, r_im_3;
    logic signed [34:0] sum_re_4, sum_im_4;
    logic signed [31:0] w_re_5, w_im_5;
    logic               sat_re, sat_im;

    csi_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    // Select the two ports of this lane's entry
    assign ports  = entry_ports({count, 1'b0} + 6'(lane));
    assign port_p = ports[5:3];
    assign port_q = ports[2:0];

    always_ff @(posedge lane_clk[lane]) begin
      ip_1 <= beat_data[32*port_p+16 +: 16];
      qp_1 <= beat_data[32*port_p    +: 16];
      iq_1 <= beat_data[32*port_q+16 +: 16];
      qq_1 <= beat_data[32*port_q    +: 16];
    end

    // Multiply
    always_ff @(posedge lane_clk[lane]) begin
      ii_2  <= ip_1 * iq_1;
      qqp_2 <= qp_1 * qq_1;
      qi_2  <= qp_1 * iq_1;
      iq_2  <= ip_1 * qq_1;
    end

    // Form P = h_p conj(h_q), scale it, and take the stored entry
    assign re_2 = 33'(ii_2) + 33'(qqp_2);
    assign im_2 = 33'(qi_2) - 33'(iq_2);

    always_ff @(posedge lane_clk[lane]) begin
      pt_re_3 <= 29'(re_2 >>> shift_2);
      pt_im_3 <= 29'(im_2 >>> shift_2);
      if (pair_2) begin
        r_re_3 <= rd_data[128+64*lane+32 +: 32];
        r_im_3 <= rd_data[128+64*lane    +: 32];
      end else begin
        r_re_3 <= rd_data[64*lane+32 +: 32];
        r_im_3 <= rd_data[64*lane    +: 32];
      end
    end

    // Fold
    always_ff @(posedge lane_clk[lane]) begin
      sum_re_4 <= (zero_base_3 ? 35'sd0 : 35'(r_re_3)) - (sub_base_3 ? 35'(r_re_3 >>> k_3) : 35'sd0) + 35'(pt_re_3);
      sum_im_4 <= (zero_base_3 ? 35'sd0 : 35'(r_im_3)) - (sub_base_3 ? 35'(r_im_3 >>> k_3) : 35'sd0) + 35'(pt_im_3);
    end

    // Saturate to 32 bits
    assign sat_re = sum_re_4[34:31] != {4{sum_re_4[34]}};
    assign sat_im = sum_im_4[34:31] != {4{sum_im_4[34]}};

    always_ff @(posedge lane_clk[lane]) begin
      if (sat_re)
        w_re_5 <= sum_re_4[34] ? 32'sh8000_0000 : 32'sh7fff_ffff;
      else
        w_re_5 <= sum_re_4[31:0];
      if (sat_im)
        w_im_5 <= sum_im_4[34] ? 32'sh8000_0000 : 32'sh7fff_ffff;
      else
        w_im_5 <= sum_im_4[31:0];
    end

    assign lane_saturated[lane] = sat_re | sat_im;
    assign wr_data[64*lane +: 64] = {w_re_5, w_im_5};
  end

  assign saturation_event = valid_4 & (|lane_saturated);

endmodule
