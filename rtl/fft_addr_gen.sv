module fft_addr_gen (
  input  logic            slot,
  input  logic [1:0]      span,
  input  logic [6:0]      index,
  output logic [1:0]      base_bank,
  output logic [3:0][7:0] address
);

  logic [8:0]      base;
  logic [3:0][1:0] digit;

  // butterfly base: two zero bits at the span's digit
  always_comb begin
    case (span)
      2'd0: base = {2'b00, index};
      2'd1: base = {index[6:5], 2'b00, index[4:0]};
      2'd2: base = {index[6:3], 2'b00, index[2:0]};
      default: base = {index[6:1], 2'b00, index[0]};
    endcase
  end

  assign base_bank = base[8:7] + base[6:5] + base[4:3] + base[2:1];

  // point v of the butterfly lies in bank base_bank + v
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      digit[bank] = 2'(bank) - base_bank;
      case (span)
        2'd0: address[bank] = {slot, digit[bank], base[6:3], base[0]};
        2'd1: address[bank] = {slot, base[8:7], digit[bank], base[4:3], base[0]};
        2'd2: address[bank] = {slot, base[8:5], digit[bank], base[0]};
        default: address[bank] = {slot, base[8:3], base[0]};
      endcase
    end
  end

endmodule
