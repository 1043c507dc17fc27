module fft_butterfly (
  input  logic             inverse,
  input  logic [3:0][18:0] level_re,
  input  logic [3:0][18:0] level_im,
  output logic [3:0][18:0] sum_re,
  output logic [3:0][18:0] sum_im
);

  logic signed [18:0] even_sum_re;
  logic signed [18:0] even_sum_im;
  logic signed [18:0] even_diff_re;
  logic signed [18:0] even_diff_im;
  logic signed [18:0] odd_sum_re;
  logic signed [18:0] odd_sum_im;
  logic signed [18:0] odd_diff_re;
  logic signed [18:0] odd_diff_im;
  logic signed [18:0] minus_j_re;
  logic signed [18:0] minus_j_im;
  logic signed [18:0] plus_j_re;
  logic signed [18:0] plus_j_im;

  // the first level comes in: a0 + a2, a0 - a2, a1 + a3 and a1 - a3
  assign even_sum_re = level_re[0];
  assign even_sum_im = level_im[0];
  assign even_diff_re = level_re[1];
  assign even_diff_im = level_im[1];
  assign odd_sum_re = level_re[2];
  assign odd_sum_im = level_im[2];
  assign odd_diff_re = level_re[3];
  assign odd_diff_im = level_im[3];

  // second level, with the odd difference turned by -j and +j
  assign minus_j_re = even_diff_re + odd_diff_im;
  assign minus_j_im = even_diff_im - odd_diff_re;
  assign plus_j_re = even_diff_re - odd_diff_im;
  assign plus_j_im = even_diff_im + odd_diff_re;

  // the inverse kernel swaps outputs 1 and 3
  assign sum_re[0] = even_sum_re + odd_sum_re;
  assign sum_im[0] = even_sum_im + odd_sum_im;
  assign sum_re[2] = even_sum_re - odd_sum_re;
  assign sum_im[2] = even_sum_im - odd_sum_im;
  assign sum_re[1] = inverse ? plus_j_re : minus_j_re;
  assign sum_im[1] = inverse ? plus_j_im : minus_j_im;
  assign sum_re[3] = inverse ? minus_j_re : plus_j_re;
  assign sum_im[3] = inverse ? minus_j_im : plus_j_im;

endmodule
