module cap_ddr_input (
  input  logic        clk_sym,
  input  logic        sym_rst_n,
  input  logic        sym_valid,
  input  logic        sym_sync,
  input  logic [9:0]  sym_data,
  output logic        entry_valid,
  output logic [22:0] entry
);

  // I, valid and sync sit in the middle of their window at the falling edge
  logic       valid_fall;
  logic       sync_fall;
  logic [9:0] i_fall;

  always_ff @(negedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      valid_fall <= 1'b0;
      sync_fall <= 1'b0;
      i_fall <= 10'd0;
    end else begin
      valid_fall <= sym_valid;
      sync_fall <= sym_sync;
      i_fall <= sym_data;
    end
  end

  // Q at the next rising edge, entry {start, end, sync, I, Q}
  logic in_stream;

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      in_stream <= 1'b0;
      entry_valid <= 1'b0;
      entry <= 23'd0;
    end else begin
      in_stream <= valid_fall;
      entry_valid <= valid_fall | in_stream;
      if (valid_fall) begin
        entry <= {~in_stream, 1'b0, sync_fall, i_fall, sym_data};
      end else begin
        entry <= {1'b0, 1'b1, 21'd0};
      end
    end
  end

endmodule
