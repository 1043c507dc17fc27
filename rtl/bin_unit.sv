module bin_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,

  input  logic         x_start,
  input  logic         x_slot,
  input  logic         x_first,
  input  logic [10:0]  x_vbar,
  output logic         x_done,
  input  logic         init_start,
  output logic         init_done,

  input  logic [15:0]  chan_init,
  input  logic [15:0]  noise_var,
  input  logic [15:0]  lms_step,

  input  logic         xb_phase,
  output logic         xb_rd_en,
  output logic [7:0]   xb_rd_addr,
  output logic         xb_wr_en,
  output logic [7:0]   xb_wr_addr,
  output logic [127:0] xb_wr_data,
  input  logic [127:0] xb_rd_data,

  input  logic [18:0]  bist_bus,
  output logic [2:0]   bist_fail
);

  // sweep cycle 0 is the first granted bank cycle, and every fourth cycle
  // after it is granted. Group g is read from the banks in cycles 8g and
  // 8g+4, its bins enter the pipeline in cycles 8g+8 to 8g+15, and its
  // results are written back in cycles 8g+28 and 8g+32.
  localparam int LAST_CYCLE = 536;
  localparam int LATENCY = 10;  // stages of bin_pipeline
  localparam logic [14:0] SCALE_LIMIT = 15'd16384;
  localparam logic [18:0] POWER_RESET = 19'd8192;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ALIGN,
    STATE_SWEEP,
    STATE_INIT
  } state_t;

  state_t      state;
  logic [9:0]  cycle;
  logic        slot;
  logic        first;
  logic [10:0] vbar;
  logic [15:0] noise_var_copy;
  logic [15:0] lms_step_copy;
  logic        sweeping;
  logic        starting;
  logic [7:0]  chan_addr;

  assign sweeping = state == STATE_SWEEP;
  assign starting = state == STATE_IDLE && x_start && !init_start;

  // bank of point {g, 0, e}
  function automatic logic [1:0] bank_offset(input logic [5:0] group);
    return group[5:4] + group[3:2] + group[1:0];
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sat(a + b, 16) or sat(a - b, 16), halved with rnd(x, 1) for the bins
  function automatic logic [15:0] combine(input logic [15:0] a, input logic [15:0] b,
                                          input logic subtract, input logic halve);
    logic signed [17:0] total;
    if (subtract) begin
      total = 18'(signed'(a)) - 18'(signed'(b));
    end else begin
      total = 18'(signed'(a)) + 18'(signed'(b));
    end
    if (halve) begin
      total = (total + 18'sd1) >>> 1;
    end
    return saturate(total);
  endfunction

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      cycle <= '0;
      x_done <= 1'b0;
      init_done <= 1'b0;
    end else begin
      x_done <= 1'b0;
      init_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (init_start) begin
            state <= STATE_INIT;
          end else if (x_start) begin
            state <= STATE_ALIGN;
          end
        end
        STATE_ALIGN: begin
          cycle <= '0;
          if (xb_phase) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          cycle <= cycle + 10'd1;
          if (cycle == 10'(LAST_CYCLE)) begin
            x_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_INIT: begin
          if (chan_addr == 8'd255) begin
            init_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // register copies taken at x_start. The initialization runs the pipeline
  // as a first sweep, so that the power of CHAN_INIT reaches power_mean.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && init_start) begin
      first <= 1'b1;
    end else if (starting) begin
      slot <= x_slot;
      first <= x_first;
      vbar <= x_first ? 11'd1024 : x_vbar;
      noise_var_copy <= noise_var;
      lms_step_copy <= lms_step;
    end
  end

  // bank reads: the port changes only at the end of a granted cycle, so it
  // holds through the next xb_phase cycle and the granted cycle after it
  logic       grant;
  logic [7:0] next_grant;

  assign grant = sweeping && cycle[1:0] == 2'd0;
  assign next_grant = cycle[9:2] + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_rd_en <= 1'b0;
    end else if (starting) begin
      xb_rd_en <= 1'b1;
    end else if (grant) begin
      xb_rd_en <= next_grant < 8'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      xb_rd_addr <= {x_slot, 7'd0};
    end else if (grant) begin
      xb_rd_addr <= {slot, next_grant[6:0]};
    end
  end

  // points of the group by bank, e = 0 held until the e = 1 points arrive
  logic [127:0] points_next;
  logic [127:0] pair_even;
  logic [127:0] pair_odd;
  logic [1:0]   pair_offset;

  always_ff @(posedge clk) begin
    if (cycle[2:0] == 3'd2) begin
      points_next <= xb_rd_data;
    end
    if (cycle[2:0] == 3'd6) begin
      pair_even <= points_next;
      pair_odd <= xb_rd_data;
      pair_offset <= bank_offset(cycle[8:3]);
    end
  end

  // one bin a cycle: sum of pair d, then its difference
  logic [2:0]   bin_index;
  logic [1:0]   pair_lane;
  logic [31:0]  even_point;
  logic [31:0]  odd_point;
  logic [31:0]  bin_current;

  assign bin_index = 3'(cycle[2:0] + 3'd1);
  assign pair_lane = 2'(pair_offset + bin_index[2:1]);
  assign even_point = pair_even[32 * pair_lane +: 32];
  assign odd_point = pair_odd[32 * pair_lane +: 32];

  always_ff @(posedge clk) begin
    bin_current <= {combine(even_point[31:16], odd_point[31:16], bin_index[0], 1'b1),
                    combine(even_point[15:0], odd_point[15:0], bin_index[0], 1'b1)};
  end

  // u_chan and u_spec: word j = {g, d} is read for its sum bin entering the
  // pipeline in cycle 8 + 2j, and written back from the pipeline's outputs
  logic        chan_req;
  logic        chan_we;
  logic [63:0] chan_wdata;
  logic [63:0] chan_rdata;
  logic [1:0]  spec_req;
  logic        spec_we;
  logic [7:0]  spec_addr;
  logic [63:0] spec_wdata;
  logic [63:0] spec0_rdata;
  logic [63:0] spec1_rdata;
  logic [31:0] chan_out;
  logic [31:0] chan_previous;
  logic        chan_read_slot;
  logic        chan_write_slot;
  logic        spec_read_slot;
  logic        spec_write_slot;

  assign chan_read_slot = sweeping && !cycle[0] && cycle >= 10'd4 && cycle <= 10'd514;
  assign chan_write_slot = sweeping && cycle[0] && cycle >= 10'd13 && cycle <= 10'd523 && !first;
  assign spec_read_slot = sweeping && cycle[0] && cycle >= 10'd5 && cycle <= 10'd515 && !first;
  assign spec_write_slot = sweeping && cycle[0] && cycle >= 10'd9 && cycle <= 10'd519 && first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_req <= 1'b0;
      spec_req <= 2'b00;
    end else begin
      chan_req <= (state == STATE_IDLE && init_start) || (state == STATE_INIT && chan_addr != 8'd255) ||
                  chan_read_slot || chan_write_slot;
      spec_req[0] <= (spec_read_slot || spec_write_slot) && !slot;
      spec_req[1] <= (spec_read_slot || spec_write_slot) && slot;
    end
  end

  always_ff @(posedge clk) begin
    chan_previous <= chan_out;
    if (state == STATE_IDLE && init_start) begin
      chan_we <= 1'b1;
      chan_addr <= 8'd0;
      chan_wdata <= {chan_init, 16'd0, chan_init, 16'd0};
    end else if (state == STATE_INIT) begin
      chan_addr <= chan_addr + 8'd1;
    end else if (chan_read_slot) begin
      chan_we <= 1'b0;
      chan_addr <= 8'(cycle[9:1] - 9'd2);
    end else if (chan_write_slot) begin
      chan_we <= 1'b1;
      chan_addr <= 8'(cycle[9:1] - 9'd6);
      chan_wdata <= {chan_previous, chan_out};
    end
  end

  always_ff @(posedge clk) begin
    if (spec_read_slot) begin
      spec_we <= 1'b0;
      spec_addr <= 8'(cycle[9:1] - 9'd2);
    end
    if (sweeping && first) begin
      if (cycle[0]) begin
        spec_wdata[31:0] <= bin_current;
      end else begin
        spec_wdata[63:32] <= bin_current;
      end
    end
    if (spec_write_slot) begin
      spec_we <= 1'b1;
      spec_addr <= 8'(cycle[9:1] - 9'd4);
    end
  end

  // read data, held for the sum and the difference bin of the word
  logic [63:0] chan_hold;
  logic [63:0] spec_hold;
  logic [31:0] chan_in;
  logic [31:0] spec_in;

  always_ff @(posedge clk) begin
    if (state == STATE_INIT) begin
      chan_hold <= chan_wdata;
    end else if (cycle[0]) begin
      chan_hold <= chan_rdata;
    end else begin
      spec_hold <= slot ? spec1_rdata : spec0_rdata;
    end
  end

  assign chan_in = cycle[0] ? chan_hold[31:0] : chan_hold[63:32];
  assign spec_in = cycle[0] ? spec_hold[63:32] : spec_hold[31:0];

  // mean channel power. Each sweep sums M of the values that it leaves in
  // u_chan, which are the ones that the next sweep reads.
  logic [18:0] power;
  logic [27:0] power_sum;
  logic [18:0] power_mean;
  logic        power_count;

  assign power_count = sweeping && cycle >= 10'd13 && cycle <= 10'd524;

  always_ff @(posedge clk) begin
    if (starting) begin
      power_sum <= '0;
    end else if (power_count) begin
      power_sum <= power_sum + 28'(power);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_mean <= POWER_RESET;
    end else if (state == STATE_INIT && chan_addr == 8'd255) begin
      power_mean <= power;
    end else if (sweeping && cycle == 10'(LAST_CYCLE)) begin
      power_mean <= 19'((power_sum + 28'd256) >> 9);
    end
  end

  // weight scale K, one value a sweep. It settles five cycles after x_start,
  // long before the first bin reaches stage 9.
  logic [29:0] signal_full;
  logic [19:0] signal;
  logic [20:0] total_sum;
  logic [19:0] total;
  logic [4:0]  signal_lead;
  logic [7:0]  signal_index;
  logic [4:0]  index_lead;
  logic        signal_small;
  logic [9:0]  signal_recip;
  logic [9:0]  recip_value;
  logic [19:0] total_hold;
  logic [4:0]  lead_hold;
  logic        small_hold;
  logic [29:0] ratio_full;
  logic [4:0]  ratio_lead;
  logic        ratio_small;
  logic [29:0] ratio_half;
  logic [29:0] ratio;
  logic [14:0] gain_scale;

  assign signal_full = power_mean * vbar + 30'd512;
  assign total_sum = 21'(signal) + 21'(noise_var_copy);

  always_ff @(posedge clk) begin
    signal <= 20'(signal_full >> 10);
  end

  always_comb begin
    signal_lead = 5'd0;
    for (int bit_position = 1; bit_position < 20; bit_position++) begin
      if (signal[bit_position]) begin
        signal_lead = 5'(bit_position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (total_sum < 21'd256) begin
      total <= 20'd256;
    end else begin
      total <= total_sum[19:0];
    end
    signal_index <= 8'({signal, 8'd0} >> signal_lead);
    index_lead <= signal_lead;
    signal_small <= signal < 20'd4;
  end

  bin_recip_rom u_scale_rom (
    .index (signal_index),
    .value (recip_value)
  );

  always_ff @(posedge clk) begin
    signal_recip <= recip_value;
    total_hold <= total;
    lead_hold <= index_lead;
    small_hold <= signal_small;
  end

  always_ff @(posedge clk) begin
    ratio_full <= total_hold * signal_recip;
    ratio_lead <= lead_hold;
    ratio_small <= small_hold;
  end

  assign ratio_half = 30'd1 << (ratio_lead - 5'd2);
  assign ratio = (ratio_full + ratio_half) >> (ratio_lead - 5'd1);

  always_ff @(posedge clk) begin
    if (ratio_small || ratio > 30'(SCALE_LIMIT)) begin
      gain_scale <= SCALE_LIMIT;
    end else begin
      gain_scale <= ratio[14:0];
    end
  end

  // per-bin arithmetic
  logic [31:0] z_out;
  logic [31:0] z_previous;

  bin_pipeline u_pipeline (
    .clk        (clk),
    .first      (first),
    .vbar       (vbar),
    .noise_var  (noise_var_copy),
    .lms_step   (lms_step_copy),
    .gain_scale (gain_scale),
    .bin_in     (bin_current),
    .chan_in    (chan_in),
    .spec_in    (spec_in),
    .chan_out   (chan_out),
    .power      (power),
    .z_out      (z_out)
  );

  // q0 and q1 of pair d, formed when its difference bin leaves the pipeline
  logic [127:0] q0_collect;
  logic [127:0] q1_collect;
  logic         result_cycle;
  logic [1:0]   result_lane;

  assign result_cycle = cycle[0] ^ 1'(LATENCY % 2);
  assign result_lane = 2'(cycle[2:1] - 2'((LATENCY + 9) / 2));

  always_ff @(posedge clk) begin
    z_previous <= z_out;
    if (result_cycle) begin
      for (int d = 0; d < 4; d++) begin
        if (result_lane == 2'(d)) begin
          q0_collect[32 * d +: 32] <= {combine(z_previous[31:16], z_out[31:16], 1'b0, 1'b0),
                                       combine(z_previous[15:0], z_out[15:0], 1'b0, 1'b0)};
          q1_collect[32 * d +: 32] <= {combine(z_previous[31:16], z_out[31:16], 1'b1, 1'b0),
                                       combine(z_previous[15:0], z_out[15:0], 1'b1, 1'b0)};
        end
      end
    end
  end

  // bank writes: q0 of group g goes out at the end of cycle 8g+26, in time
  // for the grant of cycle 8g+28 and clear of that of 8g+24; q1 follows at
  // the end of the granted cycle 8g+28
  logic [127:0] q1_hold;
  logic [5:0]   write_group;
  logic [1:0]   write_offset;
  logic         write_q0;
  logic         write_q1;

  assign write_group = 6'(cycle[9:3] - 7'd3);
  assign write_offset = bank_offset(write_group);
  assign write_q0 = sweeping && cycle[2:0] == 3'd2 && cycle >= 10'd26 && cycle <= 10'(LAST_CYCLE - 6);
  assign write_q1 = sweeping && cycle[2:0] == 3'd4 && cycle >= 10'd28 && cycle <= 10'(LAST_CYCLE - 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_wr_en <= 1'b0;
    end else if (write_q0) begin
      xb_wr_en <= 1'b1;
    end else if (sweeping && cycle == 10'(LAST_CYCLE)) begin
      xb_wr_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_q0) begin
      xb_wr_addr <= {slot, write_group, 1'b0};
      for (int bank = 0; bank < 4; bank++) begin
        xb_wr_data[32 * bank +: 32] <= q0_collect[32 * 2'(bank - write_offset) +: 32];
        q1_hold[32 * bank +: 32] <= q1_collect[32 * 2'(bank - write_offset) +: 32];
      end
    end else if (write_q1) begin
      xb_wr_addr <= {slot, write_group, 1'b1};
      xb_wr_data <= q1_hold;
    end
  end

  // macros
  sram_1p256x64 #(
    .COLLAR_ID (6)
  ) u_spec0 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .req       (spec_req[0]),
    .we        (spec_we),
    .addr      (spec_addr),
    .wdata     (spec_wdata),
    .bmask     ({64{1'b1}}),
    .rdata     (spec0_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  sram_1p256x64 #(
    .COLLAR_ID (7)
  ) u_spec1 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .req       (spec_req[1]),
    .we        (spec_we),
    .addr      (spec_addr),
    .wdata     (spec_wdata),
    .bmask     ({64{1'b1}}),
    .rdata     (spec1_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  sram_1p256x64 #(
    .COLLAR_ID (8)
  ) u_chan (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .req       (chan_req),
    .we        (chan_we),
    .addr      (chan_addr),
    .wdata     (chan_wdata),
    .bmask     ({64{1'b1}}),
    .rdata     (chan_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[2])
  );

  // the engine marks every fourth cycle for the whole sweep
  always_ff @(posedge clk) begin
    if (sweeping && cycle < 10'(LAST_CYCLE)) begin
      assert (xb_phase == (cycle[1:0] == 2'd3));
    end
  end

endmodule
