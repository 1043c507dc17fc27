`timescale 1ns/1ps

module sram_wrapper_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 clk = ~clk;

  // single port
  logic        req;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] bmask;
  logic [63:0] rdata;
  logic [18:0] bist_bus;
  logic        fail_1p;

  sram_1p256x64 #(.COLLAR_ID(3)) dut_1p (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .bmask     (bmask),
    .rdata     (rdata),
    .bist_bus  (bist_bus),
    .bist_fail (fail_1p)
  );

  // two port
  logic        a_req;
  logic [7:0]  a_addr;
  logic [31:0] a_rdata;
  logic        b_req;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;
  logic [31:0] b_bmask;
  logic        fail_2p;

  sram_2p256x32 #(.COLLAR_ID(5)) dut_2p (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_req     (a_req),
    .a_addr    (a_addr),
    .a_rdata   (a_rdata),
    .b_req     (b_req),
    .b_addr    (b_addr),
    .b_wdata   (b_wdata),
    .b_bmask   (b_bmask),
    .bist_bus  (bist_bus),
    .bist_fail (fail_2p)
  );

  int errors = 0;

  // stimulus changes away from the clock edge, as the kit model's clock mux would race it
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s at %0t rdata=%h a_rdata=%h", what, $realtime, rdata, a_rdata);
    end
  endtask

  // bus fields: active, write, read, port b, address, polarity, compare, inversion
  function automatic logic [18:0] bus(input bit write, input bit read, input bit port_b,
                                      input logic [7:0] address, input bit one, input bit compare,
                                      input bit invert_enable, input logic [3:0] invert_select);
    return {invert_select, invert_enable, compare, one, address, port_b, read, write, 1'b1};
  endfunction

  // one bus command, with the compare of the read two cycles earlier riding on it
  logic [1:0] read_history;

  task automatic bist_cycle(input bit write, input bit read, input bit port_b,
                            input logic [7:0] address, input bit one,
                            input bit invert_enable, input logic [3:0] invert_select);
    bist_bus <= bus(write, read, port_b, address, one, read_history[1], invert_enable, invert_select);
    read_history <= {read_history[0], read};
    tick();
  endtask

  task automatic bist_idle_cycles(input int count, input bit invert_enable, input logic [3:0] invert_select);
    repeat (count) bist_cycle(1'b0, 1'b0, 1'b0, 8'd0, 1'b0, invert_enable, invert_select);
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    bmask = '0;
    a_req = 1'b0;
    a_addr = '0;
    b_req = 1'b0;
    b_addr = '0;
    b_wdata = '0;
    b_bmask = '0;
    bist_bus = '0;
    read_history = '0;
    repeat (3) tick();
    rst_n <= 1'b1;
    tick();

    // write two words, the second with a half mask
    req <= 1'b1;
    we <= 1'b1;
    addr <= 8'd17;
    wdata <= 64'h0123_4567_89ab_cdef;
    bmask <= '1;
    b_req <= 1'b1;
    b_addr <= 8'd200;
    b_wdata <= 32'hdead_beef;
    b_bmask <= '1;
    tick();
    addr <= 8'd18;
    wdata <= 64'hffff_ffff_ffff_ffff;
    b_addr <= 8'd201;
    b_wdata <= 32'h1234_5678;
    tick();
    addr <= 8'd18;
    wdata <= 64'h0000_0000_0000_0000;
    bmask <= 64'h0000_0000_ffff_ffff;
    b_req <= 1'b0;
    tick();

    // reads return two cycles after the request
    we <= 1'b0;
    addr <= 8'd17;
    a_req <= 1'b1;
    a_addr <= 8'd200;
    tick();
    addr <= 8'd18;
    a_addr <= 8'd201;
    tick();
    req <= 1'b0;
    a_req <= 1'b0;
    check(rdata == 64'h0123_4567_89ab_cdef, "1p read latency or data");
    check(a_rdata == 32'hdead_beef, "2p read latency or data");
    tick();
    check(rdata == 64'hffff_ffff_0000_0000, "1p bit mask");
    check(a_rdata == 32'h1234_5678, "2p second word");
    tick();
    check(rdata == 64'hffff_ffff_0000_0000, "1p read data holds while idle");

    // test port: write 0 and 1 backgrounds, read them back on port a and port b
    check(!fail_1p && !fail_2p, "fail bits clear after reset");
    bist_cycle(1'b1, 1'b0, 1'b0, 8'd4, 1'b0, 1'b0, 4'd0);
    bist_cycle(1'b1, 1'b0, 1'b0, 8'd5, 1'b1, 1'b0, 4'd0);
    bist_cycle(1'b0, 1'b1, 1'b0, 8'd4, 1'b0, 1'b0, 4'd0);
    bist_cycle(1'b0, 1'b1, 1'b0, 8'd5, 1'b1, 1'b0, 4'd0);
    bist_cycle(1'b0, 1'b1, 1'b1, 8'd4, 1'b0, 1'b0, 4'd0);
    bist_cycle(1'b0, 1'b1, 1'b1, 8'd5, 1'b1, 1'b0, 4'd0);
    bist_idle_cycles(5, 1'b0, 4'd0);
    check(!fail_1p && !fail_2p, "no fail on good reads");

    // a wrong expectation in the port b pass, which the single-port macro reads on port a
    bist_cycle(1'b0, 1'b1, 1'b1, 8'd4, 1'b1, 1'b0, 4'd0);
    bist_idle_cycles(5, 1'b0, 4'd0);
    check(fail_1p && fail_2p, "port b pass miscompare sets both fails");

    bist_bus <= '0;
    tick();
    tick();
    check(fail_2p, "fail bit is sticky");

    // a new run clears the fail bits; inversion picks exactly one collar
    bist_idle_cycles(2, 1'b1, 4'd3);
    check(!fail_1p && !fail_2p, "fail bits clear at run start");
    bist_cycle(1'b0, 1'b1, 1'b0, 8'd4, 1'b0, 1'b1, 4'd3);
    bist_idle_cycles(5, 1'b1, 4'd3);
    check(fail_1p && !fail_2p, "inversion selects collar 3 only");
    bist_bus <= '0;
    tick();

    // functional reads work again after the test port is released
    tick();
    req <= 1'b1;
    we <= 1'b0;
    addr <= 8'd17;
    tick();
    req <= 1'b0;
    tick();
    check(rdata == 64'h0123_4567_89ab_cdef, "functional read after test");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
