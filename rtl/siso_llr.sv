module siso_llr #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 launch,
  input  logic [3:0][13:0]     alpha,
  input  logic [3:0][13:0]     beta,
  input  logic [7:0][12:0]     cost,
  input  logic [TAG_WIDTH-1:0] tag,
  input  logic [15:0]          scale,
  output logic                 valid,
  output logic [2:0][10:0]     llr,
  output logic [TAG_WIDTH-1:0] llr_tag,
  output logic                 busy
);

  // metric pairs over s0 for each {Z1, Z0}, as {alpha state, beta state}
  localparam logic [7:0] LEFT_ALPHA = {2'd1, 2'd0, 2'd1, 2'd0};
  localparam logic [7:0] LEFT_BETA = {2'd3, 2'd1, 2'd2, 2'd0};
  localparam logic [7:0] RIGHT_ALPHA = {2'd3, 2'd2, 2'd3, 2'd2};
  localparam logic [7:0] RIGHT_BETA = {2'd2, 2'd0, 2'd3, 2'd1};

  localparam logic signed [10:0] LLR_LIMIT = 11'sd1023;

  logic [7:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], launch};
    end
  end

  assign valid = stage_valid[7];
  assign busy = |stage_valid;

  // inputs
  logic [3:0][13:0]     alpha_q;
  logic [3:0][13:0]     beta_q;
  logic [7:0][12:0]     cost_q;
  logic [TAG_WIDTH-1:0] tag_q [8];

  always_ff @(posedge clk) begin
    alpha_q <= alpha;
    beta_q <= beta;
    cost_q <= cost;
    tag_q[0] <= tag;
    for (int stage = 1; stage < 8; stage++) begin
      tag_q[stage] <= tag_q[stage - 1];
    end
  end

  assign llr_tag = tag_q[7];

  // alpha plus beta, least over s0
  logic [15:0]        left_pair [4];
  logic [15:0]        right_pair [4];
  logic [14:0]        pair_min [4];
  logic [7:0][12:0]   cost_pair;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      left_pair[pair] = 16'(alpha_q[LEFT_ALPHA[2*pair +: 2]]) + 16'(beta_q[LEFT_BETA[2*pair +: 2]]);
      right_pair[pair] = 16'(alpha_q[RIGHT_ALPHA[2*pair +: 2]]) + 16'(beta_q[RIGHT_BETA[2*pair +: 2]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_min[pair] <= (right_pair[pair] < left_pair[pair]) ? right_pair[pair][14:0] : left_pair[pair][14:0];
    end
    cost_pair <= cost_q;
  end

  // add the branch cost of each level
  logic signed [16:0] level_metric [8];

  always_ff @(posedge clk) begin
    for (int level = 0; level < 8; level++) begin
      level_metric[level] <= signed'({2'b00, pair_min[level % 4]}) + 17'(signed'(cost_pair[level]));
    end
  end

  // least metric over Z2 for each pair, and over pairs of the Z2 = 0 and Z2 = 1 halves
  logic signed [16:0] best_pair [4];
  logic signed [16:0] best_half [4];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      best_pair[pair] <= level_metric[pair + 4] < level_metric[pair] ? level_metric[pair + 4] : level_metric[pair];
    end
    for (int half = 0; half < 4; half++) begin
      best_half[half] <= level_metric[2*half + 1] < level_metric[2*half] ? level_metric[2*half + 1] : level_metric[2*half];
    end
  end

  function automatic logic signed [17:0] difference_of_minima(
    input logic signed [16:0] first_a,
    input logic signed [16:0] first_b,
    input logic signed [16:0] second_a,
    input logic signed [16:0] second_b
  );
    logic signed [16:0] first_min;
    logic signed [16:0] second_min;
    first_min = first_b < first_a ? first_b : first_a;
    second_min = second_b < second_a ? second_b : second_a;
    difference_of_minima = 18'(first_min) - 18'(second_min);
  endfunction

  // raw llrs, the bit 0 minimum less the bit 1 minimum
  logic signed [17:0] raw [3];

  always_ff @(posedge clk) begin
    raw[2] <= difference_of_minima(best_half[0], best_half[1], best_half[2], best_half[3]);
    raw[1] <= difference_of_minima(best_pair[0], best_pair[1], best_pair[2], best_pair[3]);
    raw[0] <= difference_of_minima(best_pair[0], best_pair[2], best_pair[1], best_pair[3]);
  end

  // steps come two cycles apart, so Z0 takes the second multiplier in the cycle after Z2 and Z1
  logic signed [16:0] scale_value;
  logic signed [17:0] raw_held;
  logic signed [17:0] second_operand;
  logic signed [34:0] first_product;
  logic signed [34:0] second_product;
  logic signed [34:0] product [3];

  assign scale_value = signed'({1'b0, scale});
  assign second_operand = stage_valid[5] ? raw_held : raw[1];
  assign first_product = 35'(raw[2]) * 35'(scale_value);
  assign second_product = 35'(second_operand) * 35'(scale_value);

  always_ff @(posedge clk) begin
    raw_held <= raw[0];
    if (stage_valid[4]) begin
      product[2] <= first_product;
      product[1] <= second_product;
    end
    if (stage_valid[5]) begin
      product[0] <= second_product;
    end
  end

  // round by 12 bits and clip
  logic signed [22:0] rounded [3];

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      rounded[bit_index] = 23'((product[bit_index] + 35'sd2048) >>> 12);
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (rounded[bit_index] > 23'(LLR_LIMIT)) begin
        llr[bit_index] <= LLR_LIMIT;
      end else if (rounded[bit_index] < -23'(LLR_LIMIT)) begin
        llr[bit_index] <= -LLR_LIMIT;
      end else begin
        llr[bit_index] <= rounded[bit_index][10:0];
      end
    end
  end

endmodule
