module fft_butterfly (
  input  logic             inverse,
  input  logic [3:0][17:0] point_re,
  input  logic [3:0][17:0] point_im,
  output logic [3:0][18:0] sum_re,
  output logic [3:0][18:0] sum_im
);

  logic signed [18:0] in0_re;
  logic signed [18:0] in0_im;
  logic signed [18:0] in1_re;
  logic signed [18:0] in1_im;
  logic signed [18:0] in2_re;
  logic signed [18:0] in2_im;
  logic signed [18:0] in3_re;
  logic signed [18:0] in3_im;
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

  assign in0_re = 19'(signed'(point_re[0]));
  assign in0_im = 19'(signed'(point_im[0]));
  assign in1_re = 19'(signed'(point_re[1]));
  assign in1_im = 19'(signed'(point_im[1]));
  assign in2_re = 19'(signed'(point_re[2]));
  assign in2_im = 19'(signed'(point_im[2]));
  assign in3_re = 19'(signed'(point_re[3]));
  assign in3_im = 19'(signed'(point_im[3]));

  // first level
  assign even_sum_re = in0_re + in2_re;
  assign even_sum_im = in0_im + in2_im;
  assign even_diff_re = in0_re - in2_re;
  assign even_diff_im = in0_im - in2_im;
  assign odd_sum_re = in1_re + in3_re;
  assign odd_sum_im = in1_im + in3_im;
  assign odd_diff_re = in1_re - in3_re;
  assign odd_diff_im = in1_im - in3_im;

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
