`timescale 1ns/1ps

module llr_formatter_tb;

  localparam int BLOCK = 384;
  localparam int WATCHDOG = 5000;

  // the core clock and the formatter branch rise in the same step, as after the clock tree
  logic clk = 1'b0;
  logic clk_fmt = 1'b0;
  logic fmt_enable = 1'b0;
  logic gate_open = 1'b0;

  always begin
    #3.75;
    gate_open = fmt_enable;
    clk = 1'b1;
    clk_fmt = gate_open;
    #3.75;
    clk = 1'b0;
    clk_fmt = 1'b0;
  end

  // resets fall after time zero, so that the gated branch sees them with its clock stopped
  logic core_rst_n = 1'b1;
  logic dp_rst_n = 1'b1;

  initial begin
    #1;
    core_rst_n = 1'b0;
    dp_rst_n = 1'b0;
  end

  // core/8 divider: llr_rise is high in the cycle whose closing edge raises llr_clk
  logic [2:0] divide;
  logic       llr_clk;
  logic       llr_rise;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide <= '0;
      llr_clk <= 1'b0;
    end else begin
      divide <= divide + 3'd1;
      llr_clk <= (divide + 3'd1) < 3'd4;
    end
  end

  assign llr_rise = divide == 3'd7;

  logic        fmt_start = 1'b0;
  logic        fmt_slot = 1'b0;
  logic [8:0]  fmt_sync_start = '0;
  logic [8:0]  fmt_sync_len = '0;
  logic        fmt_done;
  logic        fs_req;
  logic        fs_slot;
  logic [7:0]  fs_addr;
  logic        fs_gnt;
  logic [31:0] fs_rdata;
  logic        llr_valid;
  logic [9:0]  llr_data;

  llr_formatter dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .clk_fmt        (clk_fmt),
    .rst_n          (dp_rst_n),
    .fmt_start      (fmt_start),
    .fmt_slot       (fmt_slot),
    .fmt_sync_start (fmt_sync_start),
    .fmt_sync_len   (fmt_sync_len),
    .fmt_done       (fmt_done),
    .llr_rise       (llr_rise),
    .fs_req         (fs_req),
    .fs_slot        (fs_slot),
    .fs_addr        (fs_addr),
    .fs_gnt         (fs_gnt),
    .fs_rdata       (fs_rdata),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data)
  );

  // the decoder holds the macros and the port arbiter
  logic        es_req = 1'b0;
  logic        es_we = 1'b0;
  logic        es_slot = 1'b0;
  logic [7:0]  es_addr = '0;
  logic [31:0] es_wdata = '0;
  logic        es_gnt;
  logic [31:0] es_rdata;
  logic        siso_done;
  logic [9:0]  siso_vbar;
  logic [1:0]  bist_fail;

  siso_decoder u_decoder (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .mem_rst_n       (core_rst_n),
    .siso_start      (1'b0),
    .siso_slot       (1'b0),
    .siso_last_pass  (1'b0),
    .siso_sync_start (9'd0),
    .siso_sync_len   (9'd0),
    .llr_scale       (16'd0),
    .siso_done       (siso_done),
    .siso_vbar       (siso_vbar),
    .es_req          (es_req),
    .es_we           (es_we),
    .es_slot         (es_slot),
    .es_addr         (es_addr),
    .es_wdata        (es_wdata),
    .es_bmask        ('1),
    .es_gnt          (es_gnt),
    .es_rdata        (es_rdata),
    .fs_req          (fs_req),
    .fs_slot         (fs_slot),
    .fs_addr         (fs_addr),
    .fs_gnt          (fs_gnt),
    .fs_rdata        (fs_rdata),
    .bist_bus        (19'd0),
    .bist_fail       (bist_fail)
  );

  int errors = 0;

  task automatic settle();
    @(negedge clk);
    #1;
  endtask

  logic [31:0] memory [2][256];

  task automatic engine_write(input logic slot, input logic [7:0] address, input logic [31:0] data);
    es_req = 1'b1;
    es_we = 1'b1;
    es_slot = slot;
    es_addr = address;
    es_wdata = data;
    #1;
    while (!es_gnt) begin
      settle();
      #1;
    end
    settle();
    es_req = 1'b0;
    es_we = 1'b0;
    memory[slot][address] = data;
  endtask

  // pins as the receiver sees them, one sample per llr_clk cycle
  logic [9:0] received [$];
  int         burst_lengths [$];
  int         run_length = 0;
  int         low_cycles = 0;
  int         bursts_seen = 0;
  logic       previous_rise = 1'b0;
  logic       previous_valid = 1'b0;
  logic [9:0] previous_data = '0;
  int         refusals = 0;

  always @(negedge clk) begin
    if (core_rst_n) begin
      if ((llr_valid !== previous_valid || llr_data !== previous_data) && !previous_rise) begin
        $display("%t: llr_valid or llr_data changed off the llr_clk rising edge", $time);
        errors++;
      end
      if (previous_rise) begin
        if (llr_clk !== 1'b1) begin
          $display("%t: llr_rise did not raise llr_clk", $time);
          errors++;
        end
        if (llr_valid) begin
          if (run_length == 0 && bursts_seen > 0 && low_cycles < 1) begin
            $display("%t: burst started without a low llr_clk cycle", $time);
            errors++;
          end
          received.push_back(llr_data);
          run_length++;
        end else begin
          if (run_length > 0) begin
            burst_lengths.push_back(run_length);
            bursts_seen++;
            run_length = 0;
            low_cycles = 0;
          end
          low_cycles++;
        end
      end
      if (es_req && !es_gnt) begin
        refusals++;
      end
    end
    previous_rise <= llr_rise;
    previous_valid <= llr_valid;
    previous_data <= llr_data;
  end

  // sequencer stand-in: the branch opens with the start pulse and closes the cycle after done
  logic close_branch = 1'b0;

  always @(negedge clk) begin
    #2;
    if (close_branch) begin
      fmt_enable = 1'b0;
    end
    close_branch = fmt_done;
  end

  task automatic expected_pairs(input logic slot, input int sync_start, input int sync_len, output logic [9:0] pairs [$]);
    pairs = {};
    for (int position = 0; position < BLOCK; position++) begin
      if (position < sync_start || position >= sync_start + sync_len) begin
        pairs.push_back(10'(memory[slot][128 + position % 128] >> (10 * (position / 128))));
      end
    end
  endtask

  task automatic start_readout(input logic slot, input int sync_start, input int sync_len);
    fmt_start = 1'b1;
    fmt_slot = slot;
    fmt_sync_start = 9'(sync_start);
    fmt_sync_len = 9'(sync_len);
    fmt_enable = 1'b1;
    settle();
    fmt_start = 1'b0;
    fmt_slot = ~slot;
    fmt_sync_start = ~fmt_sync_start;
  endtask

  task automatic wait_done(input string name, output int cycles);
    cycles = 0;
    while (!fmt_done && cycles < WATCHDOG * 8) begin
      settle();
      cycles++;
    end
    if (!fmt_done) begin
      $display("%s: no fmt_done", name);
      errors++;
    end
    if (llr_valid) begin
      $display("%s: fmt_done while a pair is still on the pins", name);
      errors++;
    end
    settle();
    settle();
  endtask

  task automatic check_burst(input string name, input logic slot, input int sync_start, input int sync_len);
    logic [9:0] pairs [$];
    int         cycles;
    int         earlier;
    int         mismatches;
    received = {};
    earlier = burst_lengths.size();
    start_readout(slot, sync_start, sync_len);
    wait_done(name, cycles);
    expected_pairs(slot, sync_start, sync_len, pairs);
    mismatches = 0;
    if (received.size() != pairs.size()) begin
      $display("%s: %0d pairs, expected %0d", name, received.size(), pairs.size());
      errors++;
    end else begin
      for (int index = 0; index < pairs.size(); index++) begin
        if (received[index] !== pairs[index]) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $display("%s: %0d pairs out of order or wrong", name, mismatches);
      errors++;
    end
    if (pairs.size() > 0 && burst_lengths.size() != earlier + 1) begin
      $display("%s: %0d bursts, expected one", name, burst_lengths.size() - earlier);
      errors++;
    end
    if (pairs.size() == 0 && burst_lengths.size() != earlier) begin
      $display("%s: a burst without data symbols", name);
      errors++;
    end
    $display("%s: %0d pairs in %0d cycles from fmt_start to fmt_done", name, received.size(), cycles + 1);
  endtask

  initial begin
    logic [9:0] pairs [$];
    int         cycles;
    int         reset_at;
    bit         engine_traffic;

    repeat (3) settle();
    core_rst_n = 1'b1;
    dp_rst_n = 1'b1;
    repeat (2) settle();

    for (int slot = 0; slot < 2; slot++) begin
      for (int address = 0; address < 256; address++) begin
        engine_write(slot[0], 8'(address), $urandom());
      end
    end

    check_burst("full", 1'b0, 0, 0);
    check_burst("segment_sync", 1'b1, 100, 4);

    // engine traffic on the other half of the same macro
    engine_traffic = 1'b1;
    fork
      begin
        while (engine_traffic) begin
          engine_write(1'b0, 8'($urandom_range(127)), $urandom());
        end
      end
    join_none
    check_burst("field_sync_head_with_engine_traffic", 1'b0, 0, 300);
    engine_traffic = 1'b0;
    wait fork;

    check_burst("run_past_end", 1'b1, 382, 4);
    check_burst("three_pairs", 1'b0, 0, 381);
    check_burst("all_sync", 1'b1, 0, 384);
    check_burst("sync_beyond_block", 1'b0, 400, 4);

    // datapath reset in the middle of a burst
    received = {};
    start_readout(1'b1, 0, 0);
    while (received.size() < 100) begin
      settle();
    end
    repeat ($urandom_range(7)) settle();
    dp_rst_n = 1'b0;
    reset_at = received.size();
    fmt_enable = 1'b0;
    if (!llr_valid) begin
      $display("reset: llr_valid fell with the reset, off the llr_clk edge");
      errors++;
    end
    repeat (9) settle();
    if (llr_valid) begin
      $display("reset: llr_valid still high an llr_clk cycle after the reset");
      errors++;
    end
    if (received.size() != reset_at) begin
      $display("reset: %0d pairs after the reset", received.size() - reset_at);
      errors++;
    end
    repeat (24) settle();
    dp_rst_n = 1'b1;
    repeat (16) settle();
    if (received.size() != reset_at || llr_valid) begin
      $display("reset: the burst went on after the reset");
      errors++;
    end
    $display("reset: burst cut after %0d pairs", received.size());
    check_burst("after_reset", 1'b1, 0, 0);
    check_burst("back_to_back", 1'b0, 10, 4);

    $display("engine refusals during read-out: %0d", refusals);
    if (refusals == 0) begin
      $display("engine traffic was never refused");
      errors++;
    end
    $display("llr_formatter: %0d bursts, %0d errors", burst_lengths.size(), errors);
    if (errors != 0) begin
      $fatal(1, "llr_formatter bench failed");
    end
    $display("llr_formatter: 1 passed, 0 failed");
    $finish;
  end

endmodule
