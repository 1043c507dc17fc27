module bin_recip_rom (
  input  logic [7:0] index,
  output logic [9:0] value
);

  // round(2**17 / (256 + i)) for i = 0 to 255, evaluated at elaboration
  function automatic logic [255:0][9:0] reciprocal_table();
    logic [255:0][9:0] entries;
    for (int entry = 0; entry < 256; entry++) begin
      entries[entry] = 10'((2 ** 18 / (256 + entry) + 1) / 2);
    end
    return entries;
  endfunction

  localparam logic [255:0][9:0] RECIP = reciprocal_table();

  assign value = RECIP[index];

endmodule
