module fft_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_MULT = 3;

  localparam int F0 = 0;
  localparam int SOFT = 1;
  localparam int IFFT = 2;
  localparam int END = 15;
  localparam int SWEEP_NONE = 0;
  localparam int SWEEP_RANDOM = 1;
  localparam int SWEEP_ALWAYS = 2;
  localparam int STEP_LIMIT = 4000;

  localparam int X_IDLE = 0;
  localparam int X_LOAD = 1;
  localparam int X_READ = 2;
  localparam int X_BACKGROUND = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         eng_start = 1'b0;
  logic [1:0]   eng_op = 2'd0;
  logic         eng_slot = 1'b0;
  logic [2:0]   eng_ring_base = 3'd0;
  logic         eng_zero_hist = 1'b0;
  logic [6:0]   eng_fut_count = 7'd0;
  logic         eng_write_tail = 1'b0;
  logic         eng_last_pass = 1'b0;
  logic         eng_done;
  logic         eng_busy;

  logic         ring_rd_req;
  logic [7:0]   ring_rd_addr0;
  logic [7:0]   ring_rd_addr1;
  logic         ring_rd_gnt = 1'b1;
  logic [63:0]  ring_rd_data0;
  logic [63:0]  ring_rd_data1;

  logic         es_req;
  logic         es_we;
  logic         es_slot;
  logic [7:0]   es_addr;
  logic [31:0]  es_wdata;
  logic [31:0]  es_bmask;
  logic         es_gnt = 1'b1;
  logic [31:0]  es_rdata;

  logic         x_active = 1'b0;
  logic         xb_phase;
  logic         xb_rd_en = 1'b0;
  logic [7:0]   xb_rd_addr = 8'd0;
  logic         xb_wr_en = 1'b0;
  logic [7:0]   xb_wr_addr = 8'd0;
  logic [127:0] xb_wr_data = 128'd0;
  logic [127:0] xb_rd_data;

  logic [3:0]   bist_fail;

  always #3.75 clk = ~clk;

  fft_engine #(
    .NUM_MULT (NUM_MULT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (rst_n),
    .eng_start      (eng_start),
    .eng_op         (eng_op),
    .eng_slot       (eng_slot),
    .eng_ring_base  (eng_ring_base),
    .eng_zero_hist  (eng_zero_hist),
    .eng_fut_count  (eng_fut_count),
    .eng_write_tail (eng_write_tail),
    .eng_last_pass  (eng_last_pass),
    .eng_done       (eng_done),
    .eng_busy       (eng_busy),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_addr0  (ring_rd_addr0),
    .ring_rd_addr1  (ring_rd_addr1),
    .ring_rd_gnt    (ring_rd_gnt),
    .ring_rd_data0  (ring_rd_data0),
    .ring_rd_data1  (ring_rd_data1),
    .es_req         (es_req),
    .es_we          (es_we),
    .es_slot        (es_slot),
    .es_addr        (es_addr),
    .es_wdata       (es_wdata),
    .es_bmask       (es_bmask),
    .es_gnt         (es_gnt),
    .es_rdata       (es_rdata),
    .x_active       (x_active),
    .xb_phase       (xb_phase),
    .xb_rd_en       (xb_rd_en),
    .xb_rd_addr     (xb_rd_addr),
    .xb_wr_en       (xb_wr_en),
    .xb_wr_addr     (xb_wr_addr),
    .xb_wr_data     (xb_wr_data),
    .xb_rd_data     (xb_rd_data),
    .bist_bus       (19'd0),
    .bist_fail      (bist_fail)
  );

  // program and tallies
  logic [31:0] program_words [0:65535];
  int          cursor;
  int          passed;
  int          failed;
  int          protocol_errors;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  function automatic logic [31:0] next_word();
    next_word = program_words[cursor];
    cursor++;
  endfunction

  // frame index of the point at bank, address {slot, a}
  function automatic int point_index(input int address, input int bank);
    int high;
    int digits;
    high = (address >> 1) & 63;
    digits = ((high >> 4) & 3) + ((high >> 2) & 3) + (high & 3);
    return (high << 3) | (((bank - digits) & 3) << 1) | (address & 1);
  endfunction

  // sample ring in the capture macros
  logic [63:0] capture [2][256];
  int          ring_refusal = 0;
  logic [63:0] ring_first0;
  logic [63:0] ring_first1;
  logic [63:0] ring_second0;
  logic [63:0] ring_second1;

  always_ff @(posedge clk) begin
    ring_rd_gnt <= $urandom_range(99) >= ring_refusal;
    if (ring_rd_req && ring_rd_gnt) begin
      ring_first0 <= capture[0][ring_rd_addr0];
      ring_first1 <= capture[1][ring_rd_addr1];
    end else begin
      ring_first0 <= {$urandom, $urandom};
      ring_first1 <= {$urandom, $urandom};
    end
    ring_second0 <= ring_first0;
    ring_second1 <= ring_first1;
  end

  assign ring_rd_data0 = ring_second0;
  assign ring_rd_data1 = ring_second1;

  // soft-symbol macros, 256 words a slot
  logic [31:0] soft_memory [512];
  int          soft_refusal = 0;
  int          case_kind = END;
  int          case_slot = 0;
  logic [31:0] soft_first;
  logic [31:0] soft_second;

  always_ff @(posedge clk) begin
    es_gnt <= $urandom_range(99) >= soft_refusal;
    soft_first <= $urandom;
    if (es_req && es_gnt) begin
      if (es_we) begin
        soft_memory[{es_slot, es_addr}] <= (soft_memory[{es_slot, es_addr}] & ~es_bmask) | (es_wdata & es_bmask);
      end else begin
        soft_first <= soft_memory[{es_slot, es_addr}];
      end
    end
    soft_second <= soft_first;
  end

  assign es_rdata = soft_second;

  // port use by step kind
  always_ff @(posedge clk) begin
    if (rst_n && ring_rd_req && case_kind != F0) begin
      protocol_errors++;
      $display("FAIL: ring request outside an F0 step");
    end
    if (rst_n && es_req && (case_kind == F0 || es_slot != case_slot[0])) begin
      protocol_errors++;
      $display("FAIL: soft request outside its step or slot");
    end
    if (rst_n && es_req && es_we != (case_kind == IFFT)) begin
      protocol_errors++;
      $display("FAIL: soft write in a forward step or soft read in an inverse step");
    end
  end

  // per-bin side of the bank port
  int          sweep_mode = X_IDLE;
  int          sweep_slot = 0;
  int          sweep_next = 0;
  int          sweep_issued = 0;
  logic [31:0] sweep_points [512];
  logic [31:0] background [128][4];
  bit          background_known [128];
  logic [3:0]  return_valid;
  logic [3:0][6:0] return_address;
  logic [3:0][127:0] return_expect;
  logic [3:0]  return_known;
  int          sweep_checks;
  int          since_phase = 100;
  logic [2:0]  active_history;

  function automatic logic [127:0] sweep_row(input int address);
    logic [127:0] row;
    for (int bank = 0; bank < 4; bank++) begin
      row[32 * bank +: 32] = sweep_points[point_index(address, bank)];
    end
    return row;
  endfunction

  function automatic logic [127:0] background_row(input int address);
    logic [127:0] row;
    for (int bank = 0; bank < 4; bank++) begin
      row[32 * bank +: 32] = background[address][bank];
    end
    return row;
  endfunction

  always_ff @(posedge clk) begin
    active_history <= {active_history[1:0], x_active};
    since_phase <= xb_phase ? 0 : since_phase + 1;
    if (xb_phase && since_phase < 3) begin
      protocol_errors++;
      $display("FAIL: sweep slots closer than four cycles");
    end
    if (xb_phase && !x_active && active_history == 3'd0) begin
      protocol_errors++;
      $display("FAIL: sweep slot without x_active");
    end

    // read data arrives three cycles after the slot's xb_phase
    return_valid <= {return_valid[2:0], xb_phase && xb_rd_en};
    return_address <= {return_address[2:0], xb_rd_addr[6:0]};
    return_known <= {return_known[2:0], sweep_mode == X_BACKGROUND && background_known[xb_rd_addr[6:0]]};
    return_expect <= {return_expect[2:0], background_row(int'(xb_rd_addr[6:0]))};
    if (return_valid[2]) begin
      if (sweep_mode == X_READ) begin
        for (int bank = 0; bank < 4; bank++) begin
          sweep_points[point_index(int'(return_address[2]), bank)] <= xb_rd_data[32 * bank +: 32];
        end
      end else if (return_known[2]) begin
        sweep_checks++;
        if (xb_rd_data != return_expect[2]) begin
          protocol_errors++;
          $display("FAIL: other slot changed at address %0d", return_address[2]);
        end
      end
    end

    if (xb_phase) begin
      sweep_issued++;
      if (sweep_mode == X_BACKGROUND && xb_wr_en) begin
        background_known[xb_wr_addr[6:0]] <= 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          background[xb_wr_addr[6:0]][bank] <= xb_wr_data[32 * bank +: 32];
        end
      end
    end

    // the next request stays on the port until a slot takes it
    if (sweep_mode == X_IDLE) begin
      xb_rd_en <= 1'b0;
      xb_wr_en <= 1'b0;
    end else if (xb_phase || !(xb_rd_en || xb_wr_en)) begin
      if (sweep_mode != X_BACKGROUND && sweep_next >= 128) begin
        xb_rd_en <= 1'b0;
        xb_wr_en <= 1'b0;
      end else begin
        xb_rd_en <= sweep_mode != X_LOAD;
        xb_wr_en <= sweep_mode != X_READ;
        xb_rd_addr <= {sweep_slot[0], 7'((sweep_next + 64) % 128)};
        xb_wr_addr <= {sweep_slot[0], 7'(sweep_next % 128)};
        if (sweep_mode == X_READ) begin
          xb_rd_addr <= {sweep_slot[0], 7'(sweep_next)};
        end
        if (sweep_mode == X_LOAD) begin
          xb_wr_data <= sweep_row(sweep_next);
        end else begin
          xb_wr_data <= {$urandom, $urandom, $urandom, $urandom};
        end
        sweep_next <= sweep_next + 1;
      end
    end
  end

  task automatic sweep_run(input int mode, input int slot);
    @(posedge clk);
    sweep_mode <= mode;
    sweep_slot <= slot;
    sweep_next <= 0;
    sweep_issued <= 0;
    x_active <= 1'b1;
    @(posedge clk);
    while (sweep_issued < 128) begin
      @(posedge clk);
    end
    x_active <= 1'b0;
    repeat (6) @(posedge clk);
    sweep_mode <= X_IDLE;
    @(posedge clk);
  endtask

  // engine busy follows the step
  bit in_step = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && eng_busy != in_step) begin
      protocol_errors++;
      $display("FAIL: eng_busy differs from the step");
    end
  end

  // with chained set the next step's eng_start goes out in the cycle of this step's eng_done
  task automatic run_step(input int kind, input int sweep, input bit chained, output int cycles);
    int limit;
    eng_op <= 2'(kind);
    eng_start <= 1'b1;
    if (sweep != SWEEP_NONE) begin
      sweep_mode <= X_BACKGROUND;
      sweep_slot <= 1 - case_slot;
      sweep_next <= $urandom_range(127);
      x_active <= 1'b1;
    end
    @(posedge clk);
    eng_start <= 1'b0;
    in_step <= 1'b1;
    cycles = 1;
    limit = 0;
    while (!eng_done && cycles < STEP_LIMIT) begin
      if (sweep == SWEEP_RANDOM && limit == 0) begin
        x_active <= !x_active;
        limit = $urandom_range(80, 8);
      end
      limit--;
      cycles++;
      @(posedge clk);
    end
    if (chained) begin
      return;
    end
    x_active <= 1'b0;
    @(posedge clk);
    in_step <= 1'b0;
    repeat (6) @(posedge clk);
    sweep_mode <= X_IDLE;
    @(posedge clk);
  endtask

  task automatic run_case(input int number);
    int          kind;
    int          slot;
    int          ring_base;
    int          zero_hist;
    int          fut_count;
    int          write_tail;
    int          last_pass;
    int          sweep;
    int          chain;
    int          cycles;
    int          chain_cycles;
    int          mismatches;
    logic [31:0] expect_words [512];
    logic [31:0] sample;
    int          word;

    kind = int'(next_word());
    slot = int'(next_word());
    ring_base = int'(next_word());
    zero_hist = int'(next_word());
    fut_count = int'(next_word());
    write_tail = int'(next_word());
    last_pass = int'(next_word());
    sweep = int'(next_word());
    ring_refusal = int'(next_word());
    soft_refusal = int'(next_word());
    chain = int'(next_word());
    case_kind = kind;
    case_slot = slot;
    eng_slot <= slot[0];
    eng_ring_base <= 3'(ring_base);
    eng_zero_hist <= zero_hist != 0;
    eng_fut_count <= 7'(fut_count);
    eng_write_tail <= write_tail != 0;
    eng_last_pass <= last_pass != 0;
    for (int address = 0; address < 128; address++) begin
      background_known[address] = 1'b0;
    end

    // inputs: samples by ring position, points through the sweep port, soft words
    if (kind == F0) begin
      for (int position = 0; position < 1024; position++) begin
        sample = next_word();
        word = ((position >> 8) << 6) | ((position >> 1) & 63);
        if (position % 2 == 0) begin
          capture[(position >> 7) & 1][word][20:0] = sample[20:0];
        end else begin
          capture[(position >> 7) & 1][word][41:21] = sample[20:0];
        end
      end
    end else if (kind == IFFT) begin
      for (int point = 0; point < 512; point++) begin
        sweep_points[point] = next_word();
      end
      sweep_run(X_LOAD, slot);
    end
    if (kind != F0 || chain != 0) begin
      for (int address = 0; address < 512; address++) begin
        soft_memory[address] = next_word();
      end
    end
    for (int address = 0; address < 512; address++) begin
      expect_words[address] = next_word();
    end

    if (chain != 0) begin
      run_step(kind, sweep, 1, cycles);
      case_kind = IFFT;
      run_step(IFFT, sweep, 0, chain_cycles);
      cycles += chain_cycles;
      kind = IFFT;
    end else begin
      run_step(kind, sweep, 0, cycles);
    end

    // results: the slot through the sweep port, or the soft words
    mismatches = 0;
    if (kind == IFFT) begin
      for (int address = 0; address < 512; address++) begin
        if (soft_memory[address] !== expect_words[address]) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("  soft word %0d: %08x, expected %08x", address, soft_memory[address], expect_words[address]);
          end
        end
      end
    end else begin
      sweep_run(X_READ, slot);
      for (int point = 0; point < 512; point++) begin
        if (sweep_points[point] !== expect_words[point]) begin
          mismatches++;
          if (mismatches <= 4) begin
            $display("  point %0d: %08x, expected %08x", point, sweep_points[point], expect_words[point]);
          end
        end
      end
    end
    $display("case %0d: %s slot %0d sweep %0d refusals %0d/%0d: %0d cycles, %0d mismatches",
             number, chain != 0 ? "F0 + IFFT" : (kind == F0 ? "F0" : (kind == SOFT ? "soft FFT" : "IFFT")), slot, sweep,
             ring_refusal, soft_refusal, cycles, mismatches);
    ring_refusal = 0;
    soft_refusal = 0;
    check(cycles < STEP_LIMIT, $sformatf("case %0d ends with eng_done", number));
    check(mismatches == 0, $sformatf("case %0d equals the model", number));
  endtask

  initial begin
    string path;
    int    number;
    if (!$value$plusargs("program=%s", path)) begin
      $fatal(1, "no +program= given");
    end
    for (int address = 0; address < 65536; address++) begin
      program_words[address] = 32'hffffffff;
    end
    $readmemh(path, program_words);
    if (program_words[0] == 32'hffffffff) begin
      $fatal(1, "program %s is empty", path);
    end
    cursor = 0;
    passed = 0;
    failed = 0;
    protocol_errors = 0;
    sweep_checks = 0;
    return_valid = 4'd0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    number = 0;
    while (program_words[cursor] != END) begin
      if (program_words[cursor] > IFFT) begin
        $fatal(1, "unreadable case at word %0d", cursor);
      end
      run_case(number);
      number++;
    end
    check(number > 0, "the program holds cases");
    check(protocol_errors == 0, "port protocol");
    check(sweep_checks > 0, "other-slot reads were checked");
    check(bist_fail == 4'd0, "no memory test fail bit");
    $display("NUM_MULT %0d: %0d other-slot reads checked", NUM_MULT, sweep_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
