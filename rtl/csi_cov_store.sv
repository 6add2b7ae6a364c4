// Covariance store

module csi_cov_store (
  input  logic         clk,
  input  logic         rst,
  // The store has no clock gate; the port is kept for the common unit pins
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Accumulator port
  input  logic         acc_rd_req,
  input  logic         acc_rd_pair,
  input  logic [7:0]   acc_rd_addr,
  output logic [255:0] acc_rd_data,
  input  logic         acc_wr_req,
  input  logic         acc_wr_pair,
  input  logic [7:0]   acc_wr_addr,
  input  logic [127:0] acc_wr_data,

  // Flags of the accumulating set
  output logic [25:0]  acc_flags,
  input  logic         flag_set,
  input  logic [4:0]   flag_index,

  // Reference beat and report
  input  logic         ref_begin,
  input  logic         ref_written,
  output logic         report_start,
  input  logic         report_done,
  output logic         swap_hold,

  // Snapshot read port
  input  logic         snap_rd_req,
  input  logic [7:0]   snap_rd_addr,
  output logic [255:0] snap_rd_data,
  output logic [25:0]  snap_flags,

  // Status levels
  output logic         busy,
  output logic         swap_pending,
  output logic         snapshot_set
);

  // Set selection: 0 when set A holds the snapshot and set B accumulates
  logic        snap_set_q;
  logic [25:0] flags_a;
  logic [25:0] flags_b;
  logic        ref_wait;
  logic        ref_done;
  logic        busy_q;
  logic        report_start_q;
  logic        swap;

  // Swap once the reference beat is written back and no report runs
  assign swap = ref_wait & (ref_done | ref_written) & ~busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_set_q     <= 1'b1;
      ref_wait       <= 1'b0;
      ref_done       <= 1'b0;
      busy_q         <= 1'b0;
      report_start_q <= 1'b0;
    end else begin
      report_start_q <= swap;
      if (swap) begin
        snap_set_q <= ~snap_set_q;
        ref_wait   <= 1'b0;
        ref_done   <= 1'b0;
        busy_q     <= 1'b1;
      end else begin
        if (ref_begin)
          ref_wait <= 1'b1;
        if (ref_written)
          ref_done <= 1'b1;
        if (report_done)
          busy_q <= 1'b0;
      end
    end
  end

  assign report_start = report_start_q;
  assign swap_hold    = ref_wait;
  assign busy         = busy_q;
  assign swap_pending = ref_wait & busy_q;
  assign snapshot_set = snap_set_q;

  // Flags: set by the accumulator, cleared when a set starts accumulating
  always_ff @(posedge clk) begin
    if (rst) begin
      flags_a <= '0;
      flags_b <= '0;
    end else if (swap) begin
      if (snap_set_q)
        flags_b <= '0;
      else
        flags_a <= '0;
    end else if (flag_set) begin
      if (snap_set_q)
        flags_a[flag_index] <= 1'b1;
      else
        flags_b[flag_index] <= 1'b1;
    end
  end

  assign acc_flags  = snap_set_q ? flags_a : flags_b;
  assign snap_flags = snap_set_q ? flags_b : flags_a;

  // Bank requests of the accumulating set, two banks a cycle
  logic [3:0]       acc_req;
  logic [3:0]       acc_write;
  logic [3:0][7:0]  acc_addr;
  logic [3:0][63:0] bank_wdata;

  for (genvar b = 0; b < 4; b++) begin : g_acc_port
    localparam logic PAIR = (b >= 2);
    assign acc_write[b]  = acc_wr_req & (acc_wr_pair == PAIR);
    assign acc_req[b]    = (acc_rd_req & (acc_rd_pair == PAIR)) | acc_write[b];
    assign acc_addr[b]   = acc_write[b] ? acc_wr_addr : acc_rd_addr;
    assign bank_wdata[b] = acc_wr_data[64*(b%2) +: 64];
  end

  // Route each set to the accumulator or to the snapshot port
  logic [7:0]       bank_req;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_route
    assign bank_req[b]       = snap_set_q ? acc_req[b]   : snap_rd_req;
    assign bank_write[b]     = snap_set_q & acc_write[b];
    assign bank_addr[b]      = snap_set_q ? acc_addr[b]  : snap_rd_addr;
    assign bank_req[b+4]     = snap_set_q ? snap_rd_req  : acc_req[b];
    assign bank_write[b+4]   = ~snap_set_q & acc_write[b];
    assign bank_addr[b+4]    = snap_set_q ? snap_rd_addr : acc_addr[b];

    assign acc_rd_data[64*b +: 64]  = snap_set_q ? bank_rdata[b]   : bank_rdata[b+4];
    assign snap_rd_data[64*b +: 64] = snap_set_q ? bank_rdata[b+4] : bank_rdata[b];
  end

  // Set A
  csi_sram_256x64 u_bank_0 (
    .clk   (clk),
    .req   (bank_req[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  csi_sram_256x64 u_bank_1 (
    .clk   (clk),
    .req   (bank_req[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  csi_sram_256x64 u_bank_2 (
    .clk   (clk),
    .req   (bank_req[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  csi_sram_256x64 u_bank_3 (
    .clk   (clk),
    .req   (bank_req[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Set B
  csi_sram_256x64 u_bank_4 (
    .clk   (clk),
    .req   (bank_req[4]),
    .write (bank_write[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[4])
  );

  csi_sram_256x64 u_bank_5 (
    .clk   (clk),
    .req   (bank_req[5]),
    .write (bank_write[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[5])
  );

  csi_sram_256x64 u_bank_6 (
    .clk   (clk),
    .req   (bank_req[6]),
    .write (bank_write[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[6])
  );

  csi_sram_256x64 u_bank_7 (
    .clk   (clk),
    .req   (bank_req[7]),
    .write (bank_write[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[7])
  );

  // The accumulator's reads and writes of one bank fall on cycles of opposite parity
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(acc_rd_req && acc_wr_req && acc_rd_pair == acc_wr_pair));
  end

endmodule
