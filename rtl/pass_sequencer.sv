module pass_sequencer #(
  parameter int NUM_MULT = 3
) (
  input  logic        clk,
  input  logic        dp_rst_n,

  // capture
  input  logic        blk_ready,
  input  logic        blk_zero_hist,
  input  logic [6:0]  blk_fut_count,
  input  logic [2:0]  blk_ring_base,
  input  logic [8:0]  blk_sync_start,
  input  logic [8:0]  blk_sync_len,
  output logic        blk_accept,
  input  logic        chain_break,
  output logic        f0_done,

  // transform engine
  output logic        eng_start,
  output logic [1:0]  eng_op,
  output logic        eng_slot,
  output logic [2:0]  eng_ring_base,
  output logic        eng_zero_hist,
  output logic [6:0]  eng_fut_count,
  output logic        eng_write_tail,
  output logic        eng_last_pass,
  input  logic        eng_done,
  output logic        x_active,

  // per-bin unit
  output logic        x_start,
  output logic        x_slot,
  output logic        x_first,
  output logic [10:0] x_vbar,
  input  logic        x_done,
  output logic        init_start,
  input  logic        init_done,

  // siso decoder
  output logic        siso_start,
  output logic        siso_slot,
  output logic        siso_last_pass,
  output logic [8:0]  siso_sync_start,
  output logic [8:0]  siso_sync_len,
  input  logic        siso_done,
  input  logic [9:0]  siso_vbar,

  // llr formatter
  output logic        fmt_start,
  output logic        fmt_slot,
  output logic [8:0]  fmt_sync_start,
  output logic [8:0]  fmt_sync_len,
  input  logic        fmt_done,

  // clock branch enables
  output logic        en_eng,
  output logic        en_bin,
  output logic        en_soft,
  output logic        en_fmt,
  output logic        en_cap,

  // status and counters
  output logic        engine_busy,
  output logic        slot_a_used,
  output logic        slot_b_used,
  output logic        init_busy,
  output logic        engine_cycle,
  output logic        block_done
);

  localparam int PASSES = NUM_MULT;

  // pass p (1 to PASSES) takes steps 4*(p-1) to 4*(p-1)+3 for F, X, I and S, and OUT follows the last pass
  localparam logic [3:0] STEP_X_FIRST = 4'd1;
  localparam logic [3:0] STEP_F_LAST = 4'(4 * (PASSES - 1));
  localparam logic [3:0] STEP_X_PREV = 4'(4 * (PASSES - 2) + 1);
  localparam logic [3:0] STEP_X_LAST = 4'(4 * (PASSES - 1) + 1);
  localparam logic [3:0] STEP_I_LAST = 4'(4 * (PASSES - 1) + 2);

  localparam logic [1:0] KIND_F = 2'd0;
  localparam logic [1:0] KIND_X = 2'd1;
  localparam logic [1:0] KIND_I = 2'd2;
  localparam logic [1:0] KIND_S = 2'd3;

  localparam logic [1:0] OP_F0 = 2'd0;
  localparam logic [1:0] OP_SOFT = 2'd1;
  localparam logic [1:0] OP_IFFT = 2'd2;

  // block in a slot, up to its last I step
  logic       front_valid [2];
  logic [3:0] front_step [2];
  logic       front_running [2];
  logic       front_zero_hist [2];
  logic [6:0] front_fut_count [2];
  logic [2:0] front_ring_base [2];
  logic [8:0] front_sync_start [2];
  logic [8:0] front_sync_len [2];
  logic [9:0] front_vbar [2];
  logic       front_successor_lost [2];

  // previous block of a slot, on its last S step and read-out
  logic       back_valid [2];
  logic       back_out [2];
  logic       back_running [2];
  logic [8:0] back_sync_start [2];
  logic [8:0] back_sync_len [2];

  // the newest front sits in last_slot and the newest back in back_last
  logic last_slot;
  logic back_last;
  logic accept_slot;

  // units
  logic eng_running;
  logic eng_owner;
  logic eng_done_delay;
  logic x_running;
  logic x_owner;
  logic x_done_delay;
  logic init_running;
  logic init_done_delay;
  logic chan_ready;
  logic siso_running;
  logic siso_owner;
  logic siso_owner_back;
  logic siso_done_delay;
  logic fmt_running;
  logic fmt_owner;
  logic fmt_done_delay;

  assign accept_slot = ~last_slot;
  assign blk_accept = blk_ready & ~front_valid[accept_slot];

  // readiness and holds of each slot
  logic front_idle [2];
  logic other_older [2];
  logic other_newer [2];
  logic tail_hold [2];
  logic first_sweep_hold [2];
  logic last_sweep_hold [2];
  logic last_z_hold [2];
  logic eng_ready [2];
  logic x_ready [2];
  logic siso_front_ready [2];
  logic siso_back_ready [2];
  logic fmt_ready [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_ready
    localparam int OTHER = 1 - slot;

    logic [1:0] kind;

    assign kind = front_step[slot][1:0];
    assign front_idle[slot] = front_valid[slot] & ~front_running[slot];
    assign other_older[slot] = front_valid[OTHER] & (last_slot == 1'(slot));
    assign other_newer[slot] = front_valid[OTHER] & (last_slot == 1'(OTHER));

    assign tail_hold[slot] = front_idle[slot]
                           & (kind == KIND_F)
                           & (front_step[slot] != 4'd0)
                           & ~front_zero_hist[slot]
                           & other_older[slot]
                           & (front_step[OTHER] <= STEP_F_LAST);

    assign first_sweep_hold[slot] = front_idle[slot]
                                  & (front_step[slot] == STEP_X_FIRST)
                                  & other_older[slot]
                                  & (front_step[OTHER] <= (front_zero_hist[slot] ? STEP_X_LAST : STEP_X_PREV));

    assign last_sweep_hold[slot] = front_idle[slot]
                                 & (front_step[slot] == STEP_X_LAST)
                                 & ~front_successor_lost[slot]
                                 & ~(other_newer[slot] & (front_step[OTHER] > STEP_X_FIRST));

    assign last_z_hold[slot] = front_idle[slot]
                             & (front_step[slot] == STEP_I_LAST)
                             & back_valid[slot];

    assign eng_ready[slot] = front_idle[slot]
                           & ((kind == KIND_F) | (kind == KIND_I))
                           & ~tail_hold[slot]
                           & ~last_z_hold[slot];

    assign x_ready[slot] = front_idle[slot]
                         & (kind == KIND_X)
                         & chan_ready
                         & ~first_sweep_hold[slot]
                         & ~last_sweep_hold[slot];

    assign siso_front_ready[slot] = front_idle[slot] & (kind == KIND_S);
    assign siso_back_ready[slot] = back_valid[slot] & ~back_running[slot] & ~back_out[slot];
    assign fmt_ready[slot] = back_valid[slot] & ~back_running[slot] & back_out[slot];
  end

  // oldest first, since the front outside last_slot is the older one, as is the back outside back_last
  logic front_first;
  logic back_first;

  assign front_first = ~last_slot;
  assign back_first = ~back_last;

  logic eng_pick;
  logic eng_pick_slot;
  logic x_pick;
  logic x_pick_slot;
  logic init_pick;
  logic siso_pick;
  logic siso_pick_slot;
  logic siso_pick_back;
  logic fmt_pick;
  logic fmt_pick_slot;

  always_comb begin
    eng_pick = 1'b0;
    eng_pick_slot = front_first;
    if (!eng_running) begin
      if (eng_ready[front_first]) begin
        eng_pick = 1'b1;
      end else if (eng_ready[~front_first]) begin
        eng_pick = 1'b1;
        eng_pick_slot = ~front_first;
      end
    end
  end

  logic any_front;
  logic init_needed;

  assign any_front = front_valid[0] | front_valid[1];
  assign init_pick = init_needed & ~init_running & ~x_running & any_front;

  always_comb begin
    x_pick = 1'b0;
    x_pick_slot = front_first;
    if (!x_running && !init_running) begin
      if (x_ready[front_first]) begin
        x_pick = 1'b1;
      end else if (x_ready[~front_first]) begin
        x_pick = 1'b1;
        x_pick_slot = ~front_first;
      end
    end
  end

  always_comb begin
    siso_pick = 1'b0;
    siso_pick_slot = back_first;
    siso_pick_back = 1'b1;
    if (!siso_running) begin
      if (siso_back_ready[back_first]) begin
        siso_pick = 1'b1;
      end else if (siso_back_ready[~back_first]) begin
        siso_pick = 1'b1;
        siso_pick_slot = ~back_first;
      end else if (siso_front_ready[front_first]) begin
        siso_pick = 1'b1;
        siso_pick_slot = front_first;
        siso_pick_back = 1'b0;
      end else if (siso_front_ready[~front_first]) begin
        siso_pick = 1'b1;
        siso_pick_slot = ~front_first;
        siso_pick_back = 1'b0;
      end
    end
  end

  always_comb begin
    fmt_pick = 1'b0;
    fmt_pick_slot = back_first;
    if (!fmt_running) begin
      if (fmt_ready[back_first]) begin
        fmt_pick = 1'b1;
      end else if (fmt_ready[~back_first]) begin
        fmt_pick = 1'b1;
        fmt_pick_slot = ~back_first;
      end
    end
  end

  // commands
  logic [3:0] eng_step;
  logic [3:0] x_step;

  assign eng_step = front_step[eng_pick_slot];
  assign x_step = front_step[x_pick_slot];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      eng_start <= 1'b0;
      eng_op <= OP_F0;
      eng_slot <= 1'b0;
      eng_ring_base <= 3'd0;
      eng_zero_hist <= 1'b0;
      eng_fut_count <= 7'd0;
      eng_write_tail <= 1'b0;
      eng_last_pass <= 1'b0;
      eng_running <= 1'b0;
      eng_owner <= 1'b0;
      eng_done_delay <= 1'b0;
    end else begin
      eng_start <= eng_pick;
      eng_done_delay <= eng_done;
      if (eng_pick) begin
        eng_running <= 1'b1;
        eng_owner <= eng_pick_slot;
        eng_slot <= eng_pick_slot;
        eng_ring_base <= front_ring_base[eng_pick_slot];
        eng_zero_hist <= front_zero_hist[eng_pick_slot];
        eng_fut_count <= front_fut_count[eng_pick_slot];
        eng_write_tail <= (eng_step == STEP_F_LAST);
        eng_last_pass <= (eng_step == STEP_I_LAST);
        if (eng_step[1:0] == KIND_I) begin
          eng_op <= OP_IFFT;
        end else if (eng_step == 4'd0) begin
          eng_op <= OP_F0;
        end else begin
          eng_op <= OP_SOFT;
        end
      end else if (eng_done) begin
        eng_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      x_start <= 1'b0;
      x_slot <= 1'b0;
      x_first <= 1'b0;
      x_vbar <= 11'd0;
      x_running <= 1'b0;
      x_owner <= 1'b0;
      x_done_delay <= 1'b0;
      init_start <= 1'b0;
      init_running <= 1'b0;
      init_done_delay <= 1'b0;
      init_needed <= 1'b1;
      chan_ready <= 1'b0;
    end else begin
      x_start <= x_pick;
      x_done_delay <= x_done;
      init_start <= init_pick;
      init_done_delay <= init_done;
      if (x_pick) begin
        x_running <= 1'b1;
        x_owner <= x_pick_slot;
        x_slot <= x_pick_slot;
        x_first <= (x_step == STEP_X_FIRST);
        if (x_step == STEP_X_FIRST) begin
          x_vbar <= 11'd1024;
        end else begin
          x_vbar <= {1'b0, front_vbar[x_pick_slot]};
        end
      end else if (x_done) begin
        x_running <= 1'b0;
      end
      if (init_pick) begin
        init_running <= 1'b1;
        init_needed <= 1'b0;
      end else if (init_done) begin
        init_running <= 1'b0;
        chan_ready <= 1'b1;
      end
    end
  end

  logic [8:0] siso_pick_sync_start;
  logic [8:0] siso_pick_sync_len;

  assign siso_pick_sync_start = siso_pick_back ? back_sync_start[siso_pick_slot] : front_sync_start[siso_pick_slot];
  assign siso_pick_sync_len = siso_pick_back ? back_sync_len[siso_pick_slot] : front_sync_len[siso_pick_slot];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      siso_start <= 1'b0;
      siso_slot <= 1'b0;
      siso_last_pass <= 1'b0;
      siso_sync_start <= 9'd0;
      siso_sync_len <= 9'd0;
      siso_running <= 1'b0;
      siso_owner <= 1'b0;
      siso_owner_back <= 1'b0;
      siso_done_delay <= 1'b0;
      fmt_start <= 1'b0;
      fmt_slot <= 1'b0;
      fmt_sync_start <= 9'd0;
      fmt_sync_len <= 9'd0;
      fmt_running <= 1'b0;
      fmt_owner <= 1'b0;
      fmt_done_delay <= 1'b0;
    end else begin
      siso_start <= siso_pick;
      siso_done_delay <= siso_done;
      if (siso_pick) begin
        siso_running <= 1'b1;
        siso_owner <= siso_pick_slot;
        siso_owner_back <= siso_pick_back;
        siso_slot <= siso_pick_slot;
        siso_last_pass <= siso_pick_back;
        siso_sync_start <= siso_pick_sync_start;
        siso_sync_len <= siso_pick_sync_len;
      end else if (siso_done) begin
        siso_running <= 1'b0;
      end
      fmt_start <= fmt_pick;
      fmt_done_delay <= fmt_done;
      if (fmt_pick) begin
        fmt_running <= 1'b1;
        fmt_owner <= fmt_pick_slot;
        fmt_slot <= fmt_pick_slot;
        fmt_sync_start <= back_sync_start[fmt_pick_slot];
        fmt_sync_len <= back_sync_len[fmt_pick_slot];
      end else if (fmt_done) begin
        fmt_running <= 1'b0;
      end
    end
  end

  // slot state
  logic successor_news;

  // a break refers to the newest block accepted before this cycle, as does a zero-history acceptance
  assign successor_news = chain_break | (blk_accept & blk_zero_hist);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic eng_ends;
    logic x_ends;
    logic siso_front_ends;
    logic siso_back_ends;
    logic fmt_ends;
    logic accepted;
    logic started;

    assign eng_ends = eng_done & eng_running & (eng_owner == 1'(slot));
    assign x_ends = x_done & x_running & (x_owner == 1'(slot));
    assign siso_front_ends = siso_done & siso_running & ~siso_owner_back & (siso_owner == 1'(slot));
    assign siso_back_ends = siso_done & siso_running & siso_owner_back & (siso_owner == 1'(slot));
    assign fmt_ends = fmt_done & fmt_running & (fmt_owner == 1'(slot));
    assign accepted = blk_accept & (accept_slot == 1'(slot));
    assign started = (eng_pick & (eng_pick_slot == 1'(slot)))
                   | (x_pick & (x_pick_slot == 1'(slot)))
                   | (siso_pick & ~siso_pick_back & (siso_pick_slot == 1'(slot)));

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        front_valid[slot] <= 1'b0;
        front_step[slot] <= 4'd0;
        front_running[slot] <= 1'b0;
        front_zero_hist[slot] <= 1'b0;
        front_fut_count[slot] <= 7'd0;
        front_ring_base[slot] <= 3'd0;
        front_sync_start[slot] <= 9'd0;
        front_sync_len[slot] <= 9'd0;
        front_vbar[slot] <= 10'd0;
        front_successor_lost[slot] <= 1'b0;
      end else if (accepted) begin
        front_valid[slot] <= 1'b1;
        front_step[slot] <= 4'd0;
        front_running[slot] <= 1'b0;
        front_zero_hist[slot] <= blk_zero_hist;
        front_fut_count[slot] <= blk_fut_count;
        front_ring_base[slot] <= blk_ring_base;
        front_sync_start[slot] <= blk_sync_start;
        front_sync_len[slot] <= blk_sync_len;
        front_vbar[slot] <= 10'd0;
        front_successor_lost[slot] <= 1'b0;
      end else begin
        if (started) begin
          front_running[slot] <= 1'b1;
        end
        if (eng_ends && front_step[slot] == STEP_I_LAST) begin
          front_valid[slot] <= 1'b0;
          front_running[slot] <= 1'b0;
        end else if (eng_ends || x_ends || siso_front_ends) begin
          front_step[slot] <= front_step[slot] + 4'd1;
          front_running[slot] <= 1'b0;
        end
        if (siso_front_ends) begin
          front_vbar[slot] <= siso_vbar;
        end
        if (successor_news && last_slot == 1'(slot)) begin
          front_successor_lost[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        back_valid[slot] <= 1'b0;
        back_out[slot] <= 1'b0;
        back_running[slot] <= 1'b0;
        back_sync_start[slot] <= 9'd0;
        back_sync_len[slot] <= 9'd0;
      end else if (eng_ends && front_step[slot] == STEP_I_LAST) begin
        back_valid[slot] <= 1'b1;
        back_out[slot] <= 1'b0;
        back_running[slot] <= 1'b0;
        back_sync_start[slot] <= front_sync_start[slot];
        back_sync_len[slot] <= front_sync_len[slot];
      end else begin
        if ((siso_pick && siso_pick_back && siso_pick_slot == 1'(slot)) || (fmt_pick && fmt_pick_slot == 1'(slot))) begin
          back_running[slot] <= 1'b1;
        end
        if (siso_back_ends) begin
          back_out[slot] <= 1'b1;
          back_running[slot] <= 1'b0;
        end
        if (fmt_ends) begin
          back_valid[slot] <= 1'b0;
          back_running[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      last_slot <= 1'b1;
      back_last <= 1'b1;
    end else begin
      if (blk_accept) begin
        last_slot <= accept_slot;
      end
      if (eng_done && eng_running && eng_op == OP_IFFT && eng_last_pass) begin
        back_last <= eng_owner;
      end
    end
  end

  // enables, status and counter pulses
  logic eng_soft;
  logic eng_sample;

  assign eng_soft = eng_op != OP_F0;
  assign eng_sample = eng_op == OP_F0;

  assign en_eng = eng_running | eng_done_delay | x_running | x_done_delay;
  assign en_bin = x_running | x_done_delay | init_running | init_done_delay;
  assign en_soft = ((eng_running | eng_done_delay) & eng_soft) | siso_running | siso_done_delay | fmt_running | fmt_done_delay;
  assign en_fmt = fmt_running | fmt_done_delay;
  assign en_cap = (eng_running | eng_done_delay) & eng_sample;
  assign x_active = x_running;

  assign engine_busy = eng_running;
  assign engine_cycle = eng_running;
  assign slot_a_used = front_valid[0];
  assign slot_b_used = front_valid[1];
  assign init_busy = init_running;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      f0_done <= 1'b0;
      block_done <= 1'b0;
    end else begin
      f0_done <= eng_done & eng_running & eng_sample;
      block_done <= fmt_done & fmt_running;
    end
  end

  // block numbers and histories for the checks below, read by nothing else
  logic [3:0] next_id;
  logic [1:0] accepted_count;
  logic [3:0] front_id [2];
  logic       front_has_prev [2];
  logic       front_has_prev2 [2];
  logic [3:0] back_id [2];
  logic [3:0] eng_id;
  logic [3:0] x_id;
  logic [3:0] fmt_id;
  logic [3:0] x_pass;
  logic       x_zero_hist;
  logic       x_has_prev;
  logic       x_has_prev2;
  logic       x_successor_lost;
  logic [3:0] eng_id_prev;
  logic       eng_has_prev2;
  logic       tail_valid;
  logic [3:0] tail_id;
  logic       sweep_valid;
  logic [3:0] sweep_id;
  logic [3:0] sweep_pass;
  logic       first_valid;
  logic [3:0] first_id;
  logic       out_valid;
  logic [3:0] out_id;
  logic [3:0] out_next;
  logic       checking;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      next_id <= 4'd0;
      accepted_count <= 2'd0;
      front_id[0] <= 4'd0;
      front_id[1] <= 4'd0;
      front_has_prev[0] <= 1'b0;
      front_has_prev[1] <= 1'b0;
      front_has_prev2[0] <= 1'b0;
      front_has_prev2[1] <= 1'b0;
      back_id[0] <= 4'd0;
      back_id[1] <= 4'd0;
      eng_id <= 4'd0;
      eng_has_prev2 <= 1'b0;
      x_id <= 4'd0;
      x_pass <= 4'd0;
      x_zero_hist <= 1'b0;
      x_has_prev <= 1'b0;
      x_has_prev2 <= 1'b0;
      fmt_id <= 4'd0;
      tail_valid <= 1'b0;
      tail_id <= 4'd0;
      sweep_valid <= 1'b0;
      sweep_id <= 4'd0;
      sweep_pass <= 4'd0;
      first_valid <= 1'b0;
      first_id <= 4'd0;
      out_valid <= 1'b0;
      out_id <= 4'd0;
      out_next <= 4'd0;
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
      if (blk_accept) begin
        next_id <= next_id + 4'd1;
        front_id[accept_slot] <= next_id;
        front_has_prev[accept_slot] <= accepted_count != 2'd0;
        front_has_prev2[accept_slot] <= accepted_count[1];
        if (accepted_count != 2'd3) begin
          accepted_count <= accepted_count + 2'd1;
        end
      end
      if (eng_done && eng_running && eng_last_pass) begin
        back_id[eng_owner] <= front_id[eng_owner];
      end
      if (eng_pick) begin
        eng_id <= front_id[eng_pick_slot];
        eng_has_prev2 <= front_has_prev2[eng_pick_slot];
      end
      if (x_pick) begin
        x_id <= front_id[x_pick_slot];
        x_pass <= {2'd0, x_step[3:2]} + 4'd1;
        x_zero_hist <= front_zero_hist[x_pick_slot];
        x_has_prev <= front_has_prev[x_pick_slot];
        x_has_prev2 <= front_has_prev2[x_pick_slot];
      end
      if (fmt_pick) begin
        fmt_id <= back_id[fmt_pick_slot];
      end
      if (eng_done && eng_running && eng_write_tail) begin
        tail_valid <= 1'b1;
        tail_id <= eng_id;
      end
      if (x_done && x_running && x_pass != 4'd1) begin
        sweep_valid <= 1'b1;
        sweep_id <= x_id;
        sweep_pass <= x_pass;
      end
      if (x_done && x_running && x_pass == 4'd1) begin
        first_valid <= 1'b1;
        first_id <= x_id;
      end
      if (fmt_done && fmt_running) begin
        out_valid <= 1'b1;
        out_id <= fmt_id;
        out_next <= fmt_id + 4'd1;
      end
    end
  end

  assign eng_id_prev = eng_id - 4'd1;
  assign x_successor_lost = front_successor_lost[x_owner];

  // a soft transform of a block with history reads the tail of the block just before it
  tail_version: assert property (@(posedge clk) disable iff (!checking)
    eng_start && eng_op == OP_SOFT && !eng_zero_hist |-> tail_valid && tail_id == eng_id_prev);

  // channel updates run in block and pass order, and X1 falls between the last two sweeps of the block before it
  sweep_after_init: assert property (@(posedge clk) disable iff (!checking)
    x_start |-> chan_ready);

  first_sweep_chained: assert property (@(posedge clk) disable iff (!checking)
    x_start && x_pass == 4'd1 && !x_zero_hist && PASSES == 3 |-> x_has_prev && sweep_valid && sweep_id == x_id - 4'd1 && sweep_pass == 4'd2);

  first_sweep_chained_two: assert property (@(posedge clk) disable iff (!checking)
    x_start && x_pass == 4'd1 && !x_zero_hist && PASSES == 2 |-> x_has_prev && first_valid && first_id == x_id - 4'd1
                                                               && (x_has_prev2 ? (sweep_valid && sweep_id == x_id - 4'd2) : !sweep_valid));

  first_sweep_after_gap: assert property (@(posedge clk) disable iff (!checking)
    x_start && x_pass == 4'd1 && x_zero_hist && x_has_prev |-> sweep_valid && sweep_id == x_id - 4'd1 && sweep_pass == 4'(PASSES));

  update_sweep_order: assert property (@(posedge clk) disable iff (!checking)
    x_start && x_pass > 4'd2 |-> sweep_valid && sweep_id == x_id && sweep_pass == x_pass - 4'd1);

  second_sweep_order: assert property (@(posedge clk) disable iff (!checking)
    x_start && x_pass == 4'd2 |-> (x_has_prev ? (sweep_valid && sweep_id == x_id - 4'd1 && sweep_pass == 4'(PASSES)) : !sweep_valid));

  last_sweep_after_next_first: assert property (@(posedge clk) disable iff (!checking)
    x_start && x_pass == 4'(PASSES) |-> x_successor_lost || (first_valid && first_id == x_id + 4'd1));

  // the last I step follows the read-out of the slot's previous block
  last_pass_after_readout: assert property (@(posedge clk) disable iff (!checking)
    eng_start && eng_last_pass && eng_has_prev2 |-> out_valid && (out_id == eng_id - 4'd2 || out_id == eng_id_prev));

  readout_in_order: assert property (@(posedge clk) disable iff (!checking)
    fmt_start |-> fmt_id == out_next);

  // every hold waits on a block that is in a slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_hold_check
    localparam int OTHER = 1 - slot;

    tail_hold_target: assert property (@(posedge clk) disable iff (!checking)
      tail_hold[slot] |-> front_valid[OTHER] && front_id[OTHER] == front_id[slot] - 4'd1);

    first_sweep_hold_target: assert property (@(posedge clk) disable iff (!checking)
      first_sweep_hold[slot] |-> front_valid[OTHER] && front_id[OTHER] == front_id[slot] - 4'd1);

    last_sweep_hold_target: assert property (@(posedge clk) disable iff (!checking)
      last_sweep_hold[slot] && other_newer[slot] |-> front_id[OTHER] == front_id[slot] + 4'd1 && !front_zero_hist[OTHER]);

    last_z_hold_target: assert property (@(posedge clk) disable iff (!checking)
      last_z_hold[slot] |-> back_id[slot] == front_id[slot] - 4'd2);
  end

endmodule
