// Report stream

module csi_report (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // The report has no clock gate of its own.
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  report_start,
  input  logic [15:0]           report_seq,

  // Carrier results
  input  logic [1:0]            carrier_done,
  input  logic [1:0]            no_candidate,
  input  logic [1:0][3:0]       flagged_count,
  input  logic [1:0][3:0]       wideband_cqi,
  input  logic [3:0]            sel_group0,
  input  logic                  sel_rank0,
  input  logic [3:0]            sel_group1,
  input  logic                  sel_rank1,
  input  logic [1:0][12:0][8:0] fields,

  output logic                  rpt_valid,
  input  logic                  rpt_ready,
  output logic [31:0]           rpt_data,
  output logic                  rpt_last,
  output logic                  report_done
);

  logic        valid_q;
  logic        last_q;
  logic        running_q;
  logic [3:0]  index_q;

  logic        take;
  logic        finish;
  logic [3:0]  next_index;
  logic        next_ready;
  logic [31:0] next_word;

  logic [15:0][15:0] subband_fields;

  // Spread the fields of the word's carrier, with zeros beyond subband 12
  always_comb begin
    subband_fields = '0;
    for (int subband = 0; subband < 13; subband++) begin
      logic [8:0] field;
      field = fields[next_index[3]][subband];
      subband_fields[subband] = {field[8], 3'b000, field[7:4], 4'b0000, field[3:0]};
    end
  end

  // Build the word at the next index
  always_comb begin
    logic       carrier;
    logic [2:0] position;
    carrier = next_index[3];
    position = next_index[2:0];
    if (position == 3'd0) begin
      next_word = {carrier,
                   flagged_count[carrier] != 4'd0,
                   no_candidate[carrier],
                   carrier ? sel_rank1 : sel_rank0,
                   carrier ? sel_group1 : sel_group0,
                   wideband_cqi[carrier],
                   flagged_count[carrier],
                   report_seq};
    end else begin
      next_word = {subband_fields[{position, 1'b0} - 4'd1], subband_fields[{position, 1'b0} - 4'd2]};
    end
  end

  // Offer the next word once its carrier is done
  assign take = valid_q && rpt_ready;
  assign finish = take && last_q;
  assign next_index = valid_q ? index_q + 4'd1 : index_q;
  assign next_ready = running_q && !finish && carrier_done[next_index[3]];

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      index_q   <= '0;
    end else if (report_start) begin
      running_q <= 1'b1;
      index_q   <= '0;
    end else begin
      if (finish)
        running_q <= 1'b0;
      if (take)
        index_q <= index_q + 4'd1;
    end
  end

  // Hold the word while the stream is stalled
  always_ff @(posedge clk) begin
    if (rst || report_start) begin
      valid_q  <= 1'b0;
      rpt_data <= '0;
      last_q   <= 1'b0;
    end else if (!valid_q || rpt_ready) begin
      valid_q <= next_ready;
      if (next_ready) begin
        rpt_data <= next_word;
        last_q   <= next_index == 4'd15;
      end else begin
        last_q <= 1'b0;
      end
    end
  end

  // Drop the handshake in the first cycle of reset, as the stream's reset timing asks
  assign rpt_valid = valid_q && !port_rst;
  assign rpt_last = last_q && !port_rst;

  always_ff @(posedge clk) begin
    if (rst)
      report_done <= 1'b0;
    else
      report_done <= finish;
  end

endmodule
