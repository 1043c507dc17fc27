module siso_tanh_rom (
  input  logic [5:0]  index,
  output logic [6:0]  magnitude,
  output logic [12:0] spread
);

  // round(64 * tanh(index / 16)) and 4096 minus its square
  logic [19:0] entry;

  always_comb begin
    case (index)
      6'd0: entry = {7'd0, 13'd4096};
      6'd1: entry = {7'd4, 13'd4080};
      6'd2: entry = {7'd8, 13'd4032};
      6'd3: entry = {7'd12, 13'd3952};
      6'd4: entry = {7'd16, 13'd3840};
      6'd5: entry = {7'd19, 13'd3735};
      6'd6: entry = {7'd23, 13'd3567};
      6'd7: entry = {7'd26, 13'd3420};
      6'd8: entry = {7'd30, 13'd3196};
      6'd9: entry = {7'd33, 13'd3007};
      6'd10: entry = {7'd35, 13'd2871};
      6'd11: entry = {7'd38, 13'd2652};
      6'd12: entry = {7'd41, 13'd2415};
      6'd13: entry = {7'd43, 13'd2247};
      6'd14: entry = {7'd45, 13'd2071};
      6'd15: entry = {7'd47, 13'd1887};
      6'd16: entry = {7'd49, 13'd1695};
      6'd17: entry = {7'd50, 13'd1596};
      6'd18: entry = {7'd52, 13'd1392};
      6'd19: entry = {7'd53, 13'd1287};
      6'd20: entry = {7'd54, 13'd1180};
      6'd21: entry = {7'd55, 13'd1071};
      6'd22: entry = {7'd56, 13'd960};
      6'd23: entry = {7'd57, 13'd847};
      6'd24: entry = {7'd58, 13'd732};
      6'd25: entry = {7'd59, 13'd615};
      6'd26: entry = {7'd59, 13'd615};
      6'd27: entry = {7'd60, 13'd496};
      6'd28: entry = {7'd60, 13'd496};
      6'd29: entry = {7'd61, 13'd375};
      6'd30: entry = {7'd61, 13'd375};
      6'd31: entry = {7'd61, 13'd375};
      6'd32: entry = {7'd62, 13'd252};
      6'd33: entry = {7'd62, 13'd252};
      6'd34: entry = {7'd62, 13'd252};
      6'd35: entry = {7'd62, 13'd252};
      6'd36: entry = {7'd63, 13'd127};
      6'd37: entry = {7'd63, 13'd127};
      6'd38: entry = {7'd63, 13'd127};
      6'd39: entry = {7'd63, 13'd127};
      6'd40: entry = {7'd63, 13'd127};
      6'd41: entry = {7'd63, 13'd127};
      6'd42: entry = {7'd63, 13'd127};
      6'd43: entry = {7'd63, 13'd127};
      6'd44: entry = {7'd63, 13'd127};
      6'd45: entry = {7'd64, 13'd0};
      6'd46: entry = {7'd64, 13'd0};
      6'd47: entry = {7'd64, 13'd0};
      6'd48: entry = {7'd64, 13'd0};
      6'd49: entry = {7'd64, 13'd0};
      6'd50: entry = {7'd64, 13'd0};
      6'd51: entry = {7'd64, 13'd0};
      6'd52: entry = {7'd64, 13'd0};
      6'd53: entry = {7'd64, 13'd0};
      6'd54: entry = {7'd64, 13'd0};
      6'd55: entry = {7'd64, 13'd0};
      6'd56: entry = {7'd64, 13'd0};
      6'd57: entry = {7'd64, 13'd0};
      6'd58: entry = {7'd64, 13'd0};
      6'd59: entry = {7'd64, 13'd0};
      6'd60: entry = {7'd64, 13'd0};
      6'd61: entry = {7'd64, 13'd0};
      6'd62: entry = {7'd64, 13'd0};
      6'd63: entry = {7'd64, 13'd0};
    endcase
  end

  assign magnitude = entry[19:13];
  assign spread = entry[12:0];

endmodule
