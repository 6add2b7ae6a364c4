// Sweep control

module csi_sweep_ctrl
  import csi_pkg::SLOT;
  import csi_pkg::SUBBANDS;
  import csi_pkg::GROUPS;
(
  input  logic        clk,
  input  logic        rst,
  // The unit has no clock gate of its own
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [25:0] snap_flags,
  input  logic        report_start,
  input  logic        report_done,
  input  logic [1:0]  sel_valid,
  input  logic [3:0]  sel_group0,
  input  logic        sel_rank0,
  input  logic [3:0]  sel_group1,
  input  logic        sel_rank1,

  output logic        running,
  output logic        flush,

  // Snapshot reads
  output logic        snap_rd_req,
  output logic [7:0]  snap_rd_addr,
  output logic        snap_load_en,
  output logic [3:0]  snap_load_word,
  output logic        snap_load_flag,
  output logic [8:0]  snap_copy_en,

  // Transform slots
  output logic        slot_start,
  output logic [3:0]  slot_pair,
  output logic        slot_work,
  output logic        slot_hold,

  // Candidate network
  output logic        net_capture,
  output logic [3:0]  net_group,
  output logic        net_pass,
  output logic        net_carrier,
  output logic [3:0]  net_subband,
  output logic        net_flag,
  output logic        net_rank,
  output logic        net_last,
  output logic        net_load
);

  // The beam engine needs six cycles for the two beams of a slot
  always_ff @(posedge clk) begin
    assert (SLOT >= 6);
  end

  localparam int LAST_SUB = SUBBANDS - 1;

  // Pad the flags to the reach of a 5-bit subband index
  logic [31:0] flags;

  assign flags = 32'(snap_flags);

  // Network capture and load, counted from the fire two cycles ahead of the first beam cycle
  localparam int CAPTURE_DELAY = 15;
  localparam int LOAD_DELAY    = 16;

  localparam logic [1:0] X_IDLE  = 2'd0;
  localparam logic [1:0] X_PASS1 = 2'd1;
  localparam logic [1:0] X_PASS2 = 2'd2;

  // A report runs from report_start to report_done
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (report_start) begin
      running <= 1'b1;
    end else if (report_done) begin
      running <= 1'b0;
    end
  end

  assign flush = report_start || report_done;

  // Transform position: pass, subband, beam pair or half of the group, and the slot timer
  logic [1:0] x_state;
  logic [4:0] x_sub;
  logic [3:0] x_pair;
  logic       x_half;
  logic [3:0] x_timer;
  logic       x_carrier;
  logic [3:0] x_group;

  assign x_carrier = x_sub >= 5'(SUBBANDS / 2);
  assign x_group   = x_carrier ? sel_group1 : sel_group0;

  // Fire a slot; the transform starts its beams two cycles later
  logic fire;
  logic tail;
  logic sub_first;

  assign tail      = x_sub == 5'(SUBBANDS);
  assign sub_first = (x_state == X_PASS1) ? x_pair == 4'd0 : !x_half;
  assign fire      = x_timer == 4'd0
                  && (x_state == X_PASS1 || x_state == X_PASS2 && (x_half || sel_valid[x_carrier]));

  always_ff @(posedge clk) begin
    if (rst) begin
      x_state <= X_IDLE;
      x_sub   <= '0;
      x_pair  <= '0;
      x_half  <= 1'b0;
      x_timer <= '0;
    end else if (report_start) begin
      // Start the first beams as the snapshot words they read arrive
      x_state <= X_PASS1;
      x_sub   <= '0;
      x_pair  <= '0;
      x_half  <= 1'b0;
      x_timer <= 4'd8;
    end else if (report_done) begin
      x_state <= X_IDLE;
      x_timer <= '0;
    end else if (x_timer != 4'd0) begin
      x_timer <= x_timer - 4'd1;
    end else if (fire && x_state == X_PASS1) begin
      if (tail) begin
        // Pass 2 may rewrite beams 28 to 31 only after the network has taken group 15,
        // and its first slot must follow the last pass-1 slot by 8 cycles
        x_state <= X_PASS2;
        x_sub   <= '0;
        x_timer <= 4'd1;
      end else begin
        // The first slot completes no group, so it takes only the beam engine's 6 cycles
        x_pair  <= x_pair + 4'd1;
        x_timer <= (x_sub == 5'd0 && x_pair == 4'd0) ? 4'd5 : 4'(SLOT - 1);
        if (x_pair == 4'(GROUPS - 1)) begin
          x_sub <= x_sub + 5'd1;
        end
      end
    end else if (fire) begin
      // A slot fires only in pass 1 or pass 2, so this is pass 2. Testing the state again
      // here made synthesis leave the registers' next value open in the other states.
      x_half  <= !x_half;
      x_timer <= 4'd5;
      if (x_half) begin
        x_sub <= x_sub + 5'd1;
        if (x_sub == 5'(LAST_SUB)) begin
          x_state <= X_IDLE;
        end
      end
    end
  end

  // Slot token
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_start  <= 1'b0;
      slot_pair   <= '0;
      slot_work   <= 1'b0;
      slot_hold   <= 1'b0;
    end else begin
      slot_start  <= fire;
      if (x_state == X_PASS2) begin
        slot_pair <= x_half ? x_group + 4'd1 : x_group;
        slot_work <= 1'b1;
        slot_hold <= 1'b0;
      end else begin
        slot_pair <= x_pair;
        slot_work <= !tail;
        slot_hold <= x_pair == 4'd0;
      end
    end
  end

  // Read the next subband's snapshot while this one is transformed; subband 0 is read at report_start
  logic       read_start;
  logic [4:0] read_sub;

  always_comb begin
    read_start = 1'b0;
    read_sub   = x_sub + 5'd1;
    if (report_start) begin
      read_start = 1'b1;
      read_sub   = '0;
    end else if (fire && !report_done && sub_first && !tail && !(x_state == X_PASS2 && x_sub == 5'(LAST_SUB))) begin
      read_start = 1'b1;
      if (x_sub == 5'(LAST_SUB)) begin
        read_sub = '0;
      end
    end
  end

  logic [3:0] rd_word;
  logic       rd_flag;
  logic       rd_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_rd_req  <= 1'b0;
      snap_rd_addr <= '0;
      rd_word      <= '0;
      rd_flag      <= 1'b0;
      rd_first     <= 1'b0;
    end else if (read_start) begin
      snap_rd_req  <= 1'b1;
      snap_rd_addr <= 8'(9 * read_sub);
      rd_word      <= '0;
      rd_flag      <= flags[read_sub];
      rd_first     <= report_start;
    end else if (report_done) begin
      snap_rd_req <= 1'b0;
    end else if (snap_rd_req) begin
      snap_rd_addr <= snap_rd_addr + 8'd1;
      rd_word      <= rd_word + 4'd1;
      if (rd_word == 4'd8) begin
        snap_rd_req <= 1'b0;
      end
    end
  end

  // Write each word two cycles after its request
  logic       ld_valid;
  logic [3:0] ld_word;
  logic       ld_flag;
  logic       ld_first;
  logic       snap_load_first;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ld_valid        <= 1'b0;
      ld_word         <= '0;
      ld_flag         <= 1'b0;
      ld_first        <= 1'b0;
      snap_load_en    <= 1'b0;
      snap_load_word  <= '0;
      snap_load_flag  <= 1'b0;
      snap_load_first <= 1'b0;
    end else begin
      ld_valid        <= snap_rd_req;
      ld_word         <= rd_word;
      ld_flag         <= rd_flag;
      ld_first        <= rd_first;
      snap_load_en    <= ld_valid;
      snap_load_word  <= ld_word;
      snap_load_flag  <= ld_flag;
      snap_load_first <= ld_first;
    end
  end

  // Copy a subband to the working register before its first slot; subband 0 word by word as it arrives
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      snap_copy_en <= '0;
    end else if (fire && sub_first && !tail && !(x_state == X_PASS1 && x_sub == 5'd0)) begin
      snap_copy_en <= '1;
    end else if (snap_load_en && snap_load_first) begin
      snap_copy_en <= 9'(1) << snap_load_word;
    end else begin
      snap_copy_en <= '0;
    end
  end

  // Delay the slots that complete a group to the network
  logic [LOAD_DELAY:1] done;
  logic                completes;

  assign completes = (x_state == X_PASS1) ? !(x_sub == 5'd0 && x_pair == 4'd0) : x_half;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      done <= '0;
    end else begin
      done <= {done[LOAD_DELAY-1:1], fire && completes};
    end
  end

  assign net_capture = done[CAPTURE_DELAY];
  assign net_load    = done[LOAD_DELAY];

  // Descriptor of the next slot to reach the evaluators
  logic       e_pass;
  logic [4:0] e_sub;
  logic       e_carrier;
  logic [3:0] e_subband;
  logic [3:0] e_group;

  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      e_pass    <= 1'b0;
      e_sub     <= '0;
      e_carrier <= 1'b0;
      e_subband <= '0;
      e_group   <= '0;
    end else if (net_load) begin
      if (e_pass || e_group == 4'(GROUPS - 1)) begin
        e_group <= '0;
        if (e_sub == 5'(LAST_SUB)) begin
          e_pass    <= 1'b1;
          e_sub     <= '0;
          e_carrier <= 1'b0;
          e_subband <= '0;
        end else begin
          e_sub <= e_sub + 5'd1;
          if (e_subband == 4'(SUBBANDS / 2 - 1)) begin
            e_carrier <= 1'b1;
            e_subband <= '0;
          end else begin
            e_subband <= e_subband + 4'd1;
          end
        end
      end else begin
        e_group <= e_group + 4'd1;
      end
    end
  end

  assign net_pass    = e_pass;
  assign net_carrier = e_carrier;
  assign net_subband = e_subband;
  assign net_flag    = flags[e_sub];
  assign net_group   = !e_pass ? e_group : e_carrier ? sel_group1 : sel_group0;
  assign net_rank    = e_pass && (e_carrier ? sel_rank1 : sel_rank0);
  assign net_last    = e_subband == 4'(SUBBANDS / 2 - 1) && (e_pass || e_group == 4'(GROUPS - 1));

endmodule
