module fft_twiddle_rom (
  input  logic        [8:0]  exponent,
  input  logic               conjugate,
  output logic signed [12:0] twiddle_re,
  output logic signed [12:0] twiddle_im
);

  logic [1:0]         quadrant;
  logic [6:0]         offset;
  logic               upper_half;
  logic [6:0]         octant_index;
  logic [23:0]        octant_value;
  logic [11:0]        cos_offset;
  logic [11:0]        sin_offset;
  logic signed [12:0] cos_angle;
  logic signed [12:0] sin_angle;
  logic signed [12:0] forward_re;
  logic signed [12:0] forward_im;

  assign quadrant = exponent[8:7];
  assign offset = exponent[6:0];
  assign upper_half = offset > 7'd64;
  assign octant_index = upper_half ? 7'(8'd128 - 8'(offset)) : offset;

  // round(2048 cos), round(2048 sin) of 2 pi j / 512, j = 0 to 64
  always_comb begin
    case (octant_index)
      7'd0: octant_value = {12'd2048, 12'd0};
      7'd1: octant_value = {12'd2048, 12'd25};
      7'd2: octant_value = {12'd2047, 12'd50};
      7'd3: octant_value = {12'd2047, 12'd75};
      7'd4: octant_value = {12'd2046, 12'd100};
      7'd5: octant_value = {12'd2044, 12'd126};
      7'd6: octant_value = {12'd2042, 12'd151};
      7'd7: octant_value = {12'd2040, 12'd176};
      7'd8: octant_value = {12'd2038, 12'd201};
      7'd9: octant_value = {12'd2036, 12'd226};
      7'd10: octant_value = {12'd2033, 12'd251};
      7'd11: octant_value = {12'd2029, 12'd276};
      7'd12: octant_value = {12'd2026, 12'd301};
      7'd13: octant_value = {12'd2022, 12'd325};
      7'd14: octant_value = {12'd2018, 12'd350};
      7'd15: octant_value = {12'd2013, 12'd375};
      7'd16: octant_value = {12'd2009, 12'd400};
      7'd17: octant_value = {12'd2004, 12'd424};
      7'd18: octant_value = {12'd1998, 12'd449};
      7'd19: octant_value = {12'd1993, 12'd473};
      7'd20: octant_value = {12'd1987, 12'd498};
      7'd21: octant_value = {12'd1980, 12'd522};
      7'd22: octant_value = {12'd1974, 12'd546};
      7'd23: octant_value = {12'd1967, 12'd570};
      7'd24: octant_value = {12'd1960, 12'd595};
      7'd25: octant_value = {12'd1952, 12'd619};
      7'd26: octant_value = {12'd1945, 12'd642};
      7'd27: octant_value = {12'd1937, 12'd666};
      7'd28: octant_value = {12'd1928, 12'd690};
      7'd29: octant_value = {12'd1920, 12'd714};
      7'd30: octant_value = {12'd1911, 12'd737};
      7'd31: octant_value = {12'd1902, 12'd760};
      7'd32: octant_value = {12'd1892, 12'd784};
      7'd33: octant_value = {12'd1882, 12'd807};
      7'd34: octant_value = {12'd1872, 12'd830};
      7'd35: octant_value = {12'd1862, 12'd853};
      7'd36: octant_value = {12'd1851, 12'd876};
      7'd37: octant_value = {12'd1840, 12'd898};
      7'd38: octant_value = {12'd1829, 12'd921};
      7'd39: octant_value = {12'd1818, 12'd943};
      7'd40: octant_value = {12'd1806, 12'd965};
      7'd41: octant_value = {12'd1794, 12'd988};
      7'd42: octant_value = {12'd1782, 12'd1009};
      7'd43: octant_value = {12'd1769, 12'd1031};
      7'd44: octant_value = {12'd1757, 12'd1053};
      7'd45: octant_value = {12'd1744, 12'd1074};
      7'd46: octant_value = {12'd1730, 12'd1096};
      7'd47: octant_value = {12'd1717, 12'd1117};
      7'd48: octant_value = {12'd1703, 12'd1138};
      7'd49: octant_value = {12'd1689, 12'd1159};
      7'd50: octant_value = {12'd1674, 12'd1179};
      7'd51: octant_value = {12'd1660, 12'd1200};
      7'd52: octant_value = {12'd1645, 12'd1220};
      7'd53: octant_value = {12'd1630, 12'd1240};
      7'd54: octant_value = {12'd1615, 12'd1260};
      7'd55: octant_value = {12'd1599, 12'd1280};
      7'd56: octant_value = {12'd1583, 12'd1299};
      7'd57: octant_value = {12'd1567, 12'd1319};
      7'd58: octant_value = {12'd1551, 12'd1338};
      7'd59: octant_value = {12'd1534, 12'd1357};
      7'd60: octant_value = {12'd1517, 12'd1375};
      7'd61: octant_value = {12'd1500, 12'd1394};
      7'd62: octant_value = {12'd1483, 12'd1412};
      7'd63: octant_value = {12'd1466, 12'd1430};
      7'd64: octant_value = {12'd1448, 12'd1448};
      default: octant_value = 24'd0;
    endcase
  end

  assign cos_offset = upper_half ? octant_value[11:0] : octant_value[23:12];
  assign sin_offset = upper_half ? octant_value[23:12] : octant_value[11:0];

  // quadrant fold
  always_comb begin
    case (quadrant)
      2'd0: begin
        cos_angle = 13'(cos_offset);
        sin_angle = 13'(sin_offset);
      end
      2'd1: begin
        cos_angle = -13'(sin_offset);
        sin_angle = 13'(cos_offset);
      end
      2'd2: begin
        cos_angle = -13'(cos_offset);
        sin_angle = -13'(sin_offset);
      end
      default: begin
        cos_angle = 13'(sin_offset);
        sin_angle = -13'(cos_offset);
      end
    endcase
  end

  // 2048 is kept only for exponent 0, every other +2048 is clipped to 2047
  always_comb begin
    forward_re = cos_angle;
    forward_im = -sin_angle;
    if (cos_angle == 13'sd2048 && exponent != 9'd0) begin
      forward_re = 13'sd2047;
    end
    if (forward_im == 13'sd2048) begin
      forward_im = 13'sd2047;
    end
  end

  assign twiddle_re = forward_re;
  assign twiddle_im = conjugate ? -forward_im : forward_im;

endmodule
