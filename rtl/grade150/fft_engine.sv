module fft_engine #(
  parameter int NUM_MULT = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         eng_start,
  input  logic [1:0]   eng_op,
  input  logic         eng_slot,
  input  logic [2:0]   eng_ring_base,
  input  logic         eng_zero_hist,
  input  logic [6:0]   eng_fut_count,
  input  logic         eng_write_tail,
  input  logic         eng_last_pass,
  output logic         eng_done,
  output logic         eng_busy,

  output logic         ring_rd_req,
  output logic [7:0]   ring_rd_addr0,
  output logic [7:0]   ring_rd_addr1,
  input  logic         ring_rd_gnt,
  input  logic [63:0]  ring_rd_data0,
  input  logic [63:0]  ring_rd_data1,

  output logic         es_req,
  output logic         es_we,
  output logic         es_slot,
  output logic [7:0]   es_addr,
  output logic [31:0]  es_wdata,
  output logic [31:0]  es_bmask,
  input  logic         es_gnt,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  es_rdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         x_active,
  output logic         xb_phase,
  input  logic         xb_rd_en,
  input  logic [7:0]   xb_rd_addr,
  input  logic         xb_wr_en,
  input  logic [7:0]   xb_wr_addr,
  input  logic [127:0] xb_wr_data,
  output logic [127:0] xb_rd_data,

  input  logic [18:0]  bist_bus,
  output logic [3:0]   bist_fail
);

  localparam logic [1:0] SOURCE_BANK = 2'd0;
  localparam logic [1:0] SOURCE_RING_EVEN = 2'd1;
  localparam logic [1:0] SOURCE_RING_ODD = 2'd2;
  localparam logic [1:0] SOURCE_SOFT = 2'd3;

  // step and stage
  logic       step_active;
  logic       step_inverse;
  logic       step_soft;
  logic       step_slot;
  logic [2:0] step_ring_base;
  logic       step_zero_hist;
  logic [6:0] step_fut_count;
  logic       step_write_tail;
  logic       step_last_pass;
  logic [1:0] stage;
  logic [7:0] entry_count;
  logic [1:0] stage_span;
  logic       stage_from_ring;
  logic       stage_from_soft;
  logic       stage_from_bank;
  logic       stage_to_soft;
  logic       stage_drained;
  logic       stage_advance;
  logic       step_done;

  // slots
  logic [1:0] phase;
  logic       x_active_q;
  logic       reserve_next;
  logic       entry_valid;
  logic [6:0] entry_index;
  logic [1:0] entry_source;
  logic       entry_second;
  logic       block_after;
  logic       slot_free;
  logic [7:0] count_after;
  logic       entries_left;

  // control pipeline, one position per cycle after the slot
  logic [8:1]      pipe_valid;
  logic [7:1][6:0] pipe_index;
  logic [7:1][1:0] pipe_span;
  logic [2:1][1:0] pipe_source;
  logic [8:1]      pipe_to_soft;
  logic [3:1]      pipe_second;

  // bank reads of the engine
  logic            bank_issue;
  logic            bank_issue_next;
  logic [6:0]      issue_index;
  logic [3:0][7:0] issue_address;

  // ring reads
  logic [6:0] ring_pair;
  logic       ring_second;
  logic       ring_granted;
  logic [6:0] pair_after;
  logic       second_after;
  logic       odd_pending;
  logic       odd_pending_after;
  logic [5:0] odd_pair;
  logic [5:0] odd_pair_after;
  logic       odd_release;
  logic       odd_release_next;
  logic       ring_request_next;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0] ring_even_high;
  logic [2:0] ring_odd_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0] ring_word_high0;
  logic [1:0] ring_word_high1;
  logic [5:0] ring_word_low;
  logic [1:0] ring_first_delay;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ring_even_data;
  logic [63:0] ring_odd_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][19:0] ring_first_hold;
  logic [3:0][19:0] ring_odd_hold;

  // soft port
  logic        soft_read_next;
  logic        soft_credit_ready;
  logic        soft_drained;
  logic        soft_push;
  logic [29:0] soft_push_fields;
  logic [29:0] soft_fields;

  // tail
  logic [9:0] tail_read_data;
  logic       tail_shift;

  // datapath
  logic [1:0]       read_base_bank_next;
  logic [1:0]       read_base_bank;
  logic [3:0][31:0] bank_rdata;
  logic [3:0][15:0] crossbar_next_re;
  logic [3:0][15:0] crossbar_next_im;
  logic [3:0][18:0] crossbar_level_re;
  logic [3:0][18:0] crossbar_level_im;
  logic             crossbar_inverse;
  logic [3:0][16:0] crossbar_re;
  logic [3:0][16:0] crossbar_im;
  logic             fourth_zero_next;
  logic             fourth_zero;
  logic             ahead_valid;
  logic             ahead_second;
  logic [6:0]       ahead_step;
  logic             next_valid;
  logic             next_second;
  logic [6:0]       next_step;
  logic [2:0][17:0] forward_next_re;
  logic [2:0][17:0] forward_next_im;
  logic [2:0][17:0] inverse_next_re;
  logic [2:0][17:0] inverse_next_im;
  logic [2:0][17:0] forward_current_re;
  logic [2:0][17:0] forward_current_im;
  logic [2:0][17:0] inverse_current_re;
  logic [2:0][17:0] inverse_current_im;
  logic [17:0]      direct_re;
  logic [17:0]      direct_im;
  logic [3:0]       butterfly_inverse;
  logic             result_inverse;
  logic [3:0][17:0] product_re;
  logic [3:0][17:0] product_im;
  logic [3:0][18:0] forward_level_re;
  logic [3:0][18:0] forward_level_im;
  logic [3:0][18:0] forward_out_re;
  logic [3:0][18:0] forward_out_im;
  logic [3:0][18:0] product_level_re;
  logic [3:0][18:0] product_level_im;
  logic [3:0][18:0] inverse_out_re;
  logic [3:0][18:0] inverse_out_im;
  logic [3:0][18:0] sum_re;
  logic [3:0][18:0] sum_im;
  logic [3:0][15:0] result_re;
  logic [3:0][15:0] result_im;
  logic [1:0]       write_base_bank;
  logic [3:0][7:0]  write_address;
  logic [2:0][11:0] soft_result;

  // bank ports
  logic             bank_a_req;
  logic [3:0][7:0]  bank_a_addr;
  logic             bank_b_req;
  logic [3:0][7:0]  bank_b_addr;
  logic [3:0][31:0] bank_b_wdata;

  function automatic logic [15:0] saturate_16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // a sample or soft symbol enters shifted left by 5
  function automatic logic [15:0] input_point(input logic [9:0] value);
    return {value[9], value, 5'd0};
  endfunction

  function automatic logic [17:0] round_half(input logic signed [18:0] value);
    // verilator lint_off UNUSEDSIGNAL
    logic signed [19:0] rounded;
    // verilator lint_on UNUSEDSIGNAL
    rounded = 20'(value) + 20'sd1;
    return rounded[18:1];
  endfunction

  // inverse operands enter the multipliers doubled, so that both directions take bits 29:12
  function automatic logic [17:0] doubled(input logic [15:0] value);
    return {value[15], value, 1'b0};
  endfunction

  function automatic logic [3:0][17:0] widened(input logic [3:0][15:0] point);
    logic [3:0][17:0] wide;
    for (int index = 0; index < 4; index++) begin
      wide[index] = 18'(signed'(point[index]));
    end
    return wide;
  endfunction

  // first butterfly level: a0 + a2, a0 - a2, a1 + a3, a1 - a3, with round added to the first two
  function automatic logic [3:0][18:0] first_level(input logic [3:0][17:0] point, input logic round);
    logic [3:0][18:0] level;
    level[0] = 19'(signed'(point[0])) + 19'(signed'(point[2])) + 19'(round);
    level[1] = 19'(signed'(point[0])) - 19'(signed'(point[2])) + 19'(round);
    level[2] = 19'(signed'(point[1])) + 19'(signed'(point[3]));
    level[3] = 19'(signed'(point[1])) - 19'(signed'(point[3]));
    return level;
  endfunction

  function automatic logic [6:0] twiddle_step(input logic [6:0] index, input logic [1:0] span);
    case (span)
      2'd0: return index;
      2'd1: return {index[4:0], 2'd0};
      2'd2: return {index[2:0], 4'd0};
      default: return {index[0], 6'd0};
    endcase
  endfunction

  // z = sat(rnd(y, 5), 10), from bits 15:4 of y
  function automatic logic [9:0] output_field(input logic signed [11:0] value);
    // verilator lint_off UNUSEDSIGNAL
    logic signed [12:0] rounded;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [11:0] scaled;
    rounded = 13'(value) + 13'sd1;
    scaled = rounded[12:1];
    if (scaled > 12'sd511) begin
      return 10'h1ff;
    end
    if (scaled < -12'sd512) begin
      return 10'h200;
    end
    return scaled[9:0];
  endfunction

  // stage configuration
  assign stage_span = step_inverse ? ~stage : stage;
  assign stage_from_ring = !step_inverse && !step_soft && stage == 2'd0;
  assign stage_from_soft = !step_inverse && step_soft && stage == 2'd0;
  assign stage_from_bank = step_inverse || stage != 2'd0;
  assign stage_to_soft = step_inverse && stage == 2'd3;

  // a stage ends with its last write, the next one reads from the cycle after
  assign stage_drained = entry_count[7] && pipe_valid[6:1] == 6'd0;
  assign stage_advance = step_active && stage != 2'd3 && stage_drained;
  assign step_done = step_active && stage == 2'd3 && stage_drained && !pipe_valid[7]
                     && (!stage_to_soft || (!pipe_valid[8] && soft_drained));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_inverse <= 1'b0;
      step_soft <= 1'b0;
      step_slot <= 1'b0;
      step_ring_base <= 3'd0;
      step_zero_hist <= 1'b0;
      step_fut_count <= 7'd0;
      step_write_tail <= 1'b0;
      step_last_pass <= 1'b0;
      stage <= 2'd0;
      entry_count <= 8'd0;
      eng_done <= 1'b0;
      eng_busy <= 1'b0;
    end else begin
      eng_done <= step_done;
      if (eng_start) begin
        eng_busy <= 1'b1;
      end else if (eng_done) begin
        eng_busy <= 1'b0;
      end
      if (eng_start && !step_active) begin
        step_active <= 1'b1;
        step_inverse <= eng_op[1];
        step_soft <= eng_op == 2'd1;
        step_slot <= eng_slot;
        step_ring_base <= eng_ring_base;
        step_zero_hist <= eng_zero_hist;
        step_fut_count <= eng_fut_count;
        step_write_tail <= eng_write_tail;
        step_last_pass <= eng_last_pass;
        stage <= 2'd0;
        entry_count <= 8'd0;
      end else if (step_done) begin
        step_active <= 1'b0;
      end else if (stage_advance) begin
        stage <= stage + 1'b1;
        entry_count <= 8'd0;
      end else begin
        entry_count <= count_after;
      end
    end
  end

  // sweep slots: every fourth cycle while x_active. The first grant waits until no engine write
  // falls in its cycle or in the one four cycles later, which a read issued just before the
  // reservation began can still take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      x_active_q <= 1'b0;
      reserve_next <= 1'b0;
      xb_phase <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      x_active_q <= x_active;
      reserve_next <= phase == 2'd1 && x_active_q;
      xb_phase <= phase == 2'd1 && x_active_q && !(pipe_valid[6] && !pipe_to_soft[6])
                  && !(pipe_valid[2] && !pipe_to_soft[2]);
    end
  end

  // entry of this cycle's slot
  always_comb begin
    entry_valid = 1'b0;
    entry_index = issue_index;
    entry_source = SOURCE_BANK;
    if (stage_from_ring) begin
      entry_valid = odd_release || (ring_rd_req && ring_second && ring_rd_gnt);
      entry_index = odd_release ? {odd_pair, 1'b1} : {ring_pair[5:0], 1'b0};
      entry_source = odd_release ? SOURCE_RING_ODD : SOURCE_RING_EVEN;
    end else if (stage_from_soft) begin
      entry_valid = es_req && !es_we && es_gnt;
      entry_index = es_addr[6:0];
      entry_source = SOURCE_SOFT;
    end else begin
      entry_valid = bank_issue;
    end
  end

  // with two multipliers a butterfly right after a first one is a second one, and the slot after
  // a second one stays empty
  assign entry_second = NUM_MULT == 2 && pipe_valid[1] && !pipe_second[1];
  assign block_after = NUM_MULT == 2 && entry_valid && entry_second;
  assign slot_free = step_active && !reserve_next && !block_after;
  assign count_after = entry_count + 8'(entry_valid);
  assign entries_left = !count_after[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 8'd0;
    end else begin
      pipe_valid <= {pipe_valid[7:1], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_index <= {pipe_index[6:1], entry_index};
    pipe_span <= {pipe_span[6:1], stage_span};
    pipe_source <= {pipe_source[1], entry_source};
    pipe_to_soft <= {pipe_to_soft[7:1], stage_to_soft};
    pipe_second <= {pipe_second[2:1], entry_second};
  end

  // bank reads
  assign bank_issue_next = stage_from_bank && entries_left && slot_free
                           && (!stage_to_soft || soft_credit_ready);

  fft_addr_gen u_issue_addr (
    .slot      (step_slot),
    .span      (stage_span),
    .index     (count_after[6:0]),
    // verilator lint_off PINCONNECTEMPTY
    .base_bank (),
    // verilator lint_on PINCONNECTEMPTY
    .address   (issue_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_issue <= 1'b0;
      issue_index <= 7'd0;
    end else begin
      bank_issue <= bank_issue_next;
      issue_index <= count_after[6:0];
    end
  end

  // ring reads: a first request brings points 0 and 1 of butterflies n and n+1, a second one points
  // 2 and 3; butterfly n enters with the second grant, n+1 in the next free slot
  assign ring_granted = ring_rd_req && ring_rd_gnt;
  assign pair_after = ring_pair + 7'(ring_granted && ring_second);
  assign second_after = ring_granted ? !ring_second : ring_second;
  assign odd_pending_after = (odd_pending && !odd_release) || (ring_granted && ring_second);
  assign odd_pair_after = (ring_granted && ring_second) ? ring_pair[5:0] : odd_pair;
  assign odd_release_next = stage_from_ring && odd_pending_after && slot_free;
  assign ring_request_next = stage_from_ring && step_active && !pair_after[6]
                             && (!second_after || (slot_free && !odd_pending_after));

  // frame index n < 448 sits at ring position 128 * base + n, later ones 512 positions back
  assign ring_even_high = step_ring_base + (second_after ? 3'd2 : 3'd0);
  assign ring_odd_high = step_ring_base + (second_after ? 3'd3 : 3'd1)
                         + ((second_after && pair_after[5]) ? 3'd4 : 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pair <= 7'd0;
      ring_second <= 1'b0;
      odd_pending <= 1'b0;
      odd_pair <= 6'd0;
      odd_release <= 1'b0;
      ring_rd_req <= 1'b0;
      ring_word_high0 <= 2'd0;
      ring_word_high1 <= 2'd0;
      ring_word_low <= 6'd0;
      ring_first_delay <= 2'd0;
    end else begin
      if (eng_start && !step_active) begin
        ring_pair <= 7'd0;
        ring_second <= 1'b0;
        odd_pending <= 1'b0;
      end else begin
        ring_pair <= pair_after;
        ring_second <= second_after;
        odd_pending <= odd_pending_after;
      end
      odd_pair <= odd_pair_after;
      odd_release <= odd_release_next;
      ring_rd_req <= ring_request_next;
      ring_word_high0 <= step_ring_base[0] ? ring_odd_high[2:1] : ring_even_high[2:1];
      ring_word_high1 <= step_ring_base[0] ? ring_even_high[2:1] : ring_odd_high[2:1];
      ring_word_low <= pair_after[5:0];
      ring_first_delay <= {ring_first_delay[0], ring_granted && !ring_second};
    end
  end

  assign ring_rd_addr0 = {ring_word_high0, ring_word_low};
  assign ring_rd_addr1 = {ring_word_high1, ring_word_low};

  // even points (0 and 2) of a butterfly come from the macro of the base ring position
  assign ring_even_data = step_ring_base[0] ? ring_rd_data1 : ring_rd_data0;
  assign ring_odd_data = step_ring_base[0] ? ring_rd_data0 : ring_rd_data1;

  always_ff @(posedge clk) begin
    if (ring_first_delay[1]) begin
      ring_first_hold <= {ring_odd_data[40:21], ring_even_data[40:21], ring_odd_data[19:0], ring_even_data[19:0]};
    end
    if (pipe_valid[2] && pipe_source[2] == SOURCE_RING_EVEN) begin
      ring_odd_hold <= {ring_odd_data[40:21], ring_even_data[40:21], ring_first_hold[3], ring_first_hold[2]};
    end
  end

  // soft port
  assign soft_read_next = stage_from_soft && entries_left && slot_free;

  fft_soft_port u_soft_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (eng_start && !step_active),
    .last_pass    (step_last_pass),
    .read_request (soft_read_next),
    .read_word    (count_after[6:0]),
    .take_credit  (bank_issue_next && stage_to_soft),
    .push         (soft_push),
    .push_fields  (soft_push_fields),
    .credit_ready (soft_credit_ready),
    .drained      (soft_drained),
    .es_req       (es_req),
    .es_we        (es_we),
    .es_addr      (es_addr),
    .es_fields    (soft_fields),
    .es_gnt       (es_gnt)
  );

  assign es_wdata = {2'b00, soft_fields};
  assign es_slot = step_slot;
  assign es_bmask = 32'h3fff_ffff;

  // soft-symbol tail: entry n - 64 is read before it is written in the same butterfly
  assign tail_shift = pipe_valid[2] && pipe_source[2] == SOURCE_SOFT && pipe_index[2][6];

  fft_tail_store u_tail (
    .clk        (clk),
    .shift      (tail_shift),
    .replace    (step_write_tail),
    .write_data (es_rdata[29:20]),
    .head       (tail_read_data)
  );

  // Crossbar, two cycles after the slot. Its bank rotation and fourth-point zero are decided a
  // cycle earlier, because a forward step adds the first butterfly level behind it.
  fft_addr_gen u_read_addr (
    .slot      (step_slot),
    .span      (pipe_span[1]),
    .index     (pipe_index[1]),
    .base_bank (read_base_bank_next),
    // verilator lint_off PINCONNECTEMPTY
    .address   ()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_comb begin
    if (pipe_source[1] == SOURCE_SOFT) begin
      fourth_zero_next = !pipe_index[1][6] || step_zero_hist;
    end else if (pipe_index[1][6]) begin
      fourth_zero_next = step_zero_hist;
    end else begin
      fourth_zero_next = {1'b0, pipe_index[1][5:0]} >= step_fut_count;
    end
  end

  always_ff @(posedge clk) begin
    read_base_bank <= read_base_bank_next;
    fourth_zero <= fourth_zero_next;
  end

  always_comb begin
    case (pipe_source[2])
      SOURCE_RING_EVEN: begin
        crossbar_next_re = {input_point(ring_odd_data[19:10]), input_point(ring_even_data[19:10]),
                            input_point(ring_first_hold[1][19:10]), input_point(ring_first_hold[0][19:10])};
        crossbar_next_im = {input_point(ring_odd_data[9:0]), input_point(ring_even_data[9:0]),
                            input_point(ring_first_hold[1][9:0]), input_point(ring_first_hold[0][9:0])};
      end
      SOURCE_RING_ODD: begin
        crossbar_next_re = {input_point(ring_odd_hold[3][19:10]), input_point(ring_odd_hold[2][19:10]),
                            input_point(ring_odd_hold[1][19:10]), input_point(ring_odd_hold[0][19:10])};
        crossbar_next_im = {input_point(ring_odd_hold[3][9:0]), input_point(ring_odd_hold[2][9:0]),
                            input_point(ring_odd_hold[1][9:0]), input_point(ring_odd_hold[0][9:0])};
      end
      SOURCE_SOFT: begin
        crossbar_next_re = {input_point(tail_read_data), input_point(es_rdata[29:20]),
                            input_point(es_rdata[19:10]), input_point(es_rdata[9:0])};
        crossbar_next_im = 64'd0;
      end
      default: begin
        for (int point = 0; point < 4; point++) begin
          crossbar_next_re[point] = bank_rdata[2'(point) + read_base_bank][31:16];
          crossbar_next_im[point] = bank_rdata[2'(point) + read_base_bank][15:0];
        end
      end
    endcase
    if (pipe_source[2] != SOURCE_BANK && fourth_zero) begin
      crossbar_next_re[3] = 16'd0;
      crossbar_next_im[3] = 16'd0;
    end
  end

  // A forward step keeps the first butterfly level of the points in the crossbar register, so
  // that its butterfly cycle holds the second level alone. An inverse step keeps the points.
  assign crossbar_level_re = first_level(widened(crossbar_next_re), 1'b0);
  assign crossbar_level_im = first_level(widened(crossbar_next_im), 1'b0);

  always_ff @(posedge clk) begin
    crossbar_inverse <= step_inverse;
    for (int point = 0; point < 4; point++) begin
      if (crossbar_inverse) begin
        crossbar_re[point] <= 17'(signed'(crossbar_next_re[point]));
        crossbar_im[point] <= 17'(signed'(crossbar_next_im[point]));
      end else begin
        crossbar_re[point] <= crossbar_level_re[point][16:0];
        crossbar_im[point] <= crossbar_level_im[point][16:0];
      end
    end
  end

  // multiplier schedule, two cycles (ahead) and one cycle (next) before the multiply cycle, which
  // is three cycles after the slot inverse and four forward
  always_comb begin
    if (step_inverse) begin
      ahead_valid = pipe_valid[1];
      ahead_second = pipe_second[1];
      ahead_step = twiddle_step(pipe_index[1], pipe_span[1]);
      next_valid = pipe_valid[2];
      next_second = pipe_second[2];
      next_step = twiddle_step(pipe_index[2], pipe_span[2]);
    end else begin
      ahead_valid = pipe_valid[2];
      ahead_second = pipe_second[2];
      ahead_step = twiddle_step(pipe_index[2], pipe_span[2]);
      next_valid = pipe_valid[3];
      next_second = pipe_second[3];
      next_step = twiddle_step(pipe_index[3], pipe_span[3]);
    end
  end

  // multiplier operands: forward after the butterfly, inverse before it
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      forward_next_re[lane] = forward_out_re[lane + 1][17:0];
      forward_next_im[lane] = forward_out_im[lane + 1][17:0];
      inverse_next_re[lane] = doubled(crossbar_next_re[lane + 1]);
      inverse_next_im[lane] = doubled(crossbar_next_im[lane + 1]);
      forward_current_re[lane] = sum_re[lane + 1][17:0];
      forward_current_im[lane] = sum_im[lane + 1][17:0];
      inverse_current_re[lane] = doubled(crossbar_re[lane + 1][15:0]);
      inverse_current_im[lane] = doubled(crossbar_im[lane + 1][15:0]);
    end
  end

  assign direct_re = step_inverse ? 18'(signed'(crossbar_re[0][15:0])) : round_half(sum_re[0]);
  assign direct_im = step_inverse ? 18'(signed'(crossbar_im[0][15:0])) : round_half(sum_im[0]);

  fft_twiddle_mult #(
    .NUM_MULT (NUM_MULT)
  ) u_twiddle_mult (
    .clk                (clk),
    .inverse            (step_inverse),
    .ahead_valid        (ahead_valid),
    .ahead_second       (ahead_second),
    .ahead_step         (ahead_step),
    .next_valid         (next_valid),
    .next_second        (next_second),
    .next_step          (next_step),
    .forward_next_re    (forward_next_re),
    .forward_next_im    (forward_next_im),
    .inverse_next_re    (inverse_next_re),
    .inverse_next_im    (inverse_next_im),
    .forward_current_re (forward_current_re),
    .forward_current_im (forward_current_im),
    .inverse_current_re (inverse_current_re),
    .inverse_current_im (inverse_current_im),
    .direct_re          (direct_re),
    .direct_im          (direct_im),
    .result_re          (product_re),
    .result_im          (product_im)
  );

  // step direction for the butterfly and result selects, copied off the step register's tree
  always_ff @(posedge clk) begin
    butterfly_inverse <= {4{step_inverse}};
    result_inverse <= step_inverse;
  end

  // A forward step forms the second butterfly level on the crossbar register. An inverse step
  // forms the first level on the products and the second in the result cycle after, which has
  // room for it. The +1 of rnd(u, 1) joins the two even terms of the first level, because every
  // output takes exactly one of them.
  always_comb begin
    for (int point = 0; point < 4; point++) begin
      forward_level_re[point] = 19'(signed'(crossbar_re[point]));
      forward_level_im[point] = 19'(signed'(crossbar_im[point]));
    end
  end

  fft_butterfly u_forward (
    .inverse  (1'b0),
    .level_re (forward_level_re),
    .level_im (forward_level_im),
    .sum_re   (forward_out_re),
    .sum_im   (forward_out_im)
  );

  assign product_level_re = first_level(product_re, 1'b1);
  assign product_level_im = first_level(product_im, 1'b1);

  always_ff @(posedge clk) begin
    for (int point = 0; point < 4; point++) begin
      if (butterfly_inverse[point]) begin
        sum_re[point] <= product_level_re[point];
        sum_im[point] <= product_level_im[point];
      end else begin
        sum_re[point] <= forward_out_re[point];
        sum_im[point] <= forward_out_im[point];
      end
    end
  end

  fft_butterfly u_inverse (
    .inverse  (1'b1),
    .level_re (sum_re),
    .level_im (sum_im),
    .sum_re   (inverse_out_re),
    .sum_im   (inverse_out_im)
  );

  // results, seven cycles after the slot
  always_comb begin
    for (int point = 0; point < 4; point++) begin
      if (result_inverse) begin
        result_re[point] = saturate_16(inverse_out_re[point][18:1]);
        result_im[point] = saturate_16(inverse_out_im[point][18:1]);
      end else begin
        result_re[point] = saturate_16(product_re[point]);
        result_im[point] = saturate_16(product_im[point]);
      end
    end
  end

  fft_addr_gen u_write_addr (
    .slot      (step_slot),
    .span      (pipe_span[7]),
    .index     (pipe_index[7]),
    .base_bank (write_base_bank),
    .address   (write_address)
  );

  // last inverse stage: z of outputs n, n + 128 and n + 256 into one soft word
  always_ff @(posedge clk) begin
    soft_result <= {result_re[2][15:4], result_re[1][15:4], result_re[0][15:4]};
  end

  assign soft_push = pipe_valid[8] && pipe_to_soft[8];
  assign soft_push_fields = {output_field(soft_result[2]), output_field(soft_result[1]),
                             output_field(soft_result[0])};

  // bank port registers: the sweep's request is taken in the cycle of xb_phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_req <= 1'b0;
      bank_b_req <= 1'b0;
    end else if (xb_phase) begin
      bank_a_req <= xb_rd_en;
      bank_b_req <= xb_wr_en;
    end else begin
      bank_a_req <= bank_issue_next;
      bank_b_req <= pipe_valid[7] && !pipe_to_soft[7];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (xb_phase) begin
        bank_a_addr[bank] <= xb_rd_addr;
        bank_b_addr[bank] <= xb_wr_addr;
        bank_b_wdata[bank] <= xb_wr_data[32 * bank +: 32];
      end else begin
        bank_a_addr[bank] <= issue_address[bank];
        bank_b_addr[bank] <= write_address[bank];
        bank_b_wdata[bank] <= {result_re[2'(bank) - write_base_bank], result_im[2'(bank) - write_base_bank]};
      end
    end
  end

  assign xb_rd_data = bank_rdata;

  // work banks
  sram_2p256x32 #(
    .COLLAR_ID (2)
  ) u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_req     (bank_a_req),
    .a_addr    (bank_a_addr[0]),
    .a_rdata   (bank_rdata[0]),
    .b_req     (bank_b_req),
    .b_addr    (bank_b_addr[0]),
    .b_wdata   (bank_b_wdata[0]),
    .b_bmask   (32'hffff_ffff),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  sram_2p256x32 #(
    .COLLAR_ID (3)
  ) u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_req     (bank_a_req),
    .a_addr    (bank_a_addr[1]),
    .a_rdata   (bank_rdata[1]),
    .b_req     (bank_b_req),
    .b_addr    (bank_b_addr[1]),
    .b_wdata   (bank_b_wdata[1]),
    .b_bmask   (32'hffff_ffff),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  sram_2p256x32 #(
    .COLLAR_ID (4)
  ) u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_req     (bank_a_req),
    .a_addr    (bank_a_addr[2]),
    .a_rdata   (bank_rdata[2]),
    .b_req     (bank_b_req),
    .b_addr    (bank_b_addr[2]),
    .b_wdata   (bank_b_wdata[2]),
    .b_bmask   (32'hffff_ffff),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[2])
  );

  sram_2p256x32 #(
    .COLLAR_ID (5)
  ) u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_req     (bank_a_req),
    .a_addr    (bank_a_addr[3]),
    .a_rdata   (bank_rdata[3]),
    .b_req     (bank_b_req),
    .b_addr    (bank_b_addr[3]),
    .b_wdata   (bank_b_wdata[3]),
    .b_bmask   (32'hffff_ffff),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[3])
  );

  // checks
  always_ff @(posedge clk) begin
    if (eng_start) begin
      start_while_busy: assert (!step_active);
      known_operation: assert (eng_op != 2'd3);
    end
    if (xb_phase) begin
      sweep_slot_free: assert (!bank_issue_next && !(pipe_valid[7] && !pipe_to_soft[7]));
    end
  end

endmodule
