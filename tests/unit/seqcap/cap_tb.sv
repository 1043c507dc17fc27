`timescale 1ns/1ps

module cap_tb;

  localparam int PASSES = 3;
  localparam int F_LAST = 4 * (PASSES - 1);
  localparam int X_PREV = 4 * (PASSES - 2) + 1;
  localparam int X_LAST = 4 * (PASSES - 1) + 1;
  localparam int I_LAST = 4 * (PASSES - 1) + 2;
  localparam int OUT_STEP = 4 * PASSES;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_STREAMS = 256;
  localparam longint NEVER = 64'sd1 << 60;

  // clocks and resets
  real    sym_period = 92.9;
  bit     clk_running = 1'b1;
  logic   clk = 1'b0;
  logic   clk_sym = 1'b0;
  logic   core_rst_n = 1'b1;
  logic   cap_rst_n = 1'b1;
  logic   dp_rst_n = 1'b1;
  logic   dp_restart = 1'b1;
  logic   sym_rst_n = 1'b1;

  always begin
    #3.75;
    if (clk_running) begin
      clk = ~clk;
    end
  end

  always begin
    #(sym_period / 2.0);
    clk_sym = ~clk_sym;
  end

  // symbol pins
  logic       sym_valid = 1'b0;
  logic       sym_sync = 1'b0;
  logic [9:0] sym_data = '0;

  // capture and sequencer
  logic        blk_ready;
  logic        blk_zero_hist;
  logic [6:0]  blk_fut_count;
  logic [2:0]  blk_ring_base;
  logic [8:0]  blk_sync_start;
  logic [8:0]  blk_sync_len;
  logic        blk_accept;
  logic        chain_break;
  logic        f0_done;
  logic        ring_rd_req = 1'b0;
  logic [7:0]  ring_rd_addr0 = '0;
  logic [7:0]  ring_rd_addr1 = '0;
  logic        ring_rd_gnt;
  logic [63:0] ring_rd_data0;
  logic [63:0] ring_rd_data1;
  logic        en_cap_req;
  logic        stream_active;
  logic        drop_pulse;
  logic        fifo_overflow;
  logic [1:0]  bist_fail;
  logic        clk_cap;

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

  sym_capture dut (
    .clk_sym        (clk_sym),
    .sym_rst_n      (sym_rst_n),
    .sym_valid      (sym_valid),
    .sym_sync       (sym_sync),
    .sym_data       (sym_data),
    .clk            (clk),
    .clk_cap        (clk_cap),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .dp_restart     (dp_restart),
    .blk_ready      (blk_ready),
    .blk_zero_hist  (blk_zero_hist),
    .blk_fut_count  (blk_fut_count),
    .blk_ring_base  (blk_ring_base),
    .blk_sync_start (blk_sync_start),
    .blk_sync_len   (blk_sync_len),
    .blk_accept     (blk_accept),
    .chain_break    (chain_break),
    .f0_done        (f0_done),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_addr0  (ring_rd_addr0),
    .ring_rd_addr1  (ring_rd_addr1),
    .ring_rd_gnt    (ring_rd_gnt),
    .ring_rd_data0  (ring_rd_data0),
    .ring_rd_data1  (ring_rd_data1),
    .en_cap_req     (en_cap_req),
    .stream_active  (stream_active),
    .drop_pulse     (drop_pulse),
    .fifo_overflow  (fifo_overflow),
    .bist_bus       (19'd0),
    .bist_fail      (bist_fail)
  );

  pass_sequencer #(
    .NUM_MULT (PASSES)
  ) sequencer (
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

  // cap branch gate: enable latched while the clock is low
  logic cap_enable_latched = 1'b0;

  always_latch begin
    if (!clk) begin
      cap_enable_latched = en_cap_req | en_cap;
    end
  end

  assign clk_cap = clk & cap_enable_latched;

  // random numbers that every simulator repeats
  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // symbol serial numbers travel as {I, Q}; sync follows a segment pattern or a hash
  bit random_sync = 1'b0;

  function automatic bit sync_of(int serial);
    int unsigned hash;
    if (random_sync) begin
      hash = 32'(serial) * 32'd2654435761;
      return hash[31:27] == 5'd0;
    end
    return (serial % 832 < 4) || ((serial / 832) % 16 == 5);
  endfunction

  int     errors = 0;
  longint cycle = 0;
  string  test = "nominal";

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // streams as sent
  int     serial_next = 0;
  int     stream_count = 0;
  int     stream_start [MAX_STREAMS];
  int     stream_end [MAX_STREAMS];
  bit     stream_uncertain [MAX_STREAMS];
  longint block_end_time [int];
  int     event_serial = -1;

  function automatic int stream_of(int serial);
    for (int k = stream_count - 1; k >= 0; k--) begin
      if (serial >= stream_start[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // symbols at the pins: I with valid and sync after the rising edge, Q after the falling edge
  task automatic send_stream(int length);
    int k;
    k = stream_count;
    stream_count++;
    stream_start[k] = serial_next;
    stream_end[k] = -1;
    stream_uncertain[k] = 1'b0;
    for (int index = 0; index < length; index++) begin
      int serial;
      serial = serial_next;
      @(posedge clk_sym);
      #(real'(pick(20, 180)) / 10.0);
      if (dp_restart || !cap_rst_n || !clk_running) begin
        stream_uncertain[k] = 1'b1;
      end
      sym_valid = 1'b1;
      sym_sync = sync_of(serial);
      sym_data = 10'(serial >> 10);
      if (index % 384 == 383) begin
        block_end_time[serial] = cycle;
      end
      serial_next++;
      @(negedge clk_sym);
      #(real'(pick(20, 180)) / 10.0);
      sym_data = 10'(serial);
    end
    @(posedge clk_sym);
    #(real'(pick(20, 180)) / 10.0);
    sym_valid = 1'b0;
    sym_sync = 1'b0;
    sym_data = 10'(pick(0, 1023));
    stream_end[k] = serial_next;
    @(negedge clk_sym);
    #(real'(pick(20, 180)) / 10.0);
    sym_data = 10'(pick(0, 1023));
  endtask

  task automatic idle_symbols(int count);
    repeat (count) begin
      @(posedge clk_sym);
      #(real'(pick(20, 180)) / 10.0);
      sym_data = 10'(pick(0, 1023));
      sym_sync = 1'(pick(0, 1));
      @(negedge clk_sym);
      #(real'(pick(20, 180)) / 10.0);
      sym_data = 10'(pick(0, 1023));
    end
  endtask

  // unit durations
  int eng_low = 560;
  int eng_high = 740;
  int x_low = 520;
  int x_high = 560;
  int siso_low = 700;
  int siso_high = 900;
  int fmt_per_symbol = 8;
  int f0_extra_low = 300;
  int f0_extra_high = 500;

  // blocks as accepted
  int     accepted = 0;
  int     block_slot [MAX_BLOCKS];
  bit     block_zero_hist [MAX_BLOCKS];
  int     block_fut [MAX_BLOCKS];
  int     block_base [MAX_BLOCKS];
  int     block_sync_start [MAX_BLOCKS];
  int     block_sync_len [MAX_BLOCKS];
  int     block_first [MAX_BLOCKS];
  int     block_expected [MAX_BLOCKS];
  bit     block_after_event [MAX_BLOCKS];
  bit     block_after_reset [MAX_BLOCKS];
  longint accept_time [MAX_BLOCKS];
  longint news_time [MAX_BLOCKS];
  longint step_end [MAX_BLOCKS][16];
  int     front [2];
  int     back [2];
  int     drops = 0;
  int     blocks_out = 0;
  int     accepted_total = 0;
  int     out_total = 0;
  int     overflow_pulses = 0;
  int     replacements = 0;
  int     resets_on_ready = 0;
  longint worst_latency = 0;
  int     worst_margin = 1024;
  longint worst_wait [4];
  bit     event_since_accept = 1'b0;
  bit     reset_event = 1'b0;

  // blocks that the stream makes, in order, for runs without resets or lost symbols
  bit     accounting = 1'b1;
  int     expected_next = 0;

  function automatic int expected_first(int number);
    int remaining;
    remaining = number;
    for (int k = 0; k < stream_count; k++) begin
      int length;
      int blocks;
      length = (stream_end[k] < 0) ? serial_next - stream_start[k] : stream_end[k] - stream_start[k];
      blocks = length / 384;
      if (remaining < blocks) begin
        return stream_start[k] + 384 * remaining;
      end
      remaining -= blocks;
    end
    return -1;
  endfunction

  // engine stub
  int     eng_count = 0;
  int     eng_block = -1;
  int     eng_step = -1;
  bit     f0_reading = 1'b0;
  int     f0_request = 0;
  int     f0_received = 0;
  int     f0_extra = 0;
  logic [20:0] window [512];
  bit     grant_stage [2];
  int     grant_request [2];

  function automatic int frame_position(int base, int frame);
    return (base * 128 + ((frame < 448) ? frame : frame - 512)) & 1023;
  endfunction

  // request r reads frames n, n+1 from one macro and n+128, n+129 from the other
  function automatic int request_frame(int request);
    return (request < 64) ? 2 * request : 256 + 2 * (request - 64);
  endfunction

  task automatic drive_request(int request);
    int frame;
    int low;
    int high;
    frame = request_frame(request);
    low = frame_position(block_base[eng_block], frame);
    high = frame_position(block_base[eng_block], frame + 128);
    if (low[7]) begin
      ring_rd_addr1 <= 8'({low[9:8], low[6:1]});
      ring_rd_addr0 <= 8'({high[9:8], high[6:1]});
    end else begin
      ring_rd_addr0 <= 8'({low[9:8], low[6:1]});
      ring_rd_addr1 <= 8'({high[9:8], high[6:1]});
    end
  endtask

  task automatic take_data(int request);
    int   frame;
    int   low;
    logic [63:0] low_word;
    logic [63:0] high_word;
    frame = request_frame(request);
    low = frame_position(block_base[eng_block], frame);
    low_word = low[7] ? ring_rd_data1 : ring_rd_data0;
    high_word = low[7] ? ring_rd_data0 : ring_rd_data1;
    if (low_word[63:42] != 22'd0 || high_word[63:42] != 22'd0) begin
      fail("ring word upper bits not zero");
    end
    window[frame] = low_word[20:0];
    window[frame + 1] = low_word[41:21];
    window[frame + 128] = high_word[20:0];
    window[frame + 129] = high_word[41:21];
  endtask

  function automatic int serial_of(logic [20:0] sample);
    return int'(sample[19:0]);
  endfunction

  // the window of block n against the symbols sent
  task automatic check_window(int n);
    int first;
    int k;
    int length_left;
    int expected_fut;
    int run_start;
    int run_len;
    bit in_run;
    int previous;
    first = serial_of(window[0]);
    block_first[n] = first;
    k = stream_of(first);
    if (k < 0) begin
      fail($sformatf("block %0d: first serial %0d in no stream", n, first));
      return;
    end
    for (int frame = 0; frame < 384; frame++) begin
      if (serial_of(window[frame]) != first + frame || window[frame][20] != sync_of(first + frame)) begin
        fail($sformatf("block %0d frame %0d: %h for serial %0d", n, frame, window[frame], first + frame));
        return;
      end
    end
    if (stream_end[k] >= 0 && first + 384 > stream_end[k]) begin
      fail($sformatf("block %0d runs past the end of its stream", n));
    end
    if (!stream_uncertain[k] && (first - stream_start[k]) % 384 != 0) begin
      fail($sformatf("block %0d starts %0d symbols into its stream", n, first - stream_start[k]));
    end

    // future symbols
    length_left = ((stream_end[k] < 0) ? serial_next : stream_end[k]) - (first + 384);
    expected_fut = (stream_end[k] < 0 || length_left > 64) ? 64 : length_left;
    if (stream_uncertain[k] ? block_fut[n] > expected_fut : block_fut[n] != expected_fut) begin
      fail($sformatf("block %0d future count %0d, expected %0d", n, block_fut[n], expected_fut));
    end
    for (int frame = 384; frame < 384 + block_fut[n]; frame++) begin
      if (serial_of(window[frame]) != first + frame) begin
        fail($sformatf("block %0d future frame %0d", n, frame));
        return;
      end
    end

    // history
    if (!block_zero_hist[n]) begin
      for (int frame = 448; frame < 512; frame++) begin
        if (serial_of(window[frame]) != first - 512 + frame) begin
          fail($sformatf("block %0d history frame %0d", n, frame));
          return;
        end
      end
    end

    // zero history unless the block before it was accepted and nothing came between
    previous = -1;
    if (n > 0) begin
      previous = block_first[n - 1];
    end
    if (!block_after_event[n]) begin
      if (block_zero_hist[n] == (previous >= 0 && previous + 384 == first && first != stream_start[k])) begin
        fail($sformatf("block %0d zero history %0d after block at %0d", n, block_zero_hist[n], previous));
      end
    end else if (!block_zero_hist[n] && (block_after_reset[n] || !(previous >= 0 && previous + 384 == first))) begin
      fail($sformatf("block %0d after a reset has history", n));
    end

    // first sync run
    run_start = 0;
    run_len = 0;
    in_run = 1'b0;
    for (int frame = 0; frame < 384; frame++) begin
      if (sync_of(first + frame)) begin
        if (run_len == 0) begin
          run_start = frame;
          run_len = 1;
          in_run = 1'b1;
        end else if (in_run) begin
          run_len++;
        end
      end else begin
        in_run = 1'b0;
      end
    end
    if (block_sync_start[n] != run_start || block_sync_len[n] != run_len) begin
      fail($sformatf("block %0d sync run %0d+%0d, expected %0d+%0d", n, block_sync_start[n], block_sync_len[n], run_start, run_len));
    end

    // ordered accounting
    if (accounting && block_expected[n] != first) begin
      fail($sformatf("block %0d is serial %0d, expected %0d", n, first, block_expected[n]));
    end
  endtask

  // other units
  int x_count = 0;
  int x_block = -1;
  int x_step_number = -1;
  int init_count = 0;
  int siso_count = 0;
  int siso_block = -1;
  int siso_step_number = -1;
  int fmt_count = 0;
  int fmt_block = -1;

  function automatic int next_step(int n);
    for (int step = 0; step <= OUT_STEP; step++) begin
      if (step_end[n][step] == NEVER) begin
        return step;
      end
    end
    return -1;
  endfunction

  task automatic reset_datapath_records();
    front[0] = -1;
    front[1] = -1;
    back[0] = -1;
    back[1] = -1;
    eng_count = 0;
    f0_reading = 1'b0;
    x_count = 0;
    init_count = 0;
    siso_count = 0;
    fmt_count = 0;
    grant_stage[0] = 1'b0;
    grant_stage[1] = 1'b0;
  endtask

  // core side of the bench
  int stream_active_wrong = 0;

  always @(posedge clk) begin
    cycle++;
    if (!dp_rst_n) begin
      eng_done <= 1'b0;
      x_done <= 1'b0;
      init_done <= 1'b0;
      siso_done <= 1'b0;
      fmt_done <= 1'b0;
      ring_rd_req <= 1'b0;
      reset_datapath_records();
      accepted = 0;
      blocks_out = 0;
    end else begin

      // done pulses that end here
      if (eng_done) begin
        step_end[eng_block][eng_step] = cycle;
        if (eng_step == I_LAST) begin
          back[block_slot[eng_block]] = eng_block;
          front[block_slot[eng_block]] = -1;
        end
      end
      if (x_done) begin
        step_end[x_block][x_step_number] = cycle;
      end
      if (siso_done) begin
        step_end[siso_block][siso_step_number] = cycle;
      end
      if (fmt_done) begin
        step_end[fmt_block][OUT_STEP] = cycle;
        back[block_slot[fmt_block]] = -1;
        blocks_out++;
        out_total++;
        if (block_end_time.exists(block_first[fmt_block] + 383)) begin
          longint latency;
          latency = cycle - block_end_time[block_first[fmt_block] + 383];
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
      end

      // capture events
      if (chain_break && accepted > 0 && news_time[accepted - 1] == NEVER) begin
        news_time[accepted - 1] = cycle;
      end
      if (drop_pulse) begin
        drops++;
        if (accounting) begin
          int first;
          first = expected_first(expected_next);
          expected_next++;
          if (stream_of(first) == stream_count - 1 && stream_end[stream_count - 1] == first + 768) begin
            replacements++;
          end else if (serial_next - first < 768 && stream_of(first) == stream_count - 1) begin
            fail($sformatf("block at %0d dropped after only %0d symbols", first, serial_next - first));
          end
          if (serial_next - first > 776) begin
            fail($sformatf("block at %0d dropped late, %0d symbols sent", first, serial_next - first));
          end
        end
      end
      if (blk_accept) begin
        int n;
        n = accepted;
        accepted++;
        accepted_total++;
        block_slot[n] = n % 2;
        block_zero_hist[n] = blk_zero_hist;
        block_fut[n] = int'(blk_fut_count);
        block_base[n] = int'(blk_ring_base);
        block_sync_start[n] = int'(blk_sync_start);
        block_sync_len[n] = int'(blk_sync_len);
        block_first[n] = -1;
        block_after_event[n] = event_since_accept;
        block_after_reset[n] = event_since_accept && reset_event;
        event_since_accept = 1'b0;
        accept_time[n] = cycle;
        news_time[n] = NEVER;
        for (int step = 0; step < 16; step++) begin
          step_end[n][step] = NEVER;
        end
        front[block_slot[n]] = n;
        if (blk_zero_hist && n > 0 && news_time[n - 1] == NEVER) begin
          news_time[n - 1] = cycle;
        end
        if (!blk_zero_hist && n > 0 && news_time[n - 1] != NEVER) begin
          fail($sformatf("block %0d follows block %0d after a chain break", n, n - 1));
        end
        if (accounting) begin
          int first;
          first = expected_first(expected_next);
          expected_next++;
          block_expected[n] = first;
          if (first < 0) begin
            fail("block accepted that the streams do not make");
          end else if (serial_next - first < 448 && stream_of(first) == stream_count - 1 && stream_end[stream_count - 1] < 0) begin
            fail($sformatf("block at %0d accepted with only %0d symbols sent", first, serial_next - first));
          end
        end
      end

      // ring reads of F0
      if (grant_stage[1]) begin
        take_data(grant_request[1]);
        f0_received++;
      end
      grant_stage[1] = grant_stage[0];
      grant_request[1] = grant_request[0];
      grant_stage[0] = ring_rd_req && ring_rd_gnt;
      grant_request[0] = f0_request;
      if (ring_rd_req && ring_rd_gnt) begin
        f0_request++;
      end
      if (dut.u_ring_writer.write_request && !cap_enable_latched) begin
        fail("ring write waits for a gated clock");
      end
      if (ring_rd_req && !ring_rd_gnt && !dut.u_ring_writer.write_request) begin
        fail("ring read refused while the writer was idle");
      end
      if (ring_rd_req && ring_rd_gnt && dut.u_ring_writer.write_request) begin
        fail("ring read granted while the writer wrote");
      end

      // starts
      if (eng_start) begin
        eng_block = front[eng_slot];
        eng_step = (eng_block >= 0) ? next_step(eng_block) : -1;
        if (eng_block < 0) begin
          fail("engine start on an empty slot");
        end else if (eng_step == 0) begin
          f0_reading = 1'b1;
          f0_request = 0;
          f0_received = 0;
          f0_extra = pick(f0_extra_low, f0_extra_high);
          for (int frame = 0; frame < 512; frame++) begin
            window[frame] = 21'h1fffff;
          end
        end else begin
          eng_count = pick(eng_low, eng_high);
        end
      end
      if (x_start) begin
        x_block = front[x_slot];
        x_step_number = next_step(x_block);
        x_count = pick(x_low, x_high);
      end
      if (init_start) begin
        init_count = 260;
      end
      if (siso_start) begin
        siso_block = siso_last_pass ? back[siso_slot] : front[siso_slot];
        siso_step_number = next_step(siso_block);
        siso_count = pick(siso_low, siso_high);
      end
      if (fmt_start) begin
        fmt_block = back[fmt_slot];
        fmt_count = (384 - int'(fmt_sync_len)) * fmt_per_symbol + 20;
      end

      // unit progress
      eng_done <= 1'b0;
      x_done <= 1'b0;
      init_done <= 1'b0;
      siso_done <= 1'b0;
      fmt_done <= 1'b0;
      if (f0_reading) begin
        if (f0_request < 128) begin
          ring_rd_req <= pick(0, 3) != 0;
          drive_request(f0_request);
        end else begin
          ring_rd_req <= 1'b0;
        end
        if (f0_received == 128) begin
          f0_reading = 1'b0;
          check_window(eng_block);
          eng_count = f0_extra;
        end
      end
      if (eng_count > 0) begin
        eng_count--;
        if (eng_count == 0) begin
          eng_done <= 1'b1;
          if (eng_step == 0) begin
            int margin;
            margin = (block_base[eng_block] * 128 - 64 - int'(dut.u_framing.position)) & 1023;
            if (margin < worst_margin) begin
              worst_margin = margin;
            end
          end
        end
      end
      if (x_count > 0) begin
        x_count--;
        if (x_count == 0) begin
          x_done <= 1'b1;
        end
      end
      if (init_count > 0) begin
        init_count--;
        if (init_count == 0) begin
          init_done <= 1'b1;
        end
      end
      if (siso_count > 0) begin
        siso_count--;
        if (siso_count == 0) begin
          siso_done <= 1'b1;
          siso_vbar <= 10'(pick(0, 1023));
        end
      end
      if (fmt_count > 0) begin
        fmt_count--;
        if (fmt_count == 0) begin
          fmt_done <= 1'b1;
        end
      end
    end
  end

  // hold waits of the accepted blocks
  task automatic note_wait(int kind, longint own_ready, longint release_time);
    if (own_ready != NEVER && release_time != NEVER && release_time > own_ready && release_time - own_ready > worst_wait[kind]) begin
      worst_wait[kind] = release_time - own_ready;
    end
  endtask

  task automatic collect_waits();
    for (int n = 0; n < accepted; n++) begin
      if ($test$plusargs("trace")) begin
        $display("block %0d zh %0d accept %0d ends %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d news %0d", n, block_zero_hist[n], accept_time[n],
                 step_end[n][0], step_end[n][1], step_end[n][2], step_end[n][3], step_end[n][4], step_end[n][5], step_end[n][6],
                 step_end[n][7], step_end[n][8], step_end[n][9], step_end[n][10], step_end[n][11], step_end[n][12], news_time[n]);
      end
      if (n > 0 && !block_zero_hist[n]) begin
        note_wait(0, step_end[n][3], step_end[n - 1][F_LAST]);
        note_wait(1, step_end[n][0], step_end[n - 1][X_PREV]);
      end else if (n > 0) begin
        note_wait(1, step_end[n][0], step_end[n - 1][X_LAST]);
      end
      if (n + 1 < accepted && !block_zero_hist[n + 1]) begin
        note_wait(2, step_end[n][F_LAST], step_end[n + 1][1]);
      end else begin
        note_wait(2, step_end[n][F_LAST], news_time[n]);
      end
      if (n >= 2) begin
        note_wait(3, step_end[n][X_LAST], step_end[n - 2][OUT_STEP]);
      end
    end
  endtask

  // resets
  // resets change a little after a clock edge, as a synchronizer's output would
  task automatic release_all();
    #1;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    dp_rst_n = 1'b0;
    sym_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    @(posedge clk_sym);
    #1;
    sym_rst_n = 1'b1;
    @(posedge clk);
    #1;
    dp_restart = 1'b0;
    dp_rst_n = 1'b1;
  endtask

  task automatic datapath_restart(int cycles);
    @(posedge clk);
    #1;
    dp_restart = 1'b1;
    dp_rst_n = 1'b0;
    mark_event(1'b1);
    repeat (cycles) @(posedge clk);
    #1;
    dp_restart = 1'b0;
    dp_rst_n = 1'b1;
  endtask

  task automatic capture_reset(int cycles);
    @(posedge clk);
    #1;
    cap_rst_n = 1'b0;
    sym_rst_n = 1'b0;
    mark_event(1'b1);
    repeat (cycles) @(posedge clk);
    #1;
    cap_rst_n = 1'b1;
    @(posedge clk_sym);
    #1;
    sym_rst_n = 1'b1;
  endtask

  task automatic mark_event(bit is_reset);
    accounting = 1'b0;
    event_since_accept = 1'b1;
    reset_event = is_reset;
    if (stream_count > 0) begin
      stream_uncertain[stream_count - 1] = 1'b1;
    end
  endtask

  // up to limit cycles for a block to wait for acceptance
  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!blk_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (blk_ready) begin
      resets_on_ready++;
    end
  endtask

  task automatic wait_drain(int limit);
    int waited;
    waited = 0;
    while ((slot_a_used || slot_b_used || blk_ready || blocks_out < accepted) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // stream lengths: whole blocks, blocks with a short tail, shorter than a block
  task automatic send_mixed(int streams, int gap);
    for (int k = 0; k < streams; k++) begin
      int length;
      case (pick(0, 5))
        0: length = 384 * pick(1, 4);
        1: length = 384 * pick(1, 4) + pick(1, 63);
        2: length = 384 * pick(1, 4) + 64 + pick(0, 300);
        3: length = pick(1, 383);
        default: length = 384 * pick(3, 8) + pick(0, 383);
      endcase
      send_stream(length);
      idle_symbols(pick(gap / 2, gap));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd7;
    end
    void'($value$plusargs("test=%s", test));
    for (int kind = 0; kind < 4; kind++) begin
      worst_wait[kind] = 0;
    end
    reset_datapath_records();
    release_all();
    repeat (20) @(posedge clk);

    case (test)

      // realistic units at 10.76 MHz, long streams with gaps
      "nominal": begin
        send_stream(384 * 12 + 100);
        idle_symbols(40);
        send_mixed(6, 200);
        send_stream(384 * 10);
      end

      // random sync flags, so blocks hold several runs
      "sync": begin
        random_sync = 1'b1;
        send_mixed(8, 60);
      end

      // short streams and every kind of end
      "short": begin
        for (int k = 0; k < 30; k++) begin
          send_stream(pick(0, 1) ? pick(1, 420) : 384 * pick(1, 2) + pick(0, 70));
          idle_symbols(pick(1, 30));
        end
      end

      // a slow formatter backs the slots up, so blocks are dropped
      "drop": begin
        fmt_per_symbol = 40;
        send_stream(384 * 14 + 20);
        idle_symbols(30);
        send_stream(384 * 6);
      end

      // streams that end as a waiting block's successor completes, so the newer block replaces it
      "replace": begin
        fmt_per_symbol = 40;
        for (int k = 0; k < 6; k++) begin
          send_stream(384 * pick(4, 9));
          idle_symbols(pick(10, 400));
        end
        if (replacements == 0) begin
          fail("no waiting block was replaced");
        end
      end

      // a faster symbol clock with quick units
      "fast": begin
        sym_period = 60.0;
        eng_low = 400;
        eng_high = 500;
        siso_low = 400;
        siso_high = 500;
        fmt_per_symbol = 5;
        f0_extra_low = 50;
        f0_extra_high = 100;
        send_stream(384 * 16 + 10);
        idle_symbols(20);
        send_mixed(4, 40);
      end

      // datapath soft resets inside streams and between them, with blocks waiting at times
      "restart": begin
        fmt_per_symbol = 20;
        fork
          send_mixed(8, 100);
          begin
            for (int k = 0; k < 4; k++) begin
              repeat (pick(20000, 60000)) @(posedge clk);
              wait_ready((k == 0 || pick(0, 1) != 0) ? 100000 : 0);
              datapath_restart(pick(2, 3000));
            end
          end
        join
      end

      // capture soft resets inside streams, with blocks waiting at times
      "cap_reset": begin
        fmt_per_symbol = 20;
        fork
          send_mixed(8, 100);
          begin
            for (int k = 0; k < 4; k++) begin
              repeat (pick(20000, 60000)) @(posedge clk);
              wait_ready((k == 0 || pick(0, 1) != 0) ? 100000 : 0);
              capture_reset(pick(2, 300));
            end
          end
        join
      end

      // the core clock stops while symbols keep coming: the fifo overflows and capture starts over
      "overflow": begin
        $assertoff(0, dut.u_fifo.no_overflow);
        fork
          send_stream(384 * 8);
          begin
            repeat (9000) @(posedge clk);
            mark_event(1'b0);
            clk_running = 1'b0;
            #3000;
            clk_running = 1'b1;
          end
        join
        idle_symbols(20);
        send_stream(384 * 3);
        if (overflow_pulses == 0) begin
          fail("no fifo_overflow pulse");
        end
      end

      // bad inputs that the assertions must catch
      "overflow_unchecked": begin
        fork
          send_stream(384 * 4);
          begin
            repeat (2000) @(posedge clk);
            clk_running = 1'b0;
            #3000;
            clk_running = 1'b1;
          end
        join
      end
      "late_f0": begin
        f0_extra_low = 20000;
        f0_extra_high = 20000;
        send_stream(384 * 8);
      end

      default: $fatal(1, "unknown test %s", test);
    endcase

    idle_symbols(8);
    wait_drain(400000);
    repeat (100) @(posedge clk);
    if (blocks_out != accepted || slot_a_used || slot_b_used || blk_ready) begin
      fail($sformatf("%0d of %0d accepted blocks read out", blocks_out, accepted));
    end
    if (accounting && expected_first(expected_next) >= 0) begin
      fail($sformatf("blocks left unaccounted after %0d", expected_next));
    end
    if (stream_active) begin
      fail("stream_active after the last stream");
    end
    if (stream_active_wrong > 0) begin
      fail($sformatf("stream_active wrong for %0d symbols", stream_active_wrong));
    end
    collect_waits();
    $display("test %s: %0d streams, %0d symbols, %0d blocks accepted, %0d dropped, %0d read out, %0d fifo overflows",
             test, stream_count, serial_next, accepted_total, drops, out_total, overflow_pulses);
    if ((test == "restart" || test == "cap_reset") && resets_on_ready == 0) begin
      fail("no reset came while a block waited");
    end
    $display("worst hold waits: tail %0d, first sweep %0d, last sweep %0d, last-pass z %0d cycles",
             worst_wait[0], worst_wait[1], worst_wait[2], worst_wait[3]);
    $display("worst F0 margin %0d ring positions, worst latency %0d cycles (%0.1f us)",
             worst_margin, worst_latency, real'(worst_latency) * 0.0075);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // fifo overflow pulses and stream status
  always @(posedge clk) begin
    if (dp_restart && blk_ready) begin
      fail("block ready during a datapath restart");
    end
    if (fifo_overflow) begin
      overflow_pulses++;
    end
  end

  // stream_active follows the pins within a few symbols
  bit valid_history [8];
  int quiet_symbols = 0;

  always @(posedge clk_sym) begin
    bit steady;
    for (int index = 7; index > 0; index--) begin
      valid_history[index] = valid_history[index - 1];
    end
    valid_history[0] = sym_valid;
    quiet_symbols = (cap_rst_n && clk_running) ? quiet_symbols + 1 : 0;
    steady = 1'b1;
    for (int index = 2; index < 8; index++) begin
      steady &= valid_history[index] == valid_history[1];
    end
    if (quiet_symbols > 8 && steady && stream_active != valid_history[1]) begin
      stream_active_wrong++;
    end
  end

  initial begin
    #200ms;
    $fatal(1, "watchdog");
  end

endmodule
