module siso_mapper #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 last_pass,
  input  logic                 llr_valid,
  input  logic [2:0][10:0]     llr,
  input  logic [TAG_WIDTH-1:0] llr_tag,
  output logic                 valid,
  output logic [9:0]           field,
  output logic [16:0]          variance,
  output logic [TAG_WIDTH-1:0] field_tag,
  output logic                 busy
);

  logic [3:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], llr_valid};
    end
  end

  assign valid = stage_valid[3];
  assign busy = |stage_valid;

  logic [TAG_WIDTH-1:0] tag_q [4];

  always_ff @(posedge clk) begin
    tag_q[0] <= llr_tag;
    for (int stage = 1; stage < 4; stage++) begin
      tag_q[stage] <= tag_q[stage - 1];
    end
  end

  assign field_tag = tag_q[3];

  // table index min(63, |L|) and the five-bit llrs
  logic signed [10:0] magnitude [3];
  logic signed [8:0]  eighths [2];
  logic [5:0]         index [3];
  logic [2:0]         negative [2];
  logic [9:0]         pair [3];

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      magnitude[bit_index] = llr[bit_index][10] ? -signed'(llr[bit_index]) : signed'(llr[bit_index]);
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      eighths[bit_index] = 9'((12'(signed'(llr[bit_index + 1])) + 12'sd4) >>> 3);
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      index[bit_index] <= |magnitude[bit_index][9:6] ? 6'd63 : magnitude[bit_index][5:0];
      negative[0][bit_index] <= llr[bit_index][10];
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (eighths[bit_index] > 9'sd15) begin
        pair[0][5*bit_index +: 5] <= 5'd15;
      end else if (eighths[bit_index] < -9'sd15) begin
        pair[0][5*bit_index +: 5] <= 5'b10001;
      end else begin
        pair[0][5*bit_index +: 5] <= eighths[bit_index][4:0];
      end
    end
  end

  // tanh table
  logic [6:0]  tanh_value [3];
  logic [12:0] spread_value [3];
  logic [6:0]  tanh_q [3];
  logic [12:0] spread_q [3];

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_table
    siso_tanh_rom u_rom (
      .index     (index[bit_index]),
      .magnitude (tanh_value[bit_index]),
      .spread    (spread_value[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    tanh_q <= tanh_value;
    spread_q <= spread_value;
    negative[1] <= negative[0];
    pair[1] <= pair[0];
  end

  // signed soft bits weighted by 4, 2 and 1
  logic signed [7:0] soft_bit [3];
  logic signed [9:0] weighted;
  logic [16:0]       spread_sum;

  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      soft_bit[bit_index] = negative[1][bit_index] ? -signed'({1'b0, tanh_q[bit_index]}) : signed'({1'b0, tanh_q[bit_index]});
    end
  end

  always_ff @(posedge clk) begin
    weighted <= (10'(soft_bit[2]) <<< 2) + (10'(soft_bit[1]) <<< 1) + 10'(soft_bit[0]);
    spread_sum <= (17'(spread_q[2]) << 4) + (17'(spread_q[1]) << 2) + 17'(spread_q[0]);
    pair[2] <= pair[1];
  end

  // soft symbol (48*w + 32) >> 6, which equals (3*w + 2) >> 2
  logic signed [11:0] soft_sum;

  assign soft_sum = (12'(weighted) <<< 1) + 12'(weighted) + 12'sd2;

  always_ff @(posedge clk) begin
    field <= last_pass ? pair[2] : 10'(soft_sum >>> 2);
    variance <= spread_sum;
  end

endmodule
