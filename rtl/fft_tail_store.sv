module fft_tail_store (
  input  logic       clk,
  input  logic       shift,
  input  logic       replace,
  input  logic [9:0] write_data,
  output logic [9:0] head
);

  // read and written in frame order, one entry a butterfly; without replace the entries go round
  // and are back in place after the 64 butterflies of a soft transform
  logic [63:0][9:0] entry;

  assign head = entry[0];

  always_ff @(posedge clk) begin
    if (shift) begin
      entry[62:0] <= entry[63:1];
      entry[63] <= replace ? write_data : entry[0];
    end
  end

endmodule
