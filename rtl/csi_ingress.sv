// Channel-estimate ingress

module csi_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // Channel-estimate pins
  input  logic         ce_valid,
  output logic         ce_ready,
  input  logic [255:0] ce_data,
  input  logic         ce_carrier,
  input  logic [3:0]   ce_subband,
  input  logic         ce_last,
  input  logic         ce_ref,

  // Beat to the accumulator
  output logic         beat_valid,
  input  logic         beat_take,
  input  logic         beat_in_use,
  output logic [255:0] beat_data,
  output logic         beat_carrier,
  output logic [3:0]   beat_subband,
  output logic         beat_last,
  output logic         beat_ref,

  // Reference beat waiting for the swap
  input  logic         swap_hold,

  output logic         sideband_event
);

  localparam int GAP = 17;

  logic       ready_q;
  logic       taken_q;
  logic       held_q;
  logic [4:0] gap_q;
  logic       pin_clk;
  logic       drop;
  logic       handshake;
  logic       can_load;

  // Gate the pin registers to the cycles with ready high
  csi_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ready_q | rst),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    beat_data    <= ce_data;
    beat_carrier <= ce_carrier;
    beat_subband <= ce_subband;
    beat_last    <= ce_last;
    beat_ref     <= ce_ref;
  end

  // Take a beat, drop it on a bad subband
  assign ce_ready  = ready_q & ~port_rst;
  assign handshake = ce_valid & ce_ready;
  assign drop      = beat_subband > 4'd12;

  assign beat_valid     = (taken_q & ~drop) | held_q;
  assign sideband_event = taken_q & (drop | (beat_ref & ~beat_last));

  // Hold the beat until the accumulator starts on it
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 1'b0;
      held_q  <= 1'b0;
    end else begin
      taken_q <= handshake;
      held_q  <= beat_valid & ~beat_take;
    end
  end

  // Space the beats by 18 cycles at least
  always_ff @(posedge clk) begin
    if (rst)
      gap_q <= '0;
    else if (handshake)
      gap_q <= 5'(GAP - 1);
    else if (gap_q != '0)
      gap_q <= gap_q - 5'd1;
  end

  // Raise ready once the pin registers may be overwritten
  assign can_load = ~beat_valid & ~beat_in_use & ~swap_hold & (gap_q == '0);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else if (ready_q)
      ready_q <= ~ce_valid;
    else
      ready_q <= can_load;
  end

endmodule
