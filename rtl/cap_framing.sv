module cap_framing (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cap_rst_n,
  input  logic        dp_restart,

  // entries from the fifo
  input  logic        pop,
  input  logic        entry_start,
  input  logic        entry_end,
  input  logic        entry_sync,

  // ring writer
  output logic        write_sample,
  output logic [9:0]  write_position,
  output logic        write_flush,

  // sequencer
  output logic        blk_ready,
  output logic        blk_zero_hist,
  output logic [6:0]  blk_fut_count,
  output logic [2:0]  blk_ring_base,
  output logic [8:0]  blk_sync_start,
  output logic [8:0]  blk_sync_len,
  input  logic        blk_accept,
  output logic        chain_break,
  input  logic        f0_done,

  output logic        drop_pulse,
  output logic        stream_active
);

  localparam logic [8:0] LAST_INDEX = 9'd383;
  localparam logic [6:0] FUTURE_SYMBOLS = 7'd64;
  localparam logic [2:0] DROP_CHUNKS = 3'd6;

  // ring position, kept through a capture soft reset so that a new stream starts past every accepted window
  logic [9:0] position;

  // block under capture
  logic       stream_live;
  logic [8:0] current_count;
  logic [2:0] current_base;
  logic       current_zero_hist;
  logic       current_sync_seen;
  logic       current_sync_run;
  logic [8:0] current_sync_start;
  logic [8:0] current_sync_len;

  // complete block counting its future symbols
  logic       complete_valid;
  logic [2:0] complete_base;
  logic       complete_zero_hist;
  logic [8:0] complete_sync_start;
  logic [8:0] complete_sync_len;
  logic [6:0] complete_future;

  // ready block
  logic       ready_valid;
  logic [2:0] ready_base;
  logic       ready_zero_hist;
  logic [8:0] ready_sync_start;
  logic [8:0] ready_sync_len;
  logic [6:0] ready_future;

  logic       restart;
  logic       chain_open;
  logic       break_pending;
  logic       settled;

  // next state
  logic [9:0] position_next;
  logic       stream_live_next;
  logic [8:0] current_count_next;
  logic [2:0] current_base_next;
  logic       current_zero_hist_next;
  logic       current_sync_seen_next;
  logic       current_sync_run_next;
  logic [8:0] current_sync_start_next;
  logic [8:0] current_sync_len_next;
  logic       complete_valid_next;
  logic [2:0] complete_base_next;
  logic       complete_zero_hist_next;
  logic [8:0] complete_sync_start_next;
  logic [8:0] complete_sync_len_next;
  logic [6:0] complete_future_next;
  logic       ready_valid_next;
  logic [2:0] ready_base_next;
  logic       ready_zero_hist_next;
  logic [8:0] ready_sync_start_next;
  logic [8:0] ready_sync_len_next;
  logic [6:0] ready_future_next;
  logic       drop;
  logic       second_ready;
  logic       chain_open_next;
  logic       break_next;

  logic       data_pop;
  logic       end_pop;
  logic       new_stream;
  logic       stream_ends;
  logic [9:0] aligned_position;
  logic [9:0] sample_position;
  logic [2:0] ready_distance;
  logic [8:0] sample_index;
  logic       chain_held;
  logic       head_valid;
  logic       head_zero_hist;

  assign data_pop = pop & ~entry_end & ~restart;
  assign end_pop = pop & entry_end & ~restart;
  assign new_stream = data_pop & (~stream_live | entry_start);
  assign stream_ends = stream_live & (end_pop | (data_pop & entry_start));

  assign aligned_position = (position[6:0] == 7'd0) ? position : {position[9:7] + 3'd1, 7'd0};
  assign sample_position = new_stream ? aligned_position : position;
  assign sample_index = new_stream ? 9'd0 : current_count;

  assign write_sample = data_pop;
  assign write_position = sample_position;
  // an end that follows an even position leaves half a word in the writer
  assign write_flush = end_pop & position[0];

  always_comb begin
    position_next = position;
    stream_live_next = stream_live;
    current_count_next = current_count;
    current_base_next = current_base;
    current_zero_hist_next = current_zero_hist;
    current_sync_seen_next = current_sync_seen;
    current_sync_run_next = current_sync_run;
    current_sync_start_next = current_sync_start;
    current_sync_len_next = current_sync_len;
    complete_valid_next = complete_valid;
    complete_base_next = complete_base;
    complete_zero_hist_next = complete_zero_hist;
    complete_sync_start_next = complete_sync_start;
    complete_sync_len_next = complete_sync_len;
    complete_future_next = complete_future;
    ready_valid_next = ready_valid & ~blk_accept;
    ready_base_next = ready_base;
    ready_zero_hist_next = ready_zero_hist;
    ready_sync_start_next = ready_sync_start;
    ready_sync_len_next = ready_sync_len;
    ready_future_next = ready_future;
    drop = 1'b0;
    second_ready = 1'b0;
    ready_distance = 3'd0;

    if (restart) begin
      stream_live_next = 1'b0;
      complete_valid_next = 1'b0;
      ready_valid_next = 1'b0;
    end else begin

      // a stream end discards the partial block and makes a complete one ready with fewer future symbols
      if (stream_ends) begin
        stream_live_next = 1'b0;
        if (complete_valid) begin
          if (ready_valid_next) begin
            drop = 1'b1;
          end
          ready_valid_next = 1'b1;
          ready_base_next = complete_base;
          ready_zero_hist_next = complete_zero_hist;
          ready_sync_start_next = complete_sync_start;
          ready_sync_len_next = complete_sync_len;
          ready_future_next = complete_future;
          complete_valid_next = 1'b0;
        end
      end

      if (data_pop) begin
        position_next = sample_position + 10'd1;

        // a waiting block goes once the writer is 768 positions, six chunks of 128, past its first symbol
        ready_distance = sample_position[9:7] - ready_base_next;
        if (ready_valid_next && ready_distance >= DROP_CHUNKS) begin
          drop = 1'b1;
          ready_valid_next = 1'b0;
        end

        if (new_stream) begin
          stream_live_next = 1'b1;
          current_base_next = sample_position[9:7];
          current_zero_hist_next = 1'b1;
          current_sync_seen_next = 1'b0;
          current_sync_run_next = 1'b0;
          current_sync_start_next = 9'd0;
          current_sync_len_next = 9'd0;
        end

        // first sync run of the block
        if (entry_sync) begin
          if (!current_sync_seen_next) begin
            current_sync_seen_next = 1'b1;
            current_sync_run_next = 1'b1;
            current_sync_start_next = sample_index;
            current_sync_len_next = 9'd1;
          end else if (current_sync_run_next) begin
            current_sync_len_next = current_sync_len_next + 9'd1;
          end
        end else begin
          current_sync_run_next = 1'b0;
        end

        // future symbols of the complete block
        if (complete_valid && !new_stream) begin
          complete_future_next = complete_future + 7'd1;
          if (complete_future_next == FUTURE_SYMBOLS) begin
            second_ready = ready_valid_next;
            ready_valid_next = 1'b1;
            ready_base_next = complete_base;
            ready_zero_hist_next = complete_zero_hist;
            ready_sync_start_next = complete_sync_start;
            ready_sync_len_next = complete_sync_len;
            ready_future_next = FUTURE_SYMBOLS;
            complete_valid_next = 1'b0;
          end
        end

        // block complete after its 384th symbol
        if (sample_index == LAST_INDEX) begin
          complete_valid_next = 1'b1;
          complete_base_next = current_base_next;
          complete_zero_hist_next = current_zero_hist_next;
          complete_sync_start_next = current_sync_start_next;
          complete_sync_len_next = current_sync_len_next;
          complete_future_next = 7'd0;
          current_count_next = 9'd0;
          current_base_next = sample_position[9:7] + 3'd1;
          current_zero_hist_next = 1'b0;
          current_sync_seen_next = 1'b0;
          current_sync_run_next = 1'b0;
          current_sync_start_next = 9'd0;
          current_sync_len_next = 9'd0;
        end else begin
          current_count_next = sample_index + 9'd1;
        end
      end

      // the block after a dropped one has zero history
      if (drop) begin
        if (ready_valid_next) begin
          ready_zero_hist_next = 1'b1;
        end else if (complete_valid_next) begin
          complete_zero_hist_next = 1'b1;
        end else begin
          current_zero_hist_next = 1'b1;
        end
      end
    end
  end

  // the newest accepted block loses its successor when the next block in line is gone or has zero history
  // this is judged on the registered state, so a break reaches the sequencer a cycle after its cause
  assign chain_held = chain_open | blk_accept;

  always_comb begin
    head_valid = 1'b1;
    head_zero_hist = 1'b0;
    if (ready_valid && !blk_accept) begin
      head_zero_hist = ready_zero_hist;
    end else if (complete_valid) begin
      head_zero_hist = complete_zero_hist;
    end else if (stream_live) begin
      head_zero_hist = current_zero_hist;
    end else begin
      head_valid = 1'b0;
    end
  end

  assign chain_open_next = chain_held & head_valid & ~head_zero_hist;
  assign break_next = chain_held & ~(head_valid & ~head_zero_hist);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      position <= 10'd0;
    end else begin
      position <= position_next;
    end
  end

  always_ff @(posedge clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      stream_live <= 1'b0;
      current_count <= 9'd0;
      current_base <= 3'd0;
      current_zero_hist <= 1'b1;
      current_sync_seen <= 1'b0;
      current_sync_run <= 1'b0;
      current_sync_start <= 9'd0;
      current_sync_len <= 9'd0;
      complete_valid <= 1'b0;
      complete_base <= 3'd0;
      complete_zero_hist <= 1'b0;
      complete_sync_start <= 9'd0;
      complete_sync_len <= 9'd0;
      complete_future <= 7'd0;
      ready_valid <= 1'b0;
      ready_base <= 3'd0;
      ready_zero_hist <= 1'b0;
      ready_sync_start <= 9'd0;
      ready_sync_len <= 9'd0;
      ready_future <= 7'd0;
      restart <= 1'b0;
      chain_open <= 1'b0;
      break_pending <= 1'b0;
      settled <= 1'b0;
      drop_pulse <= 1'b0;
      stream_active <= 1'b0;
    end else begin
      stream_live <= stream_live_next;
      current_count <= current_count_next;
      current_base <= current_base_next;
      current_zero_hist <= current_zero_hist_next;
      current_sync_seen <= current_sync_seen_next;
      current_sync_run <= current_sync_run_next;
      current_sync_start <= current_sync_start_next;
      current_sync_len <= current_sync_len_next;
      complete_valid <= complete_valid_next;
      complete_base <= complete_base_next;
      complete_zero_hist <= complete_zero_hist_next;
      complete_sync_start <= complete_sync_start_next;
      complete_sync_len <= complete_sync_len_next;
      complete_future <= complete_future_next;
      ready_valid <= ready_valid_next;
      ready_base <= ready_base_next;
      ready_zero_hist <= ready_zero_hist_next;
      ready_sync_start <= ready_sync_start_next;
      ready_sync_len <= ready_sync_len_next;
      ready_future <= ready_future_next;
      restart <= dp_restart;
      chain_open <= chain_open_next;
      break_pending <= break_next;
      settled <= 1'b1;
      drop_pulse <= drop;
      if (pop) begin
        stream_active <= ~entry_end;
      end
    end
  end

  assign blk_ready = ready_valid & ~dp_restart;
  assign blk_zero_hist = ready_zero_hist;
  assign blk_fut_count = ready_future;
  assign blk_ring_base = ready_base;
  assign blk_sync_start = ready_sync_start;
  assign blk_sync_len = ready_sync_len;

  // held high through a capture reset, since no block can follow the newest accepted one across it
  assign chain_break = break_pending | ~settled;

  // windows of accepted blocks that F0 has not yet read; nothing but the checks reads them
  logic       window_valid [2];
  logic [2:0] window_base [2];
  logic       window_zero_hist [2];
  logic [6:0] window_future [2];
  logic       window_checking;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_valid[0] <= 1'b0;
      window_valid[1] <= 1'b0;
      window_base[0] <= 3'd0;
      window_base[1] <= 3'd0;
      window_zero_hist[0] <= 1'b0;
      window_zero_hist[1] <= 1'b0;
      window_future[0] <= 7'd0;
      window_future[1] <= 7'd0;
      window_checking <= 1'b0;
    end else if (dp_restart) begin
      window_valid[0] <= 1'b0;
      window_valid[1] <= 1'b0;
      window_checking <= 1'b1;
    end else begin
      window_checking <= 1'b1;
      if (f0_done) begin
        window_valid[0] <= window_valid[1];
        window_base[0] <= window_base[1];
        window_zero_hist[0] <= window_zero_hist[1];
        window_future[0] <= window_future[1];
        window_valid[1] <= 1'b0;
      end
      if (blk_accept) begin
        if (f0_done ? !window_valid[1] : !window_valid[0]) begin
          window_valid[0] <= 1'b1;
          window_base[0] <= ready_base;
          window_zero_hist[0] <= ready_zero_hist;
          window_future[0] <= ready_future;
        end else begin
          window_valid[1] <= 1'b1;
          window_base[1] <= ready_base;
          window_zero_hist[1] <= ready_zero_hist;
          window_future[1] <= ready_future;
        end
      end
    end
  end

  logic       ring_write;
  logic [9:0] ring_write_position;

  assign ring_write = write_sample | write_flush;
  assign ring_write_position = write_sample ? sample_position : position;

  for (genvar index = 0; index < 2; index++) begin : g_window_check
    logic [9:0] offset;
    logic       used;

    assign offset = ring_write_position - {window_base[index], 7'd0};
    assign used = (offset < 10'd384 + 10'(window_future[index])) | (~window_zero_hist[index] & (offset >= 10'd960));

    window_kept: assert property (@(posedge clk) disable iff (!window_checking)
      ring_write && window_valid[index] |-> !used);
  end

  // a waiting block is dropped at 768 positions, before the next block has its 64 future symbols
  single_ready: assert property (@(posedge clk) disable iff (!window_checking)
    !second_ready);

  window_read_known: assert property (@(posedge clk) disable iff (!window_checking)
    f0_done |-> window_valid[0]);

  window_room: assert property (@(posedge clk) disable iff (!window_checking)
    blk_accept && !f0_done |-> !window_valid[1]);

endmodule
