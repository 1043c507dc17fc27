module siso_costs (
  input  logic             clk,
  input  logic [9:0]       z,
  output logic [7:0][12:0] cost,
  output logic [3:0][12:0] branch
);

  logic signed [15:0] value;

  assign value = 16'(signed'(z));

  // products 3*k*z for the level magnitudes k
  logic signed [15:0] product1;
  logic signed [15:0] product3;
  logic signed [15:0] product5;
  logic signed [15:0] product7;

  // the upper level of a pair costs no more than the lower level x from z >= 48*(x + 4) on
  logic [3:0] upper;

  always_ff @(posedge clk) begin
    product1 <= (value <<< 1) + value;
    product3 <= (value <<< 3) + value;
    product5 <= (value <<< 4) - value;
    product7 <= (value <<< 4) + (value <<< 2) + value;
    upper[0] <= value >= -16'sd144;
    upper[1] <= value >= -16'sd48;
    upper[2] <= value >= 16'sd48;
    upper[3] <= value >= 16'sd144;
  end

  // 72*x*x - 3*x*z, by level index from x = -7 up
  logic signed [15:0] level_sum [8];

  always_comb begin
    level_sum[0] = 16'sd3528 + product7;
    level_sum[1] = 16'sd1800 + product5;
    level_sum[2] = 16'sd648 + product3;
    level_sum[3] = 16'sd72 + product1;
    level_sum[4] = 16'sd72 - product1;
    level_sum[5] = 16'sd648 - product3;
    level_sum[6] = 16'sd1800 - product5;
    level_sum[7] = 16'sd3528 - product7;
  end

  // cost is the sum shifted down by 2, which stays within 13 bits
  always_ff @(posedge clk) begin
    for (int level = 0; level < 8; level++) begin
      cost[level] <= level_sum[level][14:2];
    end
    for (int pair = 0; pair < 4; pair++) begin
      branch[pair] <= upper[pair] ? level_sum[pair + 4][14:2] : level_sum[pair][14:2];
    end
  end

endmodule
