module bin_pipeline (
  input  logic        clk,
  input  logic        first,
  input  logic [10:0] vbar,
  input  logic [15:0] noise_var,
  input  logic [15:0] lms_step,
  input  logic [14:0] gain_scale,
  input  logic [31:0] bin_in,
  input  logic [31:0] chan_in,
  input  logic [31:0] spec_in,
  output logic [31:0] chan_out,
  output logic [18:0] power,
  output logic [31:0] z_out
);

  function automatic logic signed [15:0] sat16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -36'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // values that ride along the stages
  logic        [31:0] bin_pipe [1:9];
  logic        [31:0] chan_pipe [1:3];
  logic        [31:0] error_pipe [2:9];
  logic signed [16:0] weight_pipe_re [5:7];
  logic signed [16:0] weight_pipe_im [5:7];

  // S is zero in the first sweep
  logic signed [15:0] soft_in_re;
  logic signed [15:0] soft_in_im;
  logic signed [15:0] soft_out_re;
  logic signed [15:0] soft_out_im;

  assign soft_in_re = first ? 16'sd0 : bin_in[31:16];
  assign soft_in_im = first ? 16'sd0 : bin_in[15:0];
  assign soft_out_re = first ? 16'sd0 : bin_pipe[9][31:16];
  assign soft_out_im = first ? 16'sd0 : bin_pipe[9][15:0];

  // stage 1: H * S, rounded
  logic signed [33:0] chan_soft_re;
  logic signed [33:0] chan_soft_im;
  logic signed [15:0] estimate_re;
  logic signed [15:0] estimate_im;

  bin_cmult u_chan_soft (
    .a_re      (chan_in[31:16]),
    .a_im      (chan_in[15:0]),
    .b_re      (soft_in_re),
    .b_im      (soft_in_im),
    .addend_re (34'sd4096),
    .addend_im (34'sd4096),
    .p_re      (chan_soft_re),
    .p_im      (chan_soft_im)
  );

  always_ff @(posedge clk) begin
    estimate_re <= sat16(36'(chan_soft_re >>> 13));
    estimate_im <= sat16(36'(chan_soft_im >>> 13));
  end

  // stage 2: E = Y - H*S
  logic signed [15:0] received_re;
  logic signed [15:0] received_im;
  logic        [31:0] error_value;

  assign received_re = first ? bin_pipe[1][31:16] : spec_in[31:16];
  assign received_im = first ? bin_pipe[1][15:0] : spec_in[15:0];

  assign error_value = {sat16(36'(received_re) - 36'(estimate_re)), sat16(36'(received_im) - 36'(estimate_im))};

  // stage 3: Q = E * conj(S), rounded to 17 bits
  logic signed [33:0] correlation_re;
  logic signed [33:0] correlation_im;
  logic signed [16:0] gradient_re;
  logic signed [16:0] gradient_im;

  bin_cmult #(
    .CONJ (1'b1)
  ) u_error_soft (
    .a_re      (error_pipe[2][31:16]),
    .a_im      (error_pipe[2][15:0]),
    .b_re      (bin_pipe[2][31:16]),
    .b_im      (bin_pipe[2][15:0]),
    .addend_re (34'sd32768),
    .addend_im (34'sd32768),
    .p_re      (correlation_re),
    .p_im      (correlation_im)
  );

  always_ff @(posedge clk) begin
    gradient_re <= 17'(correlation_re >>> 16);
    gradient_im <= 17'(correlation_im >>> 16);
  end

  // stage 4: H + Q * LMS_STEP, unchanged in the first sweep
  logic signed [16:0] step;
  logic signed [33:0] updated_re;
  logic signed [33:0] updated_im;

  assign step = {1'b0, lms_step};
  assign updated_re = gradient_re * step + 34'sd2048 + (34'(signed'(chan_pipe[3][31:16])) <<< 12);
  assign updated_im = gradient_im * step + 34'sd2048 + (34'(signed'(chan_pipe[3][15:0])) <<< 12);

  always_ff @(posedge clk) begin
    if (first) begin
      chan_out <= chan_pipe[3];
    end else begin
      chan_out <= {sat16(36'(updated_re >>> 12)), sat16(36'(updated_im >>> 12))};
    end
  end

  // stage 5: M = |H|**2 and VH = conj(H) * V, each rounded; the conjugate
  // makes the weight derotate a complex channel
  logic signed [15:0] new_re;
  logic signed [15:0] new_im;
  logic signed [11:0] scale;
  logic signed [33:0] power_full;
  logic signed [27:0] scaled_re;
  logic signed [27:0] scaled_im;

  assign new_re = chan_out[31:16];
  assign new_im = chan_out[15:0];
  assign scale = {1'b0, vbar};
  assign power_full = new_re * new_re + new_im * new_im + 34'sd4096;
  assign scaled_re = new_re * scale + 28'sd512;
  assign scaled_im = 28'sd512 - new_im * scale;

  always_ff @(posedge clk) begin
    power <= 19'(power_full >>> 13);
  end

  // stage 6: D = max(256, rnd(M * V, 10) + NOISE_VAR)
  logic [30:0] denominator_full;
  logic [20:0] denominator_sum;
  logic [19:0] denominator;

  assign denominator_full = power * vbar + 31'd512 + {5'd0, noise_var, 10'd0};
  assign denominator_sum = 21'(denominator_full >> 10);

  always_ff @(posedge clk) begin
    if (denominator_sum < 21'd256) begin
      denominator <= 20'd256;
    end else begin
      denominator <= denominator_sum[19:0];
    end
  end

  // stage 7: leading one, table index and reciprocal
  logic [4:0] lead;
  logic [7:0] table_index;
  logic [9:0] recip_value;
  logic [9:0] reciprocal;
  logic [3:0] shift;

  always_comb begin
    lead = 5'd8;
    for (int bit_position = 9; bit_position < 20; bit_position++) begin
      if (denominator[bit_position]) begin
        lead = 5'(bit_position);
      end
    end
  end

  assign table_index = 8'(denominator >> (lead - 5'd8));

  bin_recip_rom u_recip_rom (
    .index (table_index),
    .value (recip_value)
  );

  always_ff @(posedge clk) begin
    reciprocal <= recip_value;
    shift <= 4'(lead - 5'd4);
  end

  // stage 8: G = sat(rnd(VH * R, e - 4), 16)
  logic signed [10:0] recip_signed;
  logic signed [26:0] half;
  logic signed [26:0] gain_full_re;
  logic signed [26:0] gain_full_im;
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;

  assign recip_signed = {1'b0, reciprocal};
  assign half = 27'sd1 <<< (shift - 4'd1);
  assign gain_full_re = weight_pipe_re[7] * recip_signed + half;
  assign gain_full_im = weight_pipe_im[7] * recip_signed + half;

  always_ff @(posedge clk) begin
    gain_re <= sat16(36'(gain_full_re >>> shift));
    gain_im <= sat16(36'(gain_full_im >>> shift));
  end

  // stage 9: GX = sat(rnd(G * K, 10), 16)
  logic signed [15:0] gain_scale_signed;
  logic signed [31:0] unbiased_full_re;
  logic signed [31:0] unbiased_full_im;
  logic signed [15:0] unbiased_re;
  logic signed [15:0] unbiased_im;

  assign gain_scale_signed = {1'b0, gain_scale};
  assign unbiased_full_re = gain_re * gain_scale_signed + 32'sd512;
  assign unbiased_full_im = gain_im * gain_scale_signed + 32'sd512;

  always_ff @(posedge clk) begin
    unbiased_re <= sat16(36'(unbiased_full_re >>> 10));
    unbiased_im <= sat16(36'(unbiased_full_im >>> 10));
  end

  // stage 10: Z = S + rnd(GX*E, 13)
  logic signed [33:0] cancel_re;
  logic signed [33:0] cancel_im;

  bin_cmult u_gain_error (
    .a_re      (unbiased_re),
    .a_im      (unbiased_im),
    .b_re      (error_pipe[9][31:16]),
    .b_im      (error_pipe[9][15:0]),
    .addend_re ((34'(soft_out_re) <<< 13) + 34'sd4096),
    .addend_im ((34'(soft_out_im) <<< 13) + 34'sd4096),
    .p_re      (cancel_re),
    .p_im      (cancel_im)
  );

  always_ff @(posedge clk) begin
    z_out <= {sat16(36'(cancel_re >>> 13)), sat16(36'(cancel_im >>> 13))};
  end

  // carried values
  always_ff @(posedge clk) begin
    bin_pipe[1] <= bin_in;
    chan_pipe[1] <= chan_in;
    for (int stage = 2; stage <= 9; stage++) begin
      bin_pipe[stage] <= bin_pipe[stage - 1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      chan_pipe[stage] <= chan_pipe[stage - 1];
    end
    error_pipe[2] <= error_value;
    for (int stage = 3; stage <= 9; stage++) begin
      error_pipe[stage] <= error_pipe[stage - 1];
    end
    weight_pipe_re[5] <= 17'(scaled_re >>> 10);
    weight_pipe_im[5] <= 17'(scaled_im >>> 10);
    for (int stage = 6; stage <= 7; stage++) begin
      weight_pipe_re[stage] <= weight_pipe_re[stage - 1];
      weight_pipe_im[stage] <= weight_pipe_im[stage - 1];
    end
  end

endmodule
