module rst_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // a kept cell, so that case analysis on test_mode cuts the pad reset out of the functional reset
  sg13g2_mux2_2 u_cell (
    .X  (rst_out_n),
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (test_mode)
  );

endmodule
