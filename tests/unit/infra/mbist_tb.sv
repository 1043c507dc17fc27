`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 clk = ~clk;

  logic        start;
  logic [3:0]  invert_select;
  logic        invert_enable;
  logic [10:0] collar_fail;
  logic [18:0] bist_bus;
  logic        busy;
  logic        done;
  logic        fail;
  logic        done_pulse;

  // the controller runs on its own gated branch, as in the core
  logic clk_bist;

  clk_gate u_cg_bist (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (1'b0),
    .gclk        (clk_bist)
  );

  mbist dut (
    .clk           (clk_bist),
    .rst_n         (rst_n),
    .start         (start),
    .invert_select (invert_select),
    .invert_enable (invert_enable),
    .collar_fail   (collar_fail),
    .bist_bus      (bist_bus),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .done_pulse    (done_pulse)
  );

  // the eleven macros in fail bit order, functional ports idle
  logic [63:0] rdata_64 [6];
  logic [31:0] rdata_32 [5];

  for (genvar i = 0; i < 2; i++) begin : g_cap
    sram_1p256x64 #(.COLLAR_ID(i)) u_ram (
      .clk (clk), .rst_n (rst_n), .req (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0),
      .bmask (64'd0), .rdata (rdata_64[i]), .bist_bus (bist_bus), .bist_fail (collar_fail[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    sram_2p256x32 #(.COLLAR_ID(2 + i)) u_ram (
      .clk (clk), .rst_n (rst_n), .a_req (1'b0), .a_addr (8'd0), .a_rdata (rdata_32[i]),
      .b_req (1'b0), .b_addr (8'd0), .b_wdata (32'd0), .b_bmask (32'd0),
      .bist_bus (bist_bus), .bist_fail (collar_fail[2 + i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_bin
    sram_1p256x64 #(.COLLAR_ID(6 + i)) u_ram (
      .clk (clk), .rst_n (rst_n), .req (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0),
      .bmask (64'd0), .rdata (rdata_64[2 + i]), .bist_bus (bist_bus), .bist_fail (collar_fail[6 + i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_soft
    sram_1p256x32 #(.COLLAR_ID(9 + i)) u_ram (
      .clk (clk), .rst_n (rst_n), .req (1'b0), .we (1'b0), .addr (8'd0), .wdata (32'd0),
      .bmask (32'd0), .rdata (rdata_32[4]), .bist_bus (bist_bus), .bist_fail (collar_fail[9 + i])
    );
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s at %0t fail bits %b", what, $realtime, collar_fail);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // start a run and wait for its end, counting cycles
  task automatic run(input bit with_invert, input logic [3:0] select, output int cycles);
    invert_enable <= with_invert;
    invert_select <= select;
    start <= 1'b1;
    tick();
    start <= 1'b0;
    cycles = 1;
    while (busy && cycles < 5000) begin
      if (cycles == 100) begin
        start <= 1'b1;
      end else begin
        start <= 1'b0;
      end
      tick();
      cycles++;
    end
  endtask

  // operations the bus issues, by kind
  int writes_seen;
  int reads_seen;
  int port_b_reads_seen;

  always @(posedge clk) begin
    if (bist_bus[0] && bist_bus[1]) writes_seen++;
    if (bist_bus[0] && bist_bus[2] && !bist_bus[3]) reads_seen++;
    if (bist_bus[0] && bist_bus[2] && bist_bus[3]) port_b_reads_seen++;
  end

  int cycles;
  int done_pulses;

  always @(posedge clk) begin
    if (done_pulse) done_pulses++;
  end

  initial begin
    #1;
    rst_n = 1'b0;
    start = 1'b0;
    invert_select = 4'd0;
    invert_enable = 1'b0;
    writes_seen = 0;
    reads_seen = 0;
    port_b_reads_seen = 0;
    done_pulses = 0;
    repeat (3) tick();
    rst_n <= 1'b1;
    tick();
    check(!busy && !done && !fail, "idle after reset");

    // clean run, with a second start in the middle that must be ignored
    run(1'b0, 4'd0, cycles);
    $display("clean run: %0d cycles, %0d writes, %0d reads, %0d port b reads",
             cycles, writes_seen, reads_seen, port_b_reads_seen);
    check(cycles > 2816 && cycles < 2840, "run length of March C- with the port b pass");
    check(writes_seen == 5 * 256, "five write passes");
    check(reads_seen == 5 * 256, "five read passes on port a");
    check(port_b_reads_seen == 256, "one read pass on port b");
    check(done && !fail && collar_fail == 11'd0, "clean run passes");
    repeat (5) tick();
    check(done_pulses == 1, "one done pulse");

    // inversion of each collar in turn reports exactly that collar
    for (int select = 0; select < 11; select++) begin
      run(1'b1, 4'(select), cycles);
      check(done && fail && collar_fail == 11'(1 << select), "inversion reports one collar");
    end

    // a cell that flips during the run is found in its own macro only
    fork
      run(1'b0, 4'd0, cycles);
      begin
        repeat (800) tick();
        g_bank[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[37] ^= 32'h0000_0100;
      end
    join
    check(done && fail && collar_fail == 11'b000_0000_1000, "flipped cell in bank 1");

    // the next clean run clears the fail bits
    run(1'b0, 4'd0, cycles);
    check(done && !fail && collar_fail == 11'd0, "fail bits clear on a new run");
    repeat (5) tick();
    check(done_pulses == 14, "one done pulse for each of the fourteen runs");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
