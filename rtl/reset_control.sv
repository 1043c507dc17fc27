module reset_control (
  input  logic clk,
  input  logic sym_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cap_soft_reset,
  input  logic dp_soft_reset,
  input  logic mbist_busy,
  output logic core_rst_n,
  output logic cap_rst_n,
  output logic dp_rst_n,
  output logic sym_rst_n
);

  // chip reset into the core clock
  rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // soft resets
  logic cap_release;
  logic dp_release;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cap_release <= 1'b0;
      dp_release <= 1'b0;
    end else begin
      cap_release <= ~cap_soft_reset;
      dp_release <= ~(dp_soft_reset | mbist_busy);
    end
  end

  rst_mux u_cap_bypass (
    .rst_func_n (cap_release),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (cap_rst_n)
  );

  rst_mux u_dp_bypass (
    .rst_func_n (dp_release),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (dp_rst_n)
  );

  // symbol clock reset
  // test mode keeps the soft reset bit, a scan flop, out of the reset path
  logic sym_reset_in_n;

  assign sym_reset_in_n = rst_n & ~(cap_soft_reset & ~test_mode);

  rst_sync u_sym_rst_sync (
    .clk       (sym_clk),
    .rst_in_n  (sym_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (sym_rst_n)
  );

endmodule
