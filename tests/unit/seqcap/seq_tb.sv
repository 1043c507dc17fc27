`timescale 1ns/1ps

module seq_tb;

  parameter int NUM_MULT = 3;

  localparam int PASSES = NUM_MULT;
  localparam int F_LAST = 4 * (PASSES - 1);
  localparam int X_PREV = 4 * (PASSES - 2) + 1;
  localparam int X_LAST = 4 * (PASSES - 1) + 1;
  localparam int I_LAST = 4 * (PASSES - 1) + 2;
  localparam int S_LAST = 4 * PASSES - 1;
  localparam int OUT_STEP = 4 * PASSES;
  localparam int MAX_BLOCKS = 1024;
  localparam longint NEVER = 64'sd1 << 60;

  localparam int UNIT_ENG = 0;
  localparam int UNIT_BIN = 1;
  localparam int UNIT_SISO = 2;
  localparam int UNIT_FMT = 3;

  logic clk = 1'b0;
  logic dp_rst_n = 1'b1;

  always #3.75 clk = ~clk;

  // dut
  logic        blk_ready = 1'b0;
  logic        blk_zero_hist = 1'b0;
  logic [6:0]  blk_fut_count = '0;
  logic [2:0]  blk_ring_base = '0;
  logic [8:0]  blk_sync_start = '0;
  logic [8:0]  blk_sync_len = '0;
  logic        blk_accept;
  logic        chain_break = 1'b0;
  logic        f0_done;
  logic        eng_start;
  logic [1:0]  eng_op;
  logic        eng_slot;
  logic [2:0]  eng_ring_base;
  logic        eng_zero_hist;
  logic [6:0]  eng_fut_count;
  logic        eng_write_tail;
  logic        eng_last_pass;
  logic        eng_done = 1'b0;
  logic        x_active;
  logic        x_start;
  logic        x_slot;
  logic        x_first;
  logic [10:0] x_vbar;
  logic        x_done = 1'b0;
  logic        init_start;
  logic        init_done = 1'b0;
  logic        siso_start;
  logic        siso_slot;
  logic        siso_last_pass;
  logic [8:0]  siso_sync_start;
  logic [8:0]  siso_sync_len;
  logic        siso_done = 1'b0;
  logic [9:0]  siso_vbar = '0;
  logic        fmt_start;
  logic        fmt_slot;
  logic [8:0]  fmt_sync_start;
  logic [8:0]  fmt_sync_len;
  logic        fmt_done = 1'b0;
  logic        en_eng;
  logic        en_bin;
  logic        en_soft;
  logic        en_fmt;
  logic        en_cap;
  logic        engine_busy;
  logic        slot_a_used;
  logic        slot_b_used;
  logic        init_busy;
  logic        engine_cycle;
  logic        block_done;

  pass_sequencer #(
    .NUM_MULT (NUM_MULT)
  ) dut (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .blk_ready       (blk_ready),
    .blk_zero_hist   (blk_zero_hist),
    .blk_fut_count   (blk_fut_count),
    .blk_ring_base   (blk_ring_base),
    .blk_sync_start  (blk_sync_start),
    .blk_sync_len    (blk_sync_len),
    .blk_accept      (blk_accept),
    .chain_break     (chain_break),
    .f0_done         (f0_done),
    .eng_start       (eng_start),
    .eng_op          (eng_op),
    .eng_slot        (eng_slot),
    .eng_ring_base   (eng_ring_base),
    .eng_zero_hist   (eng_zero_hist),
    .eng_fut_count   (eng_fut_count),
    .eng_write_tail  (eng_write_tail),
    .eng_last_pass   (eng_last_pass),
    .eng_done        (eng_done),
    .x_active        (x_active),
    .x_start         (x_start),
    .x_slot          (x_slot),
    .x_first         (x_first),
    .x_vbar          (x_vbar),
    .x_done          (x_done),
    .init_start      (init_start),
    .init_done       (init_done),
    .siso_start      (siso_start),
    .siso_slot       (siso_slot),
    .siso_last_pass  (siso_last_pass),
    .siso_sync_start (siso_sync_start),
    .siso_sync_len   (siso_sync_len),
    .siso_done       (siso_done),
    .siso_vbar       (siso_vbar),
    .fmt_start       (fmt_start),
    .fmt_slot        (fmt_slot),
    .fmt_sync_start  (fmt_sync_start),
    .fmt_sync_len    (fmt_sync_len),
    .fmt_done        (fmt_done),
    .en_eng          (en_eng),
    .en_bin          (en_bin),
    .en_soft         (en_soft),
    .en_fmt          (en_fmt),
    .en_cap          (en_cap),
    .engine_busy     (engine_busy),
    .slot_a_used     (slot_a_used),
    .slot_b_used     (slot_b_used),
    .init_busy       (init_busy),
    .engine_cycle    (engine_cycle),
    .block_done      (block_done)
  );

  // random numbers that every simulator repeats
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // run settings
  string  mode = "fast";
  int     block_total = 200;
  int     gap_percent = 30;
  longint restart_cycle = -1;
  string  fault = "";
  int     duration_low [4];
  int     duration_high [4];
  int     interval_low;
  int     interval_high;

  // block records since the last restart; block n is the nth accepted
  int     accepted;
  int     first_open;
  int     block_slot [MAX_BLOCKS];
  bit     block_zero_hist [MAX_BLOCKS];
  int     block_fut [MAX_BLOCKS];
  int     block_base [MAX_BLOCKS];
  int     block_sync_start [MAX_BLOCKS];
  int     block_sync_len [MAX_BLOCKS];
  longint accept_time [MAX_BLOCKS];
  longint news_time [MAX_BLOCKS];
  longint step_start [MAX_BLOCKS][16];
  longint step_end [MAX_BLOCKS][16];
  int     step_vbar [MAX_BLOCKS][16];

  longint cycle = 0;
  int     errors = 0;
  int     blocks_done_total = 0;
  int     blocks_accepted_total = 0;
  longint engine_cycles_expected = 0;
  longint engine_cycles_seen = 0;
  int     block_done_pulses = 0;
  int     f0_done_pulses = 0;
  int     f0_ends = 0;
  longint init_start_time;
  longint init_end_time;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // worst hold waits: cycles between a step's own readiness and the hold's release
  longint worst_wait [5];
  string  wait_name [5] = '{"tail", "first sweep", "last sweep", "last-pass z", "X1 on initialization"};

  task automatic note_wait(int kind, longint own_ready, longint release_time);
    if (release_time > own_ready && release_time - own_ready > worst_wait[kind]) begin
      worst_wait[kind] = release_time - own_ready;
    end
  endtask

  // units
  int     unit_count [4];
  int     unit_block [4];
  int     unit_step [4];
  longint unit_start_time [4];
  longint unit_done_time [4];
  bit     unit_init;
  int     init_count;

  function automatic int unit_of_step(int step);
    if (step == OUT_STEP) begin
      return UNIT_FMT;
    end
    case (step % 4)
      0: return UNIT_ENG;
      1: return UNIT_BIN;
      2: return UNIT_ENG;
      default: return UNIT_SISO;
    endcase
  endfunction

  function automatic longint ready_from(int n, int step);
    if (step == 0) begin
      return accept_time[n];
    end
    return step_end[n][step - 1];
  endfunction

  // time from which a hold no longer keeps step of block n back (NEVER if not yet)
  function automatic longint hold_release(int n, int step, output int kind);
    longint release_time;
    release_time = 0;
    kind = -1;
    if (step % 4 == 0 && step > 0 && step != OUT_STEP && !block_zero_hist[n]) begin
      kind = 0;
      release_time = step_end[n - 1][F_LAST];
    end
    if (step == 1) begin
      kind = 1;
      if (!block_zero_hist[n]) begin
        release_time = step_end[n - 1][X_PREV];
      end else if (n > 0) begin
        release_time = step_end[n - 1][X_LAST];
      end
    end
    if (step == X_LAST) begin
      kind = 2;
      release_time = news_time[n];
      if (n + 1 < accepted && !block_zero_hist[n + 1] && step_end[n + 1][1] < release_time) begin
        release_time = step_end[n + 1][1];
      end
    end
    if (step == I_LAST && n >= 2) begin
      kind = 3;
      release_time = step_end[n - 2][OUT_STEP];
    end
    return release_time;
  endfunction

  // the step of block n that a unit could pick in cycle pick_cycle, or -1
  function automatic int ready_step(int n, int unit, longint pick_cycle);
    int     step;
    int     kind;
    longint release_time;
    step = -1;
    for (int candidate = 0; candidate <= OUT_STEP; candidate++) begin
      if (step_start[n][candidate] >= pick_cycle + 1 && ready_from(n, candidate) <= pick_cycle - 1) begin
        step = candidate;
      end
    end
    if (step < 0 || unit_of_step(step) != unit) begin
      return -1;
    end
    release_time = hold_release(n, step, kind);
    if (release_time > pick_cycle - 1) begin
      return -1;
    end
    if (unit == UNIT_BIN && init_end_time > pick_cycle - 1) begin
      return -1;
    end
    return step;
  endfunction

  function automatic int expected_op(int step);
    if (step % 4 == 2) begin
      return 2;
    end
    return (step == 0) ? 0 : 1;
  endfunction

  // slot occupancy in the bench's own terms
  function automatic int front_block(int slot, longint at_cycle);
    for (int n = accepted - 1; n >= first_open; n--) begin
      if (block_slot[n] == slot && accept_time[n] < at_cycle && step_end[n][I_LAST] >= at_cycle) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic int back_block(int slot, longint at_cycle);
    for (int n = first_open; n < accepted; n++) begin
      if (block_slot[n] == slot && step_end[n][I_LAST] < at_cycle && step_end[n][OUT_STEP] >= at_cycle) begin
        return n;
      end
    end
    return -1;
  endfunction

  // a start seen in cycle now
  task automatic take_start(int unit, int slot, bit back);
    int     n;
    int     step;
    int     kind;
    longint release_time;
    n = back ? back_block(slot, cycle) : front_block(slot, cycle);
    if (n < 0) begin
      fail($sformatf("unit %0d started on empty slot %0d", unit, slot));
      return;
    end
    if (unit_count[unit] != 0 || (unit == UNIT_BIN && unit_init)) begin
      fail($sformatf("unit %0d started while busy", unit));
    end
    step = -1;
    for (int candidate = OUT_STEP; candidate >= 0; candidate--) begin
      if (step_start[n][candidate] == NEVER) begin
        step = candidate;
      end
    end
    if (step < 0 || unit_of_step(step) != unit) begin
      fail($sformatf("unit %0d started block %0d at step %0d", unit, n, step));
      return;
    end
    if (ready_from(n, step) > cycle - 2) begin
      fail($sformatf("block %0d step %0d started before its previous step ended", n, step));
    end
    release_time = hold_release(n, step, kind);
    if (release_time > cycle - 2) begin
      fail($sformatf("block %0d step %0d started before its hold %0d released", n, step, kind));
    end
    if (kind >= 0) begin
      note_wait(kind, ready_from(n, step), release_time);
    end

    // channel updates in block and pass order
    if (unit == UNIT_BIN && step == 5 && n > 0 && step_end[n - 1][X_LAST] > cycle - 2) begin
      fail($sformatf("X2 of block %0d before the last sweep of block %0d", n, n - 1));
    end
    if (unit == UNIT_BIN && step == 1 && !block_zero_hist[n] && step_start[n - 1][X_LAST] <= cycle) begin
      fail($sformatf("X1 of block %0d after the last sweep of block %0d began", n, n - 1));
    end
    if (unit == UNIT_BIN && init_end_time > cycle - 2) begin
      fail("sweep before the channel initialization");
    end
    if (unit == UNIT_BIN && step == 1) begin
      note_wait(4, ready_from(n, step), init_end_time);
    end

    // oldest first
    for (int older = first_open; older < n; older++) begin
      if (ready_step(older, unit, cycle - 1) >= 0) begin
        fail($sformatf("unit %0d served block %0d before older block %0d", unit, n, older));
      end
    end

    // fields
    case (unit)
      UNIT_ENG: begin
        if (eng_op != 2'(expected_op(step))
            || eng_ring_base != 3'(block_base[n])
            || eng_zero_hist != block_zero_hist[n]
            || eng_fut_count != 7'(block_fut[n])
            || eng_write_tail != (step == F_LAST)
            || eng_last_pass != (step == I_LAST)) begin
          fail($sformatf("engine fields of block %0d step %0d", n, step));
        end
      end
      UNIT_BIN: begin
        if (x_first != (step == 1) || x_vbar != ((step == 1) ? 11'd1024 : 11'(step_vbar[n][step - 2]))) begin
          fail($sformatf("sweep fields of block %0d step %0d: first %0d vbar %0d", n, step, x_first, x_vbar));
        end
      end
      UNIT_SISO: begin
        if (siso_last_pass != (step == S_LAST)
            || siso_sync_start != 9'(block_sync_start[n])
            || siso_sync_len != 9'(block_sync_len[n])) begin
          fail($sformatf("siso fields of block %0d step %0d", n, step));
        end
      end
      default: begin
        if (fmt_sync_start != 9'(block_sync_start[n]) || fmt_sync_len != 9'(block_sync_len[n])) begin
          fail($sformatf("formatter fields of block %0d", n));
        end
      end
    endcase

    step_start[n][step] = cycle;
    unit_block[unit] = n;
    unit_step[unit] = step;
    unit_start_time[unit] = cycle;
    unit_count[unit] = pick(duration_low[unit], duration_high[unit]);
  endtask

  // a unit that was free and had a ready block must have started the oldest one
  task automatic check_busy_unit(int unit, bit started);
    if (started || unit_done_time[unit] > cycle - 2 || unit_start_time[unit] > unit_done_time[unit]) begin
      return;
    end
    if (unit == UNIT_BIN && unit_init) begin
      return;
    end
    for (int n = first_open; n < accepted; n++) begin
      if (ready_step(n, unit, cycle - 1) >= 0) begin
        fail($sformatf("unit %0d idle while block %0d was ready", unit, n));
        return;
      end
    end
  endtask

  // stub capture
  int     present_next;
  longint present_time;
  bit     next_zero_hist;
  longint break_from;
  longint break_until;
  longint arrival;

  task automatic plan_block(longint after);
    int break_mode;
    arrival = arrival + longint'(pick(interval_low, interval_high));
    next_zero_hist = (present_next == 0) || (pick(0, 99) < gap_percent);
    break_from = NEVER;
    break_until = NEVER;
    present_time = (arrival > after + 1) ? arrival : after + 1;
    if (next_zero_hist && present_next > 0) begin
      break_mode = pick(0, 2);
      if (break_mode != 0) begin
        break_from = after + 1 + longint'(pick(0, interval_high));
        break_until = break_from + ((break_mode == 2) ? longint'(pick(1, 40)) : 0);
        if (present_time <= break_until) begin
          present_time = break_until + 4 + longint'(pick(0, 20));
        end
      end
    end
  endtask

  task automatic reset_records();
    accepted = 0;
    first_open = 0;
    init_count = 0;
    for (int n = 0; n < MAX_BLOCKS; n++) begin
      accept_time[n] = NEVER;
      news_time[n] = NEVER;
      for (int step = 0; step < 16; step++) begin
        step_start[n][step] = NEVER;
        step_end[n][step] = NEVER;
        step_vbar[n][step] = 0;
      end
    end
    for (int unit = 0; unit < 4; unit++) begin
      unit_count[unit] = 0;
      unit_start_time[unit] = -10;
      unit_done_time[unit] = -10;
    end
    unit_init = 1'b0;
    init_start_time = NEVER;
    init_end_time = NEVER;
    present_next = 0;
    arrival = cycle;
    plan_block(cycle + 4);
  endtask

  // expected enables follow each unit from its start to the cycle after its done
  function automatic bit unit_active(int unit, bit extended);
    if (unit_start_time[unit] > cycle) begin
      return 1'b0;
    end
    if (unit_start_time[unit] > unit_done_time[unit] || unit_done_time[unit] == cycle) begin
      return 1'b1;
    end
    return extended && unit_done_time[unit] == cycle - 1;
  endfunction

  bit     last_eng_f0;
  bit     last_eng_soft;
  longint init_active_from;
  longint init_active_to;

  always @(posedge clk) begin
    bit started [4];
    bit eng_active;
    bit eng_extended;
    bit x_running_now;
    bit x_extended;
    bit init_active;
    bit init_extended;
    cycle++;
    while (first_open < accepted && step_end[first_open][OUT_STEP] < cycle - 4) begin
      first_open++;
    end
    if (!dp_rst_n) begin
      blk_ready <= 1'b0;
      chain_break <= 1'b0;
      eng_done <= 1'b0;
      x_done <= 1'b0;
      init_done <= 1'b0;
      siso_done <= 1'b0;
      fmt_done <= 1'b0;
      reset_records();
      blocks_done_total = 0;
      blocks_accepted_total = 0;
      block_done_pulses = 0;
      engine_cycles_seen = 0;
      engine_cycles_expected = 0;
      f0_done_pulses = 0;
      f0_ends = 0;
    end else begin

      // done pulses of the cycle that ends here
      if (eng_done) begin
        step_end[unit_block[UNIT_ENG]][unit_step[UNIT_ENG]] = cycle;
        unit_done_time[UNIT_ENG] = cycle;
        engine_cycles_expected += cycle - unit_start_time[UNIT_ENG] + 1;
        if (unit_step[UNIT_ENG] == 0) begin
          f0_ends++;
        end
      end
      if (x_done) begin
        step_end[unit_block[UNIT_BIN]][unit_step[UNIT_BIN]] = cycle;
        unit_done_time[UNIT_BIN] = cycle;
      end
      if (init_done) begin
        init_end_time = cycle;
        unit_init = 1'b0;
        init_active_to = cycle;
      end
      if (siso_done) begin
        step_end[unit_block[UNIT_SISO]][unit_step[UNIT_SISO]] = cycle;
        step_vbar[unit_block[UNIT_SISO]][unit_step[UNIT_SISO]] = int'(siso_vbar);
        unit_done_time[UNIT_SISO] = cycle;
      end
      if (fmt_done) begin
        step_end[unit_block[UNIT_FMT]][OUT_STEP] = cycle;
        unit_done_time[UNIT_FMT] = cycle;
        blocks_done_total++;
      end

      // news of a lost successor refers to the newest block accepted before this cycle
      if (chain_break && accepted > 0 && news_time[accepted - 1] == NEVER) begin
        news_time[accepted - 1] = cycle;
      end

      // acceptance: slot A first, then alternating, as soon as the slot is free
      if (blk_ready) begin
        int  slot;
        int  holder;
        slot = accepted % 2;
        holder = -1;
        for (int n = 0; n < accepted; n++) begin
          if (block_slot[n] == slot && step_end[n][I_LAST] >= cycle) begin
            holder = n;
          end
        end
        if (blk_accept != (holder < 0)) begin
          fail($sformatf("accept %0d with slot %0d held by block %0d", blk_accept, slot, holder));
        end
      end else if (blk_accept) begin
        fail("accept without a ready block");
      end
      if (blk_accept && blk_ready) begin
        int n;
        n = accepted;
        block_slot[n] = n % 2;
        block_zero_hist[n] = blk_zero_hist;
        block_fut[n] = int'(blk_fut_count);
        block_base[n] = int'(blk_ring_base);
        block_sync_start[n] = int'(blk_sync_start);
        block_sync_len[n] = int'(blk_sync_len);
        accept_time[n] = cycle;
        if (blk_zero_hist && n > 0 && news_time[n - 1] == NEVER) begin
          news_time[n - 1] = cycle;
        end
        accepted++;
        blocks_accepted_total++;
        blk_ready <= 1'b0;
        present_next++;
        if (present_next < block_total) begin
          plan_block(cycle);
        end else begin
          break_from = cycle + 1 + longint'(pick(0, interval_high));
          break_until = break_from;
        end
      end

      // starts
      started[UNIT_ENG] = eng_start;
      started[UNIT_BIN] = x_start;
      started[UNIT_SISO] = siso_start;
      started[UNIT_FMT] = fmt_start;
      for (int unit = 0; unit < 4; unit++) begin
        check_busy_unit(unit, started[unit] || (unit == UNIT_BIN && init_start));
      end
      if (init_start) begin
        if (init_start_time != NEVER || accepted == 0 || accept_time[0] > cycle - 2) begin
          fail("initialization started twice or before the first block");
        end
        if (unit_count[UNIT_BIN] != 0) begin
          fail("initialization during a sweep");
        end
        init_start_time = cycle;
        init_active_from = cycle;
        init_active_to = NEVER;
        unit_init = 1'b1;
        init_count = pick(duration_low[UNIT_BIN], duration_high[UNIT_BIN]) / 2 + 1;
      end else if (!unit_init && init_start_time == NEVER && accepted > 0 && accept_time[0] <= cycle - 3 && unit_count[UNIT_BIN] == 0) begin
        fail("initialization not started");
      end
      if (eng_start) begin
        take_start(UNIT_ENG, int'(eng_slot), 1'b0);
      end
      if (x_start) begin
        take_start(UNIT_BIN, int'(x_slot), 1'b0);
      end
      if (siso_start) begin
        take_start(UNIT_SISO, int'(siso_slot), siso_last_pass);
      end
      if (fmt_start) begin
        take_start(UNIT_FMT, int'(fmt_slot), 1'b1);
      end

      // enables and status of this cycle
      eng_active = unit_active(UNIT_ENG, 1'b0);
      eng_extended = unit_active(UNIT_ENG, 1'b1);
      x_running_now = unit_active(UNIT_BIN, 1'b0);
      x_extended = unit_active(UNIT_BIN, 1'b1);
      init_active = init_active_from <= cycle && init_active_to >= cycle;
      init_extended = init_active_from <= cycle && (init_active_to == NEVER || init_active_to + 1 >= cycle);
      if (eng_start) begin
        last_eng_f0 = unit_step[UNIT_ENG] == 0;
        last_eng_soft = unit_step[UNIT_ENG] != 0;
      end
      if (en_eng != (eng_extended || x_extended)) begin
        fail("en_eng");
      end
      if (en_bin != (x_extended || init_extended)) begin
        fail("en_bin");
      end
      if (en_soft != ((eng_extended && last_eng_soft) || unit_active(UNIT_SISO, 1'b1) || unit_active(UNIT_FMT, 1'b1))) begin
        fail("en_soft");
      end
      if (en_fmt != unit_active(UNIT_FMT, 1'b1)) begin
        fail("en_fmt");
      end
      if (en_cap != (eng_extended && last_eng_f0)) begin
        fail("en_cap");
      end
      if (x_active != x_running_now || engine_busy != eng_active || engine_cycle != eng_active || init_busy != init_active) begin
        fail("x_active, engine_busy, engine_cycle or init_busy");
      end
      if (slot_a_used != (front_block(0, cycle) >= 0) || slot_b_used != (front_block(1, cycle) >= 0)) begin
        fail("slot status");
      end
      if (engine_cycle) begin
        engine_cycles_seen++;
      end
      if (block_done) begin
        block_done_pulses++;
        if (unit_done_time[UNIT_FMT] != cycle - 1) begin
          fail("block_done not one cycle after the read-out");
        end
      end
      if (f0_done) begin
        f0_done_pulses++;
        if (unit_done_time[UNIT_ENG] != cycle - 1 || unit_step[UNIT_ENG] != 0) begin
          fail("f0_done not one cycle after F0");
        end
      end

      // done pulses for the next cycle
      eng_done <= 1'b0;
      x_done <= 1'b0;
      init_done <= 1'b0;
      siso_done <= 1'b0;
      fmt_done <= 1'b0;
      for (int unit = 0; unit < 4; unit++) begin
        if (unit_count[unit] > 0) begin
          unit_count[unit]--;
          if (unit_count[unit] == 0) begin
            case (unit)
              UNIT_ENG: eng_done <= 1'b1;
              UNIT_BIN: x_done <= 1'b1;
              UNIT_SISO: begin
                siso_done <= 1'b1;
                siso_vbar <= 10'(pick(0, 1023));
              end
              default: fmt_done <= 1'b1;
            endcase
          end
        end
      end
      if (init_count > 0) begin
        init_count--;
        if (init_count == 0) begin
          init_done <= 1'b1;
        end
      end

      // capture stub
      chain_break <= (cycle + 1 >= break_from) && (cycle + 1 <= break_until);
      if (!blk_ready && !blk_accept && present_next < block_total && cycle + 1 >= present_time) begin
        blk_ready <= 1'b1;
        blk_zero_hist <= next_zero_hist;
        blk_fut_count <= 7'(pick(0, 64));
        blk_ring_base <= 3'(pick(0, 7));
        blk_sync_start <= 9'(pick(0, 383));
        blk_sync_len <= 9'(pick(0, 384));
        if (next_zero_hist && break_from != NEVER && break_until >= cycle + 1) begin
          fail("bench: block presented before its break");
        end
      end
    end
  end

  // faults that the assertions must catch
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      wait (dp_rst_n);
      case (fault)
        "tail": force dut.eng_write_tail = 1'b0;
        "first_sweep": begin
          force dut.first_sweep_hold[0] = 1'b0;
          force dut.first_sweep_hold[1] = 1'b0;
        end
        "last_sweep": begin
          force dut.last_sweep_hold[0] = 1'b0;
          force dut.last_sweep_hold[1] = 1'b0;
        end
        "last_z": begin
          force dut.last_z_hold[0] = 1'b0;
          force dut.last_z_hold[1] = 1'b0;
        end
        "block_number": force dut.front_id[1] = 4'd9;
        "newest_first": force dut.front_first = 1'b1;
        "late_enable": force dut.en_eng = dut.eng_running | dut.x_running;
        default: $fatal(1, "unknown fault %s", fault);
      endcase
    end
  end

  initial begin
    int     seed;
    longint limit;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    end
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("blocks=%d", block_total));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("restart=%d", restart_cycle));
    case (mode)
      "fast": begin
        duration_low = '{1, 1, 1, 1};
        duration_high = '{12, 12, 16, 24};
        interval_low = 0;
        interval_high = 60;
      end
      "slow_out": begin
        duration_low = '{1, 1, 1, 40};
        duration_high = '{10, 10, 10, 200};
        interval_low = 0;
        interval_high = 30;
      end
      "slow_siso": begin
        duration_low = '{1, 1, 20, 1};
        duration_high = '{10, 10, 80, 10};
        interval_low = 0;
        interval_high = 30;
      end
      "real": begin
        duration_low = '{560, 520, 700, 2700};
        duration_high = '{740, 560, 900, 3100};
        interval_low = 4700;
        interval_high = 4800;
      end
      default: $fatal(1, "unknown mode %s", mode);
    endcase
    for (int kind = 0; kind < 5; kind++) begin
      worst_wait[kind] = 0;
    end
    limit = longint'(block_total) * (longint'(interval_high) + 40 * longint'(duration_high[UNIT_FMT] + duration_high[UNIT_SISO])) + 20000;
    reset_records();
    #1;
    dp_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    dp_rst_n = 1'b1;
    while (blocks_done_total < block_total && cycle < limit) begin
      @(posedge clk);
      if (restart_cycle > 0 && cycle == restart_cycle) begin
        $display("restart at cycle %0d with %0d blocks accepted and %0d done", cycle, blocks_accepted_total, blocks_done_total);
        #1;
        dp_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        dp_rst_n = 1'b1;
      end
    end
    repeat (4) @(posedge clk);
    if (blocks_done_total != block_total) begin
      fail($sformatf("%0d of %0d blocks read out by cycle %0d", blocks_done_total, block_total, cycle));
    end
    if (block_done_pulses != blocks_done_total || engine_cycles_seen != engine_cycles_expected || f0_done_pulses != f0_ends) begin
      fail($sformatf("counters: block pulses %0d of %0d, engine cycles %0d of %0d, f0 pulses %0d of %0d",
                     block_done_pulses, blocks_done_total, engine_cycles_seen, engine_cycles_expected, f0_done_pulses, f0_ends));
    end
    $display("passes %0d mode %s: %0d blocks in %0d cycles, engine busy %0d cycles", PASSES, mode, blocks_done_total, cycle, engine_cycles_seen);
    for (int kind = 0; kind < 5; kind++) begin
      $display("worst %s hold wait: %0d cycles", wait_name[kind], worst_wait[kind]);
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
