module bin_cmult #(
  parameter bit CONJ = 1'b0
) (
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [33:0] addend_re,
  input  logic signed [33:0] addend_im,
  output logic signed [33:0] p_re,
  output logic signed [33:0] p_im
);

  // a * b, or a * conj(b), plus an addend, in full precision
  generate
    if (CONJ) begin : g_conj
      assign p_re = a_re * b_re + a_im * b_im + addend_re;
      assign p_im = a_im * b_re - a_re * b_im + addend_im;
    end else begin : g_plain
      assign p_re = a_re * b_re - a_im * b_im + addend_re;
      assign p_im = a_im * b_re + a_re * b_im + addend_im;
    end
  endgenerate

endmodule
