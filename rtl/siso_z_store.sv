module siso_z_store (
  input  logic       clk,
  input  logic       write,
  input  logic [5:0] write_entry,
  input  logic [9:0] write_value,
  input  logic [5:0] forward_entry,
  output logic [9:0] forward_value,
  input  logic [5:0] backward_entry,
  output logic [9:0] backward_value
);

  logic [9:0] value [36];

  always_ff @(posedge clk) begin
    if (write) begin
      value[write_entry] <= write_value;
    end
  end

  always_comb begin
    forward_value = '0;
    backward_value = '0;
    for (int entry = 0; entry < 36; entry++) begin
      if (forward_entry == 6'(entry)) begin
        forward_value = value[entry];
      end
      if (backward_entry == 6'(entry)) begin
        backward_value = value[entry];
      end
    end
  end

endmodule
