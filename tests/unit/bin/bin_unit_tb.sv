`timescale 1ns/1ps

module bin_unit_tb #(
  parameter int EXTRA_STAGES = 0
);

  localparam int POINTS = 512;
  localparam int MAX_OPS = 32;
  localparam int OP_WORDS = 8;
  localparam int OP_INIT = 0;
  localparam int WATCHDOG = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mem_rst_n = 1'b0;

  always #3.75 clk = ~clk;

  logic         x_start = 1'b0;
  logic         x_slot = 1'b0;
  logic         x_first = 1'b0;
  logic [10:0]  x_vbar = '0;
  logic         x_done;
  logic         init_start = 1'b0;
  logic         init_done;
  logic [15:0]  chan_init = '0;
  logic [15:0]  noise_var = '0;
  logic [15:0]  lms_step = '0;
  logic         xb_phase = 1'b0;
  logic         xb_rd_en;
  logic [7:0]   xb_rd_addr;
  logic         xb_wr_en;
  logic [7:0]   xb_wr_addr;
  logic [127:0] xb_wr_data;
  logic [127:0] xb_rd_data = '0;
  logic [18:0]  bist_bus = '0;
  logic [2:0]   bist_fail;

  bin_unit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mem_rst_n  (mem_rst_n),
    .x_start    (x_start),
    .x_slot     (x_slot),
    .x_first    (x_first),
    .x_vbar     (x_vbar),
    .x_done     (x_done),
    .init_start (init_start),
    .init_done  (init_done),
    .chan_init  (chan_init),
    .noise_var  (noise_var),
    .lms_step   (lms_step),
    .xb_phase   (xb_phase),
    .xb_rd_en   (xb_rd_en),
    .xb_rd_addr (xb_rd_addr),
    .xb_wr_en   (xb_wr_en),
    .xb_wr_addr (xb_wr_addr),
    .xb_wr_data (xb_wr_data),
    .xb_rd_data (xb_rd_data),
    .bist_bus   (bist_bus),
    .bist_fail  (bist_fail)
  );

  // vectors from the reference model
  logic [31:0] op_count [1];
  logic [31:0] ops [MAX_OPS * OP_WORDS];
  logic [31:0] points [MAX_OPS * POINTS];
  logic [31:0] expected [MAX_OPS * POINTS];

  int errors = 0;
  int seed = 1;

  function automatic int bank_of(input int n);
    return (((n >> 7) & 3) + ((n >> 5) & 3) + ((n >> 3) & 3) + ((n >> 1) & 3)) % 4;
  endfunction

  function automatic int address_of(input int slot, input int n);
    return (slot << 7) | (((n >> 3) & 63) << 1) | (n & 1);
  endfunction

  // engine side: four work banks, one cycle in four granted to the sweep
  logic [31:0] banks [4][256];
  bit          x_active = 1'b0;
  bit          free_phase = 1'b0;
  int          phase_offset = 0;
  int          active_cycles = 0;
  int          bench_cycles = 0;
  bit          start_phase = 1'b0;
  bit          phase_seen = 1'b0;
  logic        sampled_rd_en;
  logic [7:0]  sampled_rd_addr;
  logic        sampled_wr_en;
  logic [7:0]  sampled_wr_addr;
  logic [127:0] sampled_wr_data;
  logic [2:0]  read_valid = '0;
  logic [7:0]  read_address [3];
  int          bank_reads = 0;
  int          bank_writes = 0;
  int          active_slot = 0;
  bit          idle_port_error = 1'b0;

  // sweep cycle 0 is the first grant after the x_start cycle; -1 outside a sweep
  localparam int WRITE_START = 28 + EXTRA_STAGES;
  localparam int DONE_CYCLE = WRITE_START + 8 * 63 + 4 + 1;
  bit          sweep_armed = 1'b0;
  int          sweep_cycle = -1;
  int          timing_errors = 0;
  int          chan_reads = 0;
  int          chan_writes = 0;
  int          spec_reads = 0;
  int          spec_writes = 0;

  task automatic timing_error(input string what, input int expected_cycle);
    timing_errors++;
    if (timing_errors <= 8) begin
      $display("BENCH FAIL %s in sweep cycle %0d, %0d expected", what, sweep_cycle, expected_cycle);
    end
  endtask

  always @(posedge clk) begin
    if (sweep_cycle >= 0) begin
      sweep_cycle++;
    end else if (sweep_armed && phase_seen && !start_phase) begin
      sweep_armed = 1'b0;
      sweep_cycle = 0;
    end

    // port values must hold from the marked cycle through the granted one
    if (phase_seen && start_phase) begin
      start_phase <= 1'b0;
    end else if (phase_seen) begin
      if (xb_rd_en !== sampled_rd_en || (xb_rd_en && xb_rd_addr !== sampled_rd_addr) ||
          xb_wr_en !== sampled_wr_en ||
          (xb_wr_en && (xb_wr_addr !== sampled_wr_addr || xb_wr_data !== sampled_wr_data))) begin
        errors++;
        $display("BENCH FAIL bank port changed between xb_phase and the granted cycle at %0t", $realtime);
      end
      if (xb_rd_en) begin
        if (xb_rd_addr[7] !== 1'(active_slot)) begin
          errors++;
          $display("BENCH FAIL bank read of the other slot, address %h", xb_rd_addr);
        end
        bank_reads++;
      end
      if (xb_wr_en) begin
        if (xb_wr_addr[7] !== 1'(active_slot)) begin
          errors++;
          $display("BENCH FAIL bank write to the other slot, address %h", xb_wr_addr);
        end
        for (int bank = 0; bank < 4; bank++) begin
          banks[bank][xb_wr_addr] = xb_wr_data[32 * bank +: 32];
        end
        bank_writes++;
        if (sweep_cycle != WRITE_START + 8 * int'(xb_wr_addr[6:1]) + 4 * int'(xb_wr_addr[0])) begin
          timing_error($sformatf("bank write of address %h", xb_wr_addr),
                       WRITE_START + 8 * int'(xb_wr_addr[6:1]) + 4 * int'(xb_wr_addr[0]));
        end
      end
    end

    // u_chan and u_spec words at their fixed sweep cycles
    if (sweep_cycle >= 0 && dut.u_chan.req) begin
      if (dut.u_chan.we) begin
        chan_writes++;
        if (sweep_cycle != 14 + 2 * int'(dut.u_chan.addr)) begin
          timing_error($sformatf("u_chan write of word %0d", dut.u_chan.addr), 14 + 2 * int'(dut.u_chan.addr));
        end
      end else begin
        chan_reads++;
        if (sweep_cycle != 5 + 2 * int'(dut.u_chan.addr)) begin
          timing_error($sformatf("u_chan read of word %0d", dut.u_chan.addr), 5 + 2 * int'(dut.u_chan.addr));
        end
      end
    end
    if (sweep_cycle >= 0 && (dut.u_spec0.req || dut.u_spec1.req)) begin
      if (dut.u_spec0.req !== (active_slot == 0) || dut.u_spec1.req !== (active_slot == 1)) begin
        timing_errors++;
        $display("BENCH FAIL u_spec request to the other slot's macro in sweep cycle %0d", sweep_cycle);
      end
      if (dut.u_spec0.we) begin
        spec_writes++;
        if (sweep_cycle != 10 + 2 * int'(dut.u_spec0.addr)) begin
          timing_error($sformatf("u_spec write of word %0d", dut.u_spec0.addr), 10 + 2 * int'(dut.u_spec0.addr));
        end
      end else begin
        spec_reads++;
        if (sweep_cycle != 6 + 2 * int'(dut.u_spec0.addr)) begin
          timing_error($sformatf("u_spec read of word %0d", dut.u_spec0.addr), 6 + 2 * int'(dut.u_spec0.addr));
        end
      end
    end
    if (x_done) begin
      if (sweep_cycle != DONE_CYCLE) begin
        timing_error("x_done", DONE_CYCLE);
      end
      sweep_cycle = -1;
    end
    if (x_start) begin
      sweep_armed = 1'b1;
    end

    read_valid <= {read_valid[1:0], phase_seen && xb_rd_en};
    read_address[0] <= xb_rd_addr;
    read_address[1] <= read_address[0];
    read_address[2] <= read_address[1];

    // read data is valid two cycles after the granted cycle, noise otherwise
    for (int bank = 0; bank < 4; bank++) begin
      if (read_valid[0]) begin
        xb_rd_data[32 * bank +: 32] <= banks[bank][read_address[0]];
      end else begin
        xb_rd_data[32 * bank +: 32] <= $urandom;
      end
    end

    // either free running, or starting a few cycles after x_start
    phase_seen <= 1'b0;
    xb_phase <= 1'b0;
    bench_cycles <= bench_cycles + 1;
    if (free_phase) begin
      xb_phase <= (bench_cycles + 1) % 4 == phase_offset;
    end else if (x_active) begin
      active_cycles <= active_cycles + 1;
      if ((active_cycles - phase_offset) % 4 == 0 && active_cycles >= phase_offset) begin
        xb_phase <= 1'b1;
      end
    end
    if (xb_phase) begin
      // a mark in the x_start cycle comes before the unit has set its port
      start_phase <= x_start;
      phase_seen <= 1'b1;
      sampled_rd_en <= xb_rd_en;
      sampled_rd_addr <= xb_rd_addr;
      sampled_wr_en <= xb_wr_en;
      sampled_wr_addr <= xb_wr_addr;
      sampled_wr_data <= xb_wr_data;
    end

    if (!x_active && !x_start && rst_n && (xb_wr_en || xb_rd_en)) begin
      idle_port_error <= 1'b1;
    end
  end

  // one-cycle done pulses
  int x_done_count = 0;
  int init_done_count = 0;
  logic x_done_last = 1'b0;
  logic init_done_last = 1'b0;

  always @(posedge clk) begin
    x_done_last <= x_done;
    init_done_last <= init_done;
    if (x_done) begin
      x_done_count++;
    end
    if (init_done) begin
      init_done_count++;
    end
    if ((x_done && x_done_last) || (init_done && init_done_last)) begin
      errors++;
      $display("BENCH FAIL done held for more than one cycle at %0t", $realtime);
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic run_init(input int op);
    int cycles;
    int done_before;
    chan_init = ops[op * OP_WORDS + 6][15:0];
    done_before = init_done_count;
    init_start = 1'b1;
    tick();
    init_start = 1'b0;
    chan_init = 16'($urandom);
    cycles = 1;
    while (!init_done) begin
      tick();
      cycles++;
      if (cycles > WATCHDOG) begin
        $display("BENCH FAIL init_done never came");
        $finish;
      end
    end
    tick();
    if (init_done_count != done_before + 1) begin
      errors++;
      $display("BENCH FAIL init_done pulsed %0d times", init_done_count - done_before);
    end
    $display("op %0d: init %h, init_start to init_done %0d cycles", op, ops[op * OP_WORDS + 6][15:0], cycles);
  endtask

  task automatic run_sweep(input int op);
    int cycles;
    int slot;
    int mismatches;
    int writes_before;
    logic [31:0] other [POINTS];
    slot = ops[op * OP_WORDS + 1];

    // the engine has left the slot's points in the banks
    for (int n = 0; n < POINTS; n++) begin
      banks[bank_of(n)][address_of(slot, n)] = points[op * POINTS + n];
      other[n] = banks[bank_of(n)][address_of(1 - slot, n)];
    end

    active_slot = slot;
    if (free_phase) begin
      phase_offset = $urandom_range(0, 3);
    end else begin
      phase_offset = $urandom_range(0, 5);
    end
    active_cycles = 0;
    writes_before = bank_writes;
    chan_reads = 0;
    chan_writes = 0;
    spec_reads = 0;
    spec_writes = 0;
    x_slot = 1'(slot);
    x_first = ops[op * OP_WORDS + 2][0];
    x_vbar = ops[op * OP_WORDS + 3][10:0];
    noise_var = ops[op * OP_WORDS + 4][15:0];
    lms_step = ops[op * OP_WORDS + 5][15:0];
    x_start = 1'b1;
    x_active = 1'b1;
    tick();
    x_start = 1'b0;
    noise_var = 16'($urandom);
    lms_step = 16'($urandom);
    x_vbar = 11'($urandom);
    cycles = 1;
    while (!x_done) begin
      tick();
      cycles++;
      if (cycles > WATCHDOG) begin
        $display("BENCH FAIL x_done never came");
        $finish;
      end
    end
    x_active = 1'b0;
    tick();
    tick();
    tick();

    mismatches = 0;
    for (int n = 0; n < POINTS; n++) begin
      logic [31:0] got;
      got = banks[bank_of(n)][address_of(slot, n)];
      if (got !== expected[op * POINTS + n]) begin
        mismatches++;
        if (mismatches <= 8) begin
          $display("BENCH FAIL op %0d point %0d: got %h, model %h", op, n, got, expected[op * POINTS + n]);
        end
      end
      if (banks[bank_of(n)][address_of(1 - slot, n)] !== other[n]) begin
        mismatches++;
        $display("BENCH FAIL op %0d point %0d of the other slot changed", op, n);
      end
    end
    if (bank_writes - writes_before != 128) begin
      mismatches++;
      $display("BENCH FAIL op %0d: %0d bank writes, 128 expected", op, bank_writes - writes_before);
    end
    if (chan_reads != 256 || chan_writes != (x_first ? 0 : 256) ||
        spec_reads != (x_first ? 0 : 256) || spec_writes != (x_first ? 256 : 0)) begin
      mismatches++;
      $display("BENCH FAIL op %0d: u_chan %0d reads and %0d writes, u_spec %0d reads and %0d writes",
               op, chan_reads, chan_writes, spec_reads, spec_writes);
    end
    errors += mismatches;
    $display("op %0d: sweep slot %0d first %0d vbar %0d noise_var %h lms_step %h, phase offset %0d, x_start to x_done %0d cycles, %0d mismatches",
             op, slot, x_first, ops[op * OP_WORDS + 3], ops[op * OP_WORDS + 4][15:0], ops[op * OP_WORDS + 5][15:0],
             phase_offset, cycles, mismatches);
  endtask

  // a short March element on every collar, one of them comparing against the wrong background
  task automatic run_bist(input bit invert, input logic [3:0] collar, input logic [2:0] expected_fail);
    logic [18:0] command [$];
    for (int address = 0; address < 4; address++) begin
      command.push_back({collar, invert, 1'b0, 1'b1, 8'(address), 1'b0, 1'b0, 1'b1, 1'b1});
    end
    for (int address = 0; address < 4; address++) begin
      command.push_back({collar, invert, address >= 2, 1'b1, 8'(address), 1'b0, 1'b1, 1'b0, 1'b1});
    end
    command.push_back({collar, invert, 1'b1, 1'b1, 8'd0, 1'b0, 1'b0, 1'b0, 1'b1});
    command.push_back({collar, invert, 1'b1, 1'b1, 8'd0, 1'b0, 1'b0, 1'b0, 1'b1});
    rst_n = 1'b0;
    foreach (command[index]) begin
      bist_bus = command[index];
      tick();
    end
    bist_bus = '0;
    repeat (4) tick();
    if (bist_fail !== expected_fail) begin
      errors++;
      $display("BENCH FAIL bist_fail %b with collar %0d inverted, %b expected", bist_fail, collar, expected_fail);
    end else begin
      $display("bist: collar %0d inverted %0d, bist_fail %b", collar, invert, bist_fail);
    end
    rst_n = 1'b1;
    tick();
  endtask

  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL no +vectors=FOLDER");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    free_phase = $test$plusargs("free_phase");
    void'($urandom(seed));
    op_count[0] = '0;
    $readmemh({folder, "/count.hex"}, op_count);
    $readmemh({folder, "/ops.hex"}, ops);
    $readmemh({folder, "/points.hex"}, points);
    $readmemh({folder, "/expected.hex"}, expected);
    if (op_count[0] == 0 || op_count[0] > MAX_OPS) begin
      $display("BENCH FAIL no operations read from %s", folder);
      $finish;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        banks[bank][address] = $urandom;
      end
    end

    repeat (3) tick();
    rst_n = 1'b1;
    mem_rst_n = 1'b1;
    repeat (3) tick();

    for (int op = 0; op < int'(op_count[0]); op++) begin
      repeat ($urandom_range(1, 6)) tick();
      if (ops[op * OP_WORDS] == OP_INIT) begin
        run_init(op);
      end else begin
        run_sweep(op);
      end
    end

    if (idle_port_error) begin
      errors++;
      $display("BENCH FAIL bank port enabled outside a sweep");
    end
    if (bist_fail !== 3'b000) begin
      errors++;
      $display("BENCH FAIL bist_fail %b without a BIST run", bist_fail);
    end

    // collars in the order u_spec0, u_spec1, u_chan, numbered 6 to 8
    if ($test$plusargs("bist")) begin
      run_bist(1'b1, 4'd7, 3'b010);
      run_bist(1'b1, 4'd8, 3'b100);
      run_bist(1'b1, 4'd6, 3'b001);
      run_bist(1'b1, 4'd5, 3'b000);
      run_bist(1'b0, 4'd7, 3'b000);
    end
    if (timing_errors != 0) begin
      errors += timing_errors;
      $display("BENCH FAIL %0d accesses off their sweep cycle (per-bin stages added: %0d)", timing_errors, EXTRA_STAGES);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
