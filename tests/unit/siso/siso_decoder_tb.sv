`timescale 1ns/1ps

module siso_decoder_tb;

  localparam int BLOCK = 384;
  localparam int HEADER_WORDS = 8;
  localparam int CASE_WORDS = HEADER_WORDS + 2 * BLOCK;
  localparam int MAX_CASES = 32;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic        siso_start = 1'b0;
  logic        siso_slot = 1'b0;
  logic        siso_last_pass = 1'b0;
  logic [8:0]  siso_sync_start = '0;
  logic [8:0]  siso_sync_len = '0;
  logic [15:0] llr_scale = '0;
  logic        siso_done;
  logic [9:0]  siso_vbar;
  logic        es_req = 1'b0;
  logic        es_we = 1'b0;
  logic        es_slot = 1'b0;
  logic [7:0]  es_addr = '0;
  logic [31:0] es_wdata = '0;
  logic [31:0] es_bmask = '0;
  logic        es_gnt;
  logic [31:0] es_rdata;
  logic        fs_req = 1'b0;
  logic        fs_slot = 1'b0;
  logic [7:0]  fs_addr = '0;
  logic        fs_gnt;
  logic [31:0] fs_rdata;
  logic [18:0] bist_bus = '0;
  logic [1:0]  bist_fail;

  siso_decoder dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mem_rst_n       (mem_rst_n),
    .siso_start      (siso_start),
    .siso_slot       (siso_slot),
    .siso_last_pass  (siso_last_pass),
    .siso_sync_start (siso_sync_start),
    .siso_sync_len   (siso_sync_len),
    .llr_scale       (llr_scale),
    .siso_done       (siso_done),
    .siso_vbar       (siso_vbar),
    .es_req          (es_req),
    .es_we           (es_we),
    .es_slot         (es_slot),
    .es_addr         (es_addr),
    .es_wdata        (es_wdata),
    .es_bmask        (es_bmask),
    .es_gnt          (es_gnt),
    .es_rdata        (es_rdata),
    .fs_req          (fs_req),
    .fs_slot         (fs_slot),
    .fs_addr         (fs_addr),
    .fs_gnt          (fs_gnt),
    .fs_rdata        (fs_rdata),
    .bist_bus        (bist_bus),
    .bist_fail       (bist_fail)
  );

  logic [31:0] cases [1 + MAX_CASES * CASE_WORDS];
  logic [31:0] shadow [2][256];
  int          errors = 0;
  int          case_errors;
  int          passed = 0;
  int          failed = 0;

  // every bench action happens one nanosecond after the falling edge
  task automatic settle();
    @(negedge clk);
    #1;
  endtask

  // a request is granted in the cycle where it is seen with its grant, one nanosecond later
  task automatic engine_write(input logic slot, input logic [7:0] address, input logic [31:0] data);
    es_req = 1'b1;
    es_we = 1'b1;
    es_slot = slot;
    es_addr = address;
    es_wdata = data;
    es_bmask = '1;
    #1;
    while (!es_gnt) begin
      settle();
      #1;
    end
    settle();
    es_req = 1'b0;
    es_we = 1'b0;
    shadow[slot][address] = data;
  endtask

  // read data arrives in the second cycle after the grant
  task automatic engine_read(input logic slot, input logic [7:0] address, output logic [31:0] data);
    es_req = 1'b1;
    es_we = 1'b0;
    es_slot = slot;
    es_addr = address;
    #1;
    while (!es_gnt) begin
      settle();
      #1;
    end
    settle();
    es_req = 1'b0;
    settle();
    data = es_rdata;
  endtask

  function automatic logic [31:0] pattern(input logic slot, input logic [7:0] address);
    return {address, ~address, address ^ 8'h5a, 7'h61, slot};
  endfunction

  // traffic on the formatter and engine ports, away from the words the decoder uses
  logic traffic_on = 1'b0;
  int   traffic_reads = 0;
  int   traffic_refusals = 0;

  task automatic run_traffic(input logic slot, input logic last_pass);
    logic [31:0] fs_expected [3];
    logic [2:0]  fs_pending;
    logic [31:0] es_expected [3];
    logic [2:0]  es_pending;
    logic [7:0]  address;
    logic        es_waiting;
    fs_pending = '0;
    es_pending = '0;
    es_waiting = 1'b0;
    while (traffic_on || fs_pending != '0 || es_pending != '0 || es_waiting) begin
      settle();
      fs_pending = {fs_pending[1:0], 1'b0};
      es_pending = {es_pending[1:0], 1'b0};
      for (int stage = 2; stage > 0; stage--) begin
        fs_expected[stage] = fs_expected[stage - 1];
        es_expected[stage] = es_expected[stage - 1];
      end
      if (fs_pending[2] && fs_rdata !== fs_expected[2]) begin
        $display("traffic: formatter read %h, expected %h", fs_rdata, fs_expected[2]);
        errors++;
      end
      if (es_pending[2] && es_rdata !== es_expected[2]) begin
        $display("traffic: engine read %h, expected %h", es_rdata, es_expected[2]);
        errors++;
      end
      fs_req = traffic_on && ($urandom_range(3) == 0);
      address = 8'($urandom_range(127));
      fs_slot = slot;
      fs_addr = last_pass ? address : address + 8'd128;
      if (!es_waiting) begin
        es_req = traffic_on && ($urandom_range(2) == 0);
        es_we = 1'b0;
        es_slot = $urandom_range(1) == 1;
        address = 8'($urandom_range(127));
        if (es_slot != slot) begin
          es_addr = 8'($urandom_range(255));
        end else begin
          es_addr = last_pass ? address : address + 8'd128;
        end
      end
      #1;
      if (fs_req && fs_gnt) begin
        fs_pending[0] = 1'b1;
        fs_expected[0] = shadow[fs_slot][fs_addr];
        traffic_reads++;
      end
      if (es_req && es_gnt) begin
        es_pending[0] = 1'b1;
        es_expected[0] = shadow[es_slot][es_addr];
        traffic_reads++;
      end
      if (es_req && !es_gnt) begin
        traffic_refusals++;
      end
      es_waiting = es_req && !es_gnt;
    end
    settle();
    fs_req = 1'b0;
    es_req = 1'b0;
  endtask

  // z of the block into the slot's half, with junk in the spare bits
  task automatic load_block(input int base, input logic slot, input logic last_pass);
    logic [31:0] word;
    for (int word_index = 0; word_index < 128; word_index++) begin
      word = {2'($urandom_range(3)),
              cases[base + HEADER_WORDS + word_index + 256][9:0],
              cases[base + HEADER_WORDS + word_index + 128][9:0],
              cases[base + HEADER_WORDS + word_index][9:0]};
      engine_write(slot, 8'(word_index) + (last_pass ? 8'd128 : 8'd0), word);
    end
  endtask

  // the command fields change right after the start pulse, since the decoder copies them
  task automatic start_step(input logic slot, input logic last_pass, input logic [8:0] sync_start,
                            input logic [8:0] sync_len, input logic [15:0] scale);
    siso_start = 1'b1;
    siso_slot = slot;
    siso_last_pass = last_pass;
    siso_sync_start = sync_start;
    siso_sync_len = sync_len;
    llr_scale = scale;
    settle();
    siso_start = 1'b0;
    siso_slot = ~slot;
    siso_last_pass = ~last_pass;
    siso_sync_start = ~sync_start;
    llr_scale = ~scale;
  endtask

  // bus fields: active, write, read, port b, address, data one, compare, invert enable, invert select
  function automatic logic [18:0] bus(input logic write, input logic read, input logic [7:0] address,
                                     input logic compare, input logic [3:0] invert);
    return {invert, 1'b1, compare, 1'b0, address, 1'b0, read, write, 1'b1};
  endfunction

  // w0 on four words, then r0 on each with the compare two cycles after its read
  task automatic run_march(input logic [3:0] invert, output logic [1:0] fail_seen);
    bist_bus = bus(1'b0, 1'b0, 8'd0, 1'b0, invert);
    settle();
    for (int address = 0; address < 4; address++) begin
      bist_bus = bus(1'b1, 1'b0, 8'(address), 1'b0, invert);
      settle();
    end
    for (int cycle = 0; cycle < 6; cycle++) begin
      bist_bus = bus(1'b0, cycle < 4, 8'(cycle), cycle >= 2, invert);
      settle();
    end
    repeat (4) settle();
    fail_seen = bist_fail;
    bist_bus = '0;
    repeat (2) settle();
  endtask

  initial begin
    string       path;
    int          handle;
    int          case_count;
    int          base;
    logic        slot;
    logic        last_pass;
    logic [8:0]  sync_start;
    logic [8:0]  sync_len;
    logic [15:0] scale;
    logic [9:0]  vbar;
    logic        traffic;
    logic [7:0]  address;
    logic [31:0] word;
    logic [31:0] expected_word;
    int          cycles;
    int          shown;
    logic        finished;
    logic [9:0]  result;
    logic [1:0]  fail_seen;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "siso_cases.hex";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "no case file %s", path);
    end
    $fclose(handle);
    $readmemh(path, cases);
    case_count = int'(cases[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "case file %s holds %0d cases", path, case_count);
    end

    repeat (4) settle();
    rst_n = 1'b1;
    mem_rst_n = 1'b1;
    repeat (2) settle();

    // both macros start from a known pattern
    for (int slot_index = 0; slot_index < 2; slot_index++) begin
      for (int word_index = 0; word_index < 256; word_index++) begin
        engine_write(slot_index[0], 8'(word_index), pattern(slot_index[0], 8'(word_index)));
      end
    end

    for (int number = 0; number < case_count; number++) begin
      base = 1 + number * CASE_WORDS;
      slot = cases[base][0];
      last_pass = cases[base + 1][0];
      sync_start = cases[base + 2][8:0];
      sync_len = cases[base + 3][8:0];
      scale = cases[base + 4][15:0];
      vbar = cases[base + 5][9:0];
      traffic = cases[base + 6][0];
      case_errors = errors;

      // a datapath reset part way through a first run, then the block again
      if (cases[base + 6][1]) begin
        load_block(base, slot, last_pass);
        start_step(slot, last_pass, sync_start, sync_len, scale);
        repeat (300) settle();
        rst_n = 1'b0;
        repeat (2) settle();
        rst_n = 1'b1;
        repeat (2) settle();
        if (siso_done) begin
          $display("case %0d: siso_done after the reset", number);
          errors++;
        end
      end

      load_block(base, slot, last_pass);
      start_step(slot, last_pass, sync_start, sync_len, scale);
      cycles = 1;
      traffic_on = traffic;
      fork
        if (traffic) begin
          run_traffic(slot, last_pass);
        end
      join_none
      while (!siso_done && cycles < WATCHDOG) begin
        settle();
        cycles++;
      end
      finished = siso_done;
      result = siso_vbar;
      traffic_on = 1'b0;
      wait fork;
      if (!finished) begin
        $display("case %0d: no siso_done after %0d cycles", number, WATCHDOG);
        errors++;
      end
      if (result !== vbar) begin
        $display("case %0d: VBAR %0d, expected %0d", number, result, vbar);
        errors++;
      end
      $display("case %0d: slot %0d last %0d sync %0d+%0d scale %h traffic %0d: %0d cycles to siso_done",
               number, slot, last_pass, sync_start, sync_len, scale, traffic, cycles);

      // expected fields, spare bits kept
      for (int word_index = 0; word_index < 128; word_index++) begin
        address = 8'(word_index) + (last_pass ? 8'd128 : 8'd0);
        shadow[slot][address] = {shadow[slot][address][31:30],
                                 cases[base + HEADER_WORDS + BLOCK + word_index + 256][9:0],
                                 cases[base + HEADER_WORDS + BLOCK + word_index + 128][9:0],
                                 cases[base + HEADER_WORDS + BLOCK + word_index][9:0]};
      end

      // both macros in full
      shown = 0;
      for (int slot_index = 0; slot_index < 2; slot_index++) begin
        for (int word_index = 0; word_index < 256; word_index++) begin
          engine_read(slot_index[0], 8'(word_index), word);
          expected_word = shadow[slot_index][word_index];
          if (word !== expected_word) begin
            errors++;
            if (shown < 6) begin
              $display("case %0d: slot %0d word %0d reads %h, expected %h",
                       number, slot_index, word_index, word, expected_word);
              shown++;
            end
            shadow[slot_index][word_index] = word;
          end
        end
      end

      if (errors == case_errors) begin
        passed++;
      end else begin
        failed++;
      end
    end

    // a short march with the expected data of one collar inverted must flag that macro alone
    rst_n = 1'b0;
    for (int collar = 9; collar < 11; collar++) begin
      run_march(4'(collar), fail_seen);
      if (fail_seen !== (collar == 9 ? 2'b01 : 2'b10)) begin
        $display("mbist: inverting collar %0d gives bist_fail %b", collar, fail_seen);
        failed++;
      end else begin
        passed++;
      end
    end
    run_march(4'd3, fail_seen);
    if (fail_seen !== 2'b00) begin
      $display("mbist: inverting another collar gives bist_fail %b", fail_seen);
      failed++;
    end else begin
      passed++;
    end
    rst_n = 1'b1;

    $display("traffic: %0d reads served, %0d engine refusals", traffic_reads, traffic_refusals);
    $display("siso_decoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "siso_decoder bench failed");
    end
    $finish;
  end

endmodule
