// Capacity from the fixed-point logarithm

module csi_log2
  import csi_pkg::*;
#(
  parameter int WIDTH = 37,
  parameter int OFFSET = 3072
) (
  input  logic             clk,
  input  logic             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // The table has no clock gate of its own.
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  input  logic [WIDTH-1:0] value,
  output logic             out_valid,
  output logic [CAP_W-1:0] capacity
);

  localparam int LEAD_W = $clog2(WIDTH);

  logic [LEAD_W-1:0] lead;
  logic [5:0]        fraction;
  logic [LEAD_W-1:0] lead_q;
  logic [5:0]        fraction_q;
  logic              valid_q;

  logic [13:0]       log_value;
  logic [14:0]       difference;

  // Mantissa table, round(256 log2(1 + f/64))
  function automatic logic [7:0] mantissa(input logic [5:0] f);
    case (f)
      6'd0:  mantissa = 8'd0;
      6'd1:  mantissa = 8'd6;
      6'd2:  mantissa = 8'd11;
      6'd3:  mantissa = 8'd17;
      6'd4:  mantissa = 8'd22;
      6'd5:  mantissa = 8'd28;
      6'd6:  mantissa = 8'd33;
      6'd7:  mantissa = 8'd38;
      6'd8:  mantissa = 8'd44;
      6'd9:  mantissa = 8'd49;
      6'd10: mantissa = 8'd54;
      6'd11: mantissa = 8'd59;
      6'd12: mantissa = 8'd63;
      6'd13: mantissa = 8'd68;
      6'd14: mantissa = 8'd73;
      6'd15: mantissa = 8'd78;
      6'd16: mantissa = 8'd82;
      6'd17: mantissa = 8'd87;
      6'd18: mantissa = 8'd92;
      6'd19: mantissa = 8'd96;
      6'd20: mantissa = 8'd100;
      6'd21: mantissa = 8'd105;
      6'd22: mantissa = 8'd109;
      6'd23: mantissa = 8'd113;
      6'd24: mantissa = 8'd118;
      6'd25: mantissa = 8'd122;
      6'd26: mantissa = 8'd126;
      6'd27: mantissa = 8'd130;
      6'd28: mantissa = 8'd134;
      6'd29: mantissa = 8'd138;
      6'd30: mantissa = 8'd142;
      6'd31: mantissa = 8'd146;
      6'd32: mantissa = 8'd150;
      6'd33: mantissa = 8'd154;
      6'd34: mantissa = 8'd157;
      6'd35: mantissa = 8'd161;
      6'd36: mantissa = 8'd165;
      6'd37: mantissa = 8'd169;
      6'd38: mantissa = 8'd172;
      6'd39: mantissa = 8'd176;
      6'd40: mantissa = 8'd179;
      6'd41: mantissa = 8'd183;
      6'd42: mantissa = 8'd186;
      6'd43: mantissa = 8'd190;
      6'd44: mantissa = 8'd193;
      6'd45: mantissa = 8'd197;
      6'd46: mantissa = 8'd200;
      6'd47: mantissa = 8'd203;
      6'd48: mantissa = 8'd207;
      6'd49: mantissa = 8'd210;
      6'd50: mantissa = 8'd213;
      6'd51: mantissa = 8'd216;
      6'd52: mantissa = 8'd220;
      6'd53: mantissa = 8'd223;
      6'd54: mantissa = 8'd226;
      6'd55: mantissa = 8'd229;
      6'd56: mantissa = 8'd232;
      6'd57: mantissa = 8'd235;
      6'd58: mantissa = 8'd238;
      6'd59: mantissa = 8'd241;
      6'd60: mantissa = 8'd244;
      6'd61: mantissa = 8'd247;
      6'd62: mantissa = 8'd250;
      default: mantissa = 8'd253;
    endcase
  endfunction

  // Find the leading one and the six bits below it; zero counts as one
  always_comb begin
    logic [WIDTH+5:0] extended;
    lead = '0;
    fraction = '0;
    extended = {value, 6'd0};
    for (int bit_index = 1; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        lead = LEAD_W'(bit_index);
        fraction = extended[bit_index +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_q     <= lead;
    fraction_q <= fraction;
  end

  // Add the table and remove the noise floor
  assign log_value = 14'({lead_q, 8'd0}) | 14'(mantissa(fraction_q));
  assign difference = {1'b0, log_value} - 15'(OFFSET);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_q   <= in_valid;
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q)
      capacity <= difference[14] ? '0 : CAP_W'(difference[13:0]);
  end

endmodule
