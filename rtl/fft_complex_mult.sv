module fft_complex_mult (
  input  logic               clk,
  input  logic               inverse,
  input  logic signed [17:0] operand_re,
  input  logic signed [17:0] operand_im,
  input  logic signed [12:0] twiddle_re,
  input  logic signed [12:0] twiddle_im,
  output logic signed [17:0] product_re,
  output logic signed [17:0] product_im
);

  logic signed [18:0] operand_sum;
  logic signed [13:0] twiddle_sum;
  logic signed [13:0] twiddle_diff;
  logic signed [29:0] shared;
  logic signed [29:0] real_part;
  logic signed [29:0] imag_part;
  logic signed [29:0] rounding;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;
  // verilator lint_on UNUSEDSIGNAL

  // three products: re = tr (ar + ai) - ai (tr + ti), im = tr (ar + ai) + ar (ti - tr);
  // each is kept modulo 2**30, which is exact because the sums fit
  assign operand_sum = 19'(operand_re) + 19'(operand_im);
  assign twiddle_sum = 14'(twiddle_re) + 14'(twiddle_im);
  assign twiddle_diff = 14'(twiddle_im) - 14'(twiddle_re);

  always_ff @(posedge clk) begin
    shared <= 30'(operand_sum) * 30'(twiddle_re);
    real_part <= 30'(operand_im) * 30'(twiddle_sum);
    imag_part <= 30'(operand_re) * 30'(twiddle_diff);
  end

  // sum, round and scale by 2048 (inverse) or 4096 (forward)
  assign rounding = inverse ? 30'sd1024 : 30'sd2048;
  assign sum_re = shared - real_part + rounding;
  assign sum_im = shared + imag_part + rounding;

  always_ff @(posedge clk) begin
    product_re <= inverse ? sum_re[28:11] : sum_re[29:12];
    product_im <= inverse ? sum_im[28:11] : sum_im[29:12];
  end

endmodule
