module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_stage;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_stage <= 1'b1;
      sync_out <= sync_stage;
    end
  end

  // scan controls the reset directly
  rst_mux u_bypass (
    .rst_func_n (sync_out),
    .rst_test_n (rst_in_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_out_n)
  );

endmodule
