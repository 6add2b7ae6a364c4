// Twiddle ROM

module csi_twiddle_rom (
  input  logic [4:0]         k,
  output logic signed [11:0] cos_value,
  output logic signed [10:0] diff_half,
  output logic signed [10:0] sum_half
);

  logic signed [11:0] sin_value;

  // round(1024 cos(2 pi k / 32)) and round(1024 sin(2 pi k / 32))
  always_comb begin
    case (k)
      5'd0 : begin cos_value = 12'sd1024; sin_value = 12'sd0;    end
      5'd1 : begin cos_value = 12'sd1004; sin_value = 12'sd200;  end
      5'd2 : begin cos_value = 12'sd946;  sin_value = 12'sd392;  end
      5'd3 : begin cos_value = 12'sd851;  sin_value = 12'sd569;  end
      5'd4 : begin cos_value = 12'sd724;  sin_value = 12'sd724;  end
      5'd5 : begin cos_value = 12'sd569;  sin_value = 12'sd851;  end
      5'd6 : begin cos_value = 12'sd392;  sin_value = 12'sd946;  end
      5'd7 : begin cos_value = 12'sd200;  sin_value = 12'sd1004; end
      5'd8 : begin cos_value = 12'sd0;    sin_value = 12'sd1024; end
      5'd9 : begin cos_value = -12'sd200; sin_value = 12'sd1004; end
      5'd10: begin cos_value = -12'sd392; sin_value = 12'sd946;  end
      5'd11: begin cos_value = -12'sd569; sin_value = 12'sd851;  end
      5'd12: begin cos_value = -12'sd724; sin_value = 12'sd724;  end
      5'd13: begin cos_value = -12'sd851; sin_value = 12'sd569;  end
      5'd14: begin cos_value = -12'sd946; sin_value = 12'sd392;  end
      5'd15: begin cos_value = -12'sd1004; sin_value = 12'sd200;  end
      5'd16: begin cos_value = -12'sd1024; sin_value = 12'sd0;    end
      5'd17: begin cos_value = -12'sd1004; sin_value = -12'sd200; end
      5'd18: begin cos_value = -12'sd946; sin_value = -12'sd392; end
      5'd19: begin cos_value = -12'sd851; sin_value = -12'sd569; end
      5'd20: begin cos_value = -12'sd724; sin_value = -12'sd724; end
      5'd21: begin cos_value = -12'sd569; sin_value = -12'sd851; end
      5'd22: begin cos_value = -12'sd392; sin_value = -12'sd946; end
      5'd23: begin cos_value = -12'sd200; sin_value = -12'sd1004; end
      5'd24: begin cos_value = 12'sd0;    sin_value = -12'sd1024; end
      5'd25: begin cos_value = 12'sd200;  sin_value = -12'sd1004; end
      5'd26: begin cos_value = 12'sd392;  sin_value = -12'sd946; end
      5'd27: begin cos_value = 12'sd569;  sin_value = -12'sd851; end
      5'd28: begin cos_value = 12'sd724;  sin_value = -12'sd724; end
      5'd29: begin cos_value = 12'sd851;  sin_value = -12'sd569; end
      5'd30: begin cos_value = 12'sd946;  sin_value = -12'sd392; end
      5'd31: begin cos_value = 12'sd1004; sin_value = -12'sd200; end
    endcase
  end

  // Give the three-multiplier product its factors s - c and c + s, which are even and
  // within 1448, as halves
  assign diff_half = 11'((sin_value - cos_value) >>> 1);
  assign sum_half  = 11'((cos_value + sin_value) >>> 1);

endmodule
