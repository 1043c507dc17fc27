module siso_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic             clk,
  input  logic             step,
  input  logic             first,
  input  logic [3:0][12:0] branch,
  output logic [3:0][13:0] metric_next,
  output logic [1:0]       least_state,
  output logic [3:0][13:0] metric
);

  // the two transitions into each result, as {state, branch} by result index
  localparam logic [7:0] LEFT_STATE = BACKWARD ? {2'd3, 2'd1, 2'd2, 2'd0} : {2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [7:0] LEFT_BRANCH = BACKWARD ? {2'd1, 2'd0, 2'd1, 2'd0} : {2'd3, 2'd1, 2'd2, 2'd0};
  localparam logic [7:0] RIGHT_STATE = BACKWARD ? {2'd2, 2'd0, 2'd3, 2'd1} : {2'd3, 2'd3, 2'd2, 2'd2};
  localparam logic [7:0] RIGHT_BRANCH = BACKWARD ? {2'd3, 2'd2, 2'd3, 2'd2} : {2'd1, 2'd3, 2'd0, 2'd2};

  localparam logic [13:0] LIMIT = 14'd16383;

  // add and compare
  logic signed [16:0] source [4];
  logic signed [16:0] path [4];
  logic signed [16:0] left_sum [4];
  logic signed [16:0] right_sum [4];

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      source[state] = first ? 17'sd0 : signed'({3'b000, metric[state]});
      path[state] = 17'(signed'(branch[state]));
    end
    for (int result = 0; result < 4; result++) begin
      left_sum[result] = source[LEFT_STATE[2*result +: 2]] + path[LEFT_BRANCH[2*result +: 2]];
      right_sum[result] = source[RIGHT_STATE[2*result +: 2]] + path[RIGHT_BRANCH[2*result +: 2]];
    end
  end

  logic signed [16:0] survivor [4];
  logic               pending;

  always_ff @(posedge clk) begin
    pending <= step;
    for (int result = 0; result < 4; result++) begin
      survivor[result] <= (right_sum[result] < left_sum[result]) ? right_sum[result] : left_sum[result];
    end
  end

  // normalize to the least survivor and limit
  logic signed [16:0] lower_first;
  logic signed [16:0] lower_second;
  logic signed [16:0] least;
  logic [16:0]        normalized [4];

  logic first_pick;
  logic second_pick;
  logic second_lower;

  always_comb begin
    first_pick = survivor[1] < survivor[0];
    second_pick = survivor[3] < survivor[2];
    lower_first = first_pick ? survivor[1] : survivor[0];
    lower_second = second_pick ? survivor[3] : survivor[2];
    second_lower = lower_second < lower_first;
    least = second_lower ? lower_second : lower_first;
    least_state = second_lower ? {1'b1, second_pick} : {1'b0, first_pick};
    for (int state = 0; state < 4; state++) begin
      normalized[state] = survivor[state] - least;
      metric_next[state] = |normalized[state][16:14] ? LIMIT : normalized[state][13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      metric <= metric_next;
    end
  end

endmodule
