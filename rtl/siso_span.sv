module siso_span (
  input  logic [3:0] trellis,
  input  logic [5:0] begin_quotient,
  input  logic [3:0] begin_remainder,
  input  logic [5:0] end_quotient,
  input  logic [3:0] end_remainder,
  output logic [5:0] run_first,
  output logic [5:0] run_after,
  output logic [5:0] steps
);

  // positions trellis + 12*i below a bound 12*q + r number q, plus one where trellis < r
  assign run_first = begin_quotient + 6'(trellis < begin_remainder);
  assign run_after = end_quotient + 6'(trellis < end_remainder);
  assign steps = 6'd32 - (run_after - run_first);

endmodule
