// Beam transform

module csi_beam_xform
  import csi_pkg::SNAP_W;
  import csi_pkg::TERM_W;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 flush,

  // Snapshot loads
  input  logic [255:0]         snap_rd_data,
  input  logic                 load_en,
  input  logic [3:0]           load_word,
  input  logic                 load_flag,
  input  logic [8:0]           copy_en,

  // Slot, one cycle ahead of its first beam cycle
  input  logic                 slot_start,
  input  logic [3:0]           slot_pair,
  input  logic                 slot_work,
  input  logic                 slot_hold,

  // Term window write
  output logic                 term_wr_en,
  output logic                 term_wr_odd,
  output logic [127:0]         term_wr_data,

  // Pair terms, valid in the cycle the network loads its output
  output logic [24*TERM_W-1:0] pair_terms
);

  localparam int COL_W = 23;
  localparam int D_W   = 24;

  // Delay the slot token, each field as far as it is read
  logic [16:0]      tok_work;
  logic [14:0]      tok_hold;
  logic [13:0][3:0] tok_pair;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tok_work   <= '0;
      tok_hold   <= '0;
      tok_pair   <= '0;
    end else begin
      tok_work   <= {tok_work[15:0], slot_start && slot_work};
      tok_hold   <= {tok_hold[13:0], slot_start && slot_hold};
      tok_pair   <= {tok_pair[12:0], slot_pair};
    end
  end

  // Snapshot registers
  logic [36*2*SNAP_W-1:0] entries;

  csi_snapshot u_snapshot (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_data   (snap_rd_data),
    .load_en   (load_en),
    .load_word (load_word),
    .load_flag (load_flag),
    .copy_en   (copy_en),
    .entries   (entries)
  );

  // Decode the beam cycle: AB, AA, BB of the even beam, then of the odd beam
  logic       col_ab;
  logic       col_aa;
  logic       col_odd;
  logic [3:0] col_pair;
  logic [4:0] col_beam;

  always_comb begin
    col_ab   = tok_work[0] || tok_work[3];
    col_aa   = tok_work[1] || tok_work[4];
    col_odd  = tok_work[3] || tok_work[4] || tok_work[5];
    col_pair = '0;
    for (int n = 0; n < 6; n++) begin
      if (tok_work[n]) begin
        col_pair = tok_pair[n];
      end
    end
    col_beam = {col_pair, col_odd};
  end

  // Twiddle indices m p mod 32, shared by the four rows
  logic [3:1][4:0] col_k;

  assign col_k[1] = col_beam;
  assign col_k[2] = {col_beam[3:0], 1'b0};
  assign col_k[3] = col_beam + {col_beam[3:0], 1'b0};

  // Entry index of R[r][c] in the upper triangle
  function automatic int entry_of(input int r, input int c);
    int low;
    int high;
    low  = r < c ? r : c;
    high = r < c ? c : r;
    return 8 * low - low * (low - 1) / 2 + (high - low);
  endfunction

  // Look up and register the row twiddles, shared by the four row units, with s - c and
  // c + s as halves
  logic [3:1][11:0] row_rom_cos;
  logic [3:1][10:0] row_rom_diff;
  logic [3:1][10:0] row_rom_sum;
  logic [3:1][11:0] row_cos;
  logic [3:1][10:0] row_diff;
  logic [3:1][10:0] row_sum_conj;
  logic [2:1][10:0] row_sum_ab;

  for (genvar p = 1; p < 4; p++) begin : g_row_rom
    csi_twiddle_rom u_rom (
      .k          (col_k[p]),
      .cos_value  (row_rom_cos[p]),
      .diff_half  (row_rom_diff[p]),
      .sum_half   (row_rom_sum[p])
    );
  end

  // A conjugated entry negates its imaginary part. Fold that sign into the pre-add and
  // the c + s factor rather than negating the operand, so operands stay 20 bits wide.
  always_ff @(posedge clk) begin
    row_cos  <= row_rom_cos;
    row_diff <= row_rom_diff;
    for (int p = 1; p < 4; p++) begin
      row_sum_conj[p] <= -row_rom_sum[p];
    end
    for (int p = 1; p < 3; p++) begin
      row_sum_ab[p] <= col_ab ? -row_rom_sum[p] : row_rom_sum[p];
    end
  end

  // Column vectors y_Z(m)[i], one row unit per i
  logic [3:0][COL_W-1:0] col_re;
  logic [3:0][COL_W-1:0] col_im;
  logic [3:0][COL_W:0]   col_sum;

  for (genvar i = 0; i < 4; i++) begin : g_row
    logic [3:0][SNAP_W-1:0] op_re;
    logic [3:0][SNAP_W-1:0] op_im;
    logic [3:1][SNAP_W:0]   op_sum;
    logic [3:1][10:0]       tw_sum;

    for (genvar p = 0; p < 4; p++) begin : g_col
      localparam int E_AB = entry_of(i, 4 + p);
      localparam int E_AA = entry_of(i, p);
      localparam int E_BB = entry_of(4 + i, 4 + p);

      // Every AB entry and every AA or BB entry on or above the diagonal enters conjugated
      localparam bit CONJ_DIAG = i <= p;

      always_comb begin
        if (col_ab) begin
          op_re[p] = entries[2*SNAP_W*E_AB+SNAP_W +: SNAP_W];
          op_im[p] = entries[2*SNAP_W*E_AB +: SNAP_W];
        end else if (col_aa) begin
          op_re[p] = entries[2*SNAP_W*E_AA+SNAP_W +: SNAP_W];
          op_im[p] = entries[2*SNAP_W*E_AA +: SNAP_W];
        end else begin
          op_re[p] = entries[2*SNAP_W*E_BB+SNAP_W +: SNAP_W];
          op_im[p] = entries[2*SNAP_W*E_BB +: SNAP_W];
        end
      end

      if (p > 0) begin : g_pre_add
        always_comb begin
          if (col_ab || CONJ_DIAG) begin
            op_sum[p] = (SNAP_W + 1)'($signed(op_re[p])) - (SNAP_W + 1)'($signed(op_im[p]));
          end else begin
            op_sum[p] = (SNAP_W + 1)'($signed(op_re[p])) + (SNAP_W + 1)'($signed(op_im[p]));
          end
        end

        if (CONJ_DIAG) begin : g_conj
          assign tw_sum[p] = row_sum_conj[p];
        end else begin : g_conj_ab
          assign tw_sum[p] = row_sum_ab[p];
        end
      end
    end

    csi_twiddle_dot #(
      .IN_W    (SNAP_W),
      .SUM_W   (COL_W),
      .SUM_OUT (i > 0)
    ) u_dot (
      .clk          (clk),
      .a_re         (op_re),
      .a_im         (op_im),
      .a_sum        (op_sum),
      .negate_im0   (col_ab || i == 0),
      .tw_cos       (row_cos),
      .tw_diff_half (row_diff),
      .tw_sum_half  (tw_sum),
      .y_re         (col_re[i]),
      .y_im         (col_im[i]),
      .y_sum        (col_sum[i])
    );
  end

  // Hold y_AA for one cycle and form yD = y_AA - y_BB
  logic [3:0][COL_W-1:0] aa_re;
  logic [3:0][COL_W-1:0] aa_im;
  logic [3:0][D_W-1:0]   diff_re;
  logic [3:0][D_W-1:0]   diff_im;

  always_ff @(posedge clk) begin
    aa_re <= col_re;
    aa_im <= col_im;
  end

  for (genvar i = 0; i < 4; i++) begin : g_diff
    assign diff_re[i] = D_W'($signed(aa_re[i])) - D_W'($signed(col_re[i]));
    assign diff_im[i] = D_W'($signed(aa_im[i])) - D_W'($signed(col_im[i]));
  end

  // Keep yD and y_AB of the newest beam pair for the pair engine
  logic [3:0][D_W-1:0]   yd_even_re;
  logic [3:0][D_W-1:0]   yd_even_im;
  logic [3:0][D_W-1:0]   yd_odd_re;
  logic [3:0][D_W-1:0]   yd_odd_im;
  logic [3:0][COL_W-1:0] yab_even_re;
  logic [3:0][COL_W-1:0] yab_even_im;
  logic [3:0][COL_W-1:0] yab_odd_re;
  logic [3:0][COL_W-1:0] yab_odd_im;
  logic                  yab_even_clk;
  logic                  yd_even_clk;
  logic                  yab_odd_clk;
  logic                  yd_odd_clk;

  csi_clock_gate u_yab_even_gate (
    .clk         (clk),
    .enable      (tok_work[4] || rst),
    .test_enable (scan_en),
    .gated_clk   (yab_even_clk)
  );

  csi_clock_gate u_yd_even_gate (
    .clk         (clk),
    .enable      (tok_work[6] || rst),
    .test_enable (scan_en),
    .gated_clk   (yd_even_clk)
  );

  csi_clock_gate u_yab_odd_gate (
    .clk         (clk),
    .enable      (tok_work[7] || rst),
    .test_enable (scan_en),
    .gated_clk   (yab_odd_clk)
  );

  csi_clock_gate u_yd_odd_gate (
    .clk         (clk),
    .enable      (tok_work[9] || rst),
    .test_enable (scan_en),
    .gated_clk   (yd_odd_clk)
  );

  always_ff @(posedge yab_even_clk) begin
    yab_even_re <= col_re;
    yab_even_im <= col_im;
  end

  always_ff @(posedge yd_even_clk) begin
    yd_even_re <= diff_re;
    yd_even_im <= diff_im;
  end

  always_ff @(posedge yab_odd_clk) begin
    yab_odd_re <= col_re;
    yab_odd_im <= col_im;
  end

  always_ff @(posedge yd_odd_clk) begin
    yd_odd_re <= diff_re;
    yd_odd_im <= diff_im;
  end

  // Beam inner products P_A, P_B and C, straight from the row units
  logic [4:0]       bip_beam;
  logic [3:1][4:0]  bip_k;
  logic [3:1][11:0] bip_rom_cos;
  logic [3:1][10:0] bip_rom_diff;
  logic [3:1][10:0] bip_rom_sum;
  logic [3:1][11:0] bip_cos;
  logic [3:1][10:0] bip_diff;
  logic [3:1][10:0] bip_sum;
  logic [15:0]      bip_re;
  logic [15:0]      bip_im;

  always_comb begin
    bip_beam = '0;
    for (int n = 0; n < 6; n++) begin
      if (tok_work[3+n]) begin
        bip_beam = {tok_pair[3+n], n >= 3};
      end
    end
    for (int p = 1; p < 4; p++) begin
      bip_k[p] = 5'(-(bip_beam * p));
    end
  end

  for (genvar p = 1; p < 4; p++) begin : g_bip_rom
    csi_twiddle_rom u_rom (
      .k          (bip_k[p]),
      .cos_value  (bip_rom_cos[p]),
      .diff_half  (bip_rom_diff[p]),
      .sum_half   (bip_rom_sum[p])
    );
  end

  always_ff @(posedge clk) begin
    bip_cos  <= bip_rom_cos;
    bip_diff <= bip_rom_diff;
    bip_sum  <= bip_rom_sum;
  end

  // The row units give the pre-add of rows 1 to 3, and row 0 passes unchanged
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COL_W:0]   row0_sum_unused;
  logic [COL_W+2:0] bip_sum_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row0_sum_unused = col_sum[0];

  // A beam inner product stays within 13.3 million, so 25 bits hold it without wrapping
  csi_twiddle_dot #(
    .IN_W     (COL_W),
    .SUM_W    (COL_W + 2),
    .IN_REG   (1'b0),
    .TERM_OUT (1'b1)
  ) u_beam_dot (
    .clk          (clk),
    .a_re         (col_re),
    .a_im         (col_im),
    .a_sum        (col_sum[3:1]),
    .negate_im0   (1'b0),
    .tw_cos       (bip_cos),
    .tw_diff_half (bip_diff),
    .tw_sum_half  (bip_sum),
    .y_re         (bip_re),
    .y_im         (bip_im),
    .y_sum        (bip_sum_unused)
  );

  // Keep C, P_A, P_B of the even beam and C, P_A of the odd beam as the unit gives them.
  // P_A and P_B are real parts, so their imaginary halves are never stored.
  logic [31:0] c_even;
  logic [15:0] pa_even;
  logic [15:0] pb_even;
  logic [31:0] c_odd;
  logic [15:0] pa_odd;
  logic [4:0]  record_clk;

  for (genvar n = 0; n < 5; n++) begin : g_record_gate
    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (tok_work[7+n] || rst),
      .test_enable (scan_en),
      .gated_clk   (record_clk[n])
    );
  end

  always_ff @(posedge record_clk[0]) begin
    c_even <= {bip_im, bip_re};
  end

  always_ff @(posedge record_clk[1]) begin
    pa_even <= bip_re;
  end

  always_ff @(posedge record_clk[2]) begin
    pb_even <= bip_re;
  end

  always_ff @(posedge record_clk[3]) begin
    c_odd <= {bip_im, bip_re};
  end

  always_ff @(posedge record_clk[4]) begin
    pa_odd <= bip_re;
  end

  assign term_wr_en   = tok_work[12];
  assign term_wr_odd  = tok_pair[12][0];
  assign term_wr_data = {c_odd, bip_re, pa_odd, c_even, pb_even, pa_even};

  // Pair engine program of six steps: vector (0 yD even, 1 y_AB even, 2 yD odd, 3 y_AB odd)
  // and beam offset of each unit. At six cycles a slot the next beam pair rewrites these
  // vectors while the program runs, so each step reads its vector before that vector's
  // rewrite; keep this order when the table changes.
  // Steps 0, 1 and 3 finish the group that ends on this pair (T1, T2 of pairs (1,2), (0,3),
  // (1,3)); steps 2, 4 and 5 start the next group (pair (0,1) and the T3 terms).
  localparam logic [5:0][1:0] SOURCE_A = {2'd3, 2'd3, 2'd2, 2'd1, 2'd3, 2'd1};
  localparam logic [5:0][1:0] SOURCE_B = {2'd2, 2'd3, 2'd2, 2'd1, 2'd3, 2'd0};
  localparam logic [5:0][4:0] OFFSET_A = {5'd3, 5'd0, 5'd30, 5'd1, 5'd30, 5'd31};
  localparam logic [5:0][4:0] OFFSET_B = {5'd0, 5'd2, 5'd31, 5'd3, 5'd31, 5'd31};

  // Read the tables at constant indices only, so that no read can pass their six entries.
  // Cycles without a step run step 0.
  logic [1:0][1:0] pair_source;
  logic [1:0][4:0] pair_offset;
  logic [3:0]      pair_index;

  always_comb begin
    pair_source = {SOURCE_B[0], SOURCE_A[0]};
    pair_offset = {OFFSET_B[0], OFFSET_A[0]};
    pair_index  = '0;
    for (int n = 0; n < 6; n++) begin
      if (tok_work[7+n]) begin
        pair_source = {SOURCE_B[n], SOURCE_A[n]};
        pair_offset = {OFFSET_B[n], OFFSET_A[n]};
        pair_index  = tok_pair[7+n];
      end
    end
  end

  logic [1:0][15:0] pair_re;
  logic [1:0][15:0] pair_im;

  for (genvar u = 0; u < 2; u++) begin : g_pair
    logic [1:0]          source;
    logic [4:0]          beam;
    logic [3:1][4:0]     k;
    logic [3:1][11:0]    rom_cos;
    logic [3:1][10:0]    rom_diff;
    logic [3:1][10:0]    rom_sum;
    logic [3:1][11:0]    tw_cos;
    logic [3:1][10:0]    tw_diff;
    logic [3:1][10:0]    tw_sum;
    logic [3:0][D_W-1:0] op_re;
    logic [3:0][D_W-1:0] op_im;
    logic [3:1][D_W:0]   op_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [D_W+2:0]      sum_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign source = pair_source[u];
    assign beam   = {pair_index, 1'b0} + pair_offset[u];

    always_comb begin
      for (int p = 1; p < 4; p++) begin
        k[p] = 5'(-(beam * p));
      end
      for (int i = 0; i < 4; i++) begin
        case (source)
          2'd0: begin
            op_re[i] = yd_even_re[i];
            op_im[i] = yd_even_im[i];
          end
          2'd1: begin
            op_re[i] = D_W'($signed(yab_even_re[i]));
            op_im[i] = D_W'($signed(yab_even_im[i]));
          end
          2'd2: begin
            op_re[i] = yd_odd_re[i];
            op_im[i] = yd_odd_im[i];
          end
          default: begin
            op_re[i] = D_W'($signed(yab_odd_re[i]));
            op_im[i] = D_W'($signed(yab_odd_im[i]));
          end
        endcase
      end
      for (int p = 1; p < 4; p++) begin
        op_sum[p] = (D_W + 1)'($signed(op_re[p])) + (D_W + 1)'($signed(op_im[p]));
      end
    end

    for (genvar p = 1; p < 4; p++) begin : g_rom
      csi_twiddle_rom u_rom (
        .k          (k[p]),
        .cos_value  (rom_cos[p]),
        .diff_half  (rom_diff[p]),
        .sum_half   (rom_sum[p])
      );
    end

    always_ff @(posedge clk) begin
      tw_cos  <= rom_cos;
      tw_diff <= rom_diff;
      tw_sum  <= rom_sum;
    end

    // A pair inner product stays within 26.6 million, so 26 bits hold it without wrapping
    csi_twiddle_dot #(
      .IN_W     (D_W),
      .SUM_W    (D_W + 2),
      .TERM_OUT (1'b1)
    ) u_dot (
      .clk          (clk),
      .a_re         (op_re),
      .a_im         (op_im),
      .a_sum        (op_sum),
      .negate_im0   (1'b0),
      .tw_cos       (tw_cos),
      .tw_diff_half (tw_diff),
      .tw_sum_half  (tw_sum),
      .y_re         (pair_re[u]),
      .y_im         (pair_im[u]),
      .y_sum        (sum_unused)
    );
  end

  // Keep the last three results of each pair unit
  logic [31:0]      out_a;
  logic [31:0]      out_b;
  logic [2:0][31:0] stage_a;
  logic [2:0][31:0] stage_b;

  assign out_a = {pair_im[0], pair_re[0]};
  assign out_b = {pair_im[1], pair_re[1]};

  always_ff @(posedge clk) begin
    stage_a <= {stage_a[1:0], out_a};
    stage_b <= {stage_b[1:0], out_b};
  end

  // Carry the T1, T2, T3 of the next group's first beam pair
  logic [31:0] hi3;
  logic [31:0] hi4;
  logic [31:0] hi7;
  logic [31:0] hi10;
  logic [31:0] hi11;
  logic [31:0] hi12;
  logic        carry0_clk;
  logic        carry1_clk;
  logic        carry2_clk;

  csi_clock_gate u_carry0_gate (
    .clk         (clk),
    .enable      (tok_work[14] || rst),
    .test_enable (scan_en),
    .gated_clk   (carry0_clk)
  );

  csi_clock_gate u_carry1_gate (
    .clk         (clk),
    .enable      (tok_work[15] || rst),
    .test_enable (scan_en),
    .gated_clk   (carry1_clk)
  );

  csi_clock_gate u_carry2_gate (
    .clk         (clk),
    .enable      (tok_work[16] || rst),
    .test_enable (scan_en),
    .gated_clk   (carry2_clk)
  );

  always_ff @(posedge carry0_clk) begin
    hi3 <= stage_a[0];
    hi4 <= stage_b[0];
  end

  always_ff @(posedge carry1_clk) begin
    hi10 <= out_a;
    hi11 <= out_b;
  end

  always_ff @(posedge carry2_clk) begin
    hi12 <= out_a;
    hi7  <= out_b;
  end

  // Hold group 15's T1 and T2 on beams 0 and 1 until beams 30 and 31 follow
  logic [5:0][31:0] lo_now;
  logic [5:0][31:0] lo_held;
  logic [5:0][31:0] lo;
  logic             hold_clk;

  assign lo_now = {stage_b[1], out_b, stage_a[1], out_a, stage_a[2], stage_b[2]};

  csi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (tok_work[14] && tok_hold[14] || rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    lo_held <= lo_now;
  end

  assign lo = tok_hold[14] ? lo_held : lo_now;

  // Order T1, T2, T3 of pairs (0,1), (1,2), (0,3), (1,3)
  assign pair_terms = {hi12, lo[5], lo[4], hi4, lo[3], lo[2], hi11, lo[1], lo[0], hi3, hi10, hi7};

endmodule
