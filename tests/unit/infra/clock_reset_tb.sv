`timescale 1ns/1ps

module clock_reset_tb;

  logic clk = 1'b0;
  logic sym_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic cap_soft_reset = 1'b0;
  logic dp_soft_reset = 1'b0;
  logic mbist_busy = 1'b0;

  always #3.75 clk = ~clk;
  always #46.45 sym_clk = ~sym_clk;

  logic core_rst_n;
  logic cap_rst_n;
  logic dp_rst_n;
  logic sym_rst_n;

  reset_control u_reset (
    .clk            (clk),
    .sym_clk        (sym_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cap_soft_reset (cap_soft_reset),
    .dp_soft_reset  (dp_soft_reset),
    .mbist_busy     (mbist_busy),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .dp_rst_n       (dp_rst_n),
    .sym_rst_n      (sym_rst_n)
  );

  logic llr_clk;
  logic llr_launch;

  clk_div8 u_divider (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .llr_clk    (llr_clk),
    .llr_launch (llr_launch)
  );

  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  logic mux_select = 1'b0;
  logic clk_out;

  clk_mux u_mux (
    .clk_func (sym_clk),
    .clk_test (clk),
    .select   (mux_select),
    .clk_out  (clk_out)
  );

  logic [3:0] sync_in = 4'd0;
  logic [3:0] sync_out;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (sync_in),
    .q     (sync_out)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s at %0t", what, $realtime);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // gated clock edges
  int gclk_edges = 0;

  always @(posedge gclk) gclk_edges++;

  // divider waveform
  int llr_high_run = 0;
  int llr_low_run = 0;
  int llr_bad_runs = 0;
  int llr_rises = 0;
  int launch_mismatches = 0;
  logic llr_previous = 1'b0;
  logic launch_previous = 1'b0;

  always @(posedge clk) begin
    #0.5;
    if (core_rst_n) begin
      if (llr_clk && !llr_previous) begin
        llr_rises++;
        if (!launch_previous) launch_mismatches++;
        if (llr_rises > 1 && llr_low_run != 4) llr_bad_runs++;
        llr_high_run = 1;
      end else if (!llr_clk && llr_previous) begin
        if (llr_high_run != 4) llr_bad_runs++;
        llr_low_run = 1;
      end else if (llr_clk) begin
        llr_high_run++;
      end else begin
        llr_low_run++;
      end
      if (launch_previous && !(llr_clk && !llr_previous)) launch_mismatches++;
    end
    llr_previous = llr_clk;
    launch_previous = llr_launch & core_rst_n;
  end

  initial begin
    #1;
    rst_n = 1'b0;
    // asserted without a clock, released through two flops
    #20;
    check(!core_rst_n && !cap_rst_n && !dp_rst_n && !sym_rst_n, "all resets asserted");
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(!core_rst_n, "core reset held after the first edge");
    @(posedge clk);
    #1;
    check(core_rst_n, "core reset released at the second edge");
    check(!cap_rst_n && !dp_rst_n, "soft resets follow one edge later");
    core_cycles(1);
    check(cap_rst_n && dp_rst_n, "soft resets released");
    @(posedge sym_clk);
    @(posedge sym_clk);
    #1;
    check(sym_rst_n, "symbol reset released after two symbol clock edges");

    // soft resets
    @(negedge clk);
    cap_soft_reset = 1'b1;
    core_cycles(1);
    check(!cap_rst_n && dp_rst_n, "capture soft reset");
    #100;
    check(!sym_rst_n, "capture soft reset holds the symbol domain");
    @(negedge clk);
    cap_soft_reset = 1'b0;
    dp_soft_reset = 1'b1;
    core_cycles(1);
    check(cap_rst_n && !dp_rst_n, "datapath soft reset");
    @(negedge clk);
    dp_soft_reset = 1'b0;
    mbist_busy = 1'b1;
    core_cycles(2);
    check(!dp_rst_n && core_rst_n, "MBIST holds the datapath in reset");
    @(negedge clk);
    mbist_busy = 1'b0;
    core_cycles(1);
    check(dp_rst_n, "datapath released after MBIST");
    @(posedge sym_clk);
    @(posedge sym_clk);
    #1;
    check(sym_rst_n, "symbol reset released after the capture soft reset");

    // divider: four high, four low, launch in the cycle before each rise
    core_cycles(80);
    check(llr_rises >= 10, "llr_clk runs");
    check(llr_bad_runs == 0, "llr_clk high for four and low for four core cycles");
    check(launch_mismatches == 0, "launch marks the edge that raises llr_clk");
    mbist_busy = 1'b1;
    dp_soft_reset = 1'b1;
    core_cycles(40);
    check(llr_bad_runs == 0 && llr_rises >= 15, "llr_clk runs on through soft resets");
    mbist_busy = 1'b0;
    dp_soft_reset = 1'b0;

    // clock gate
    gclk_edges = 0;
    core_cycles(10);
    check(gclk_edges == 0, "gate closed");
    @(negedge clk);
    enable = 1'b1;
    core_cycles(10);
    check(gclk_edges == 10, "gate open for ten edges");
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    gclk_edges = 0;
    core_cycles(5);
    check(gclk_edges == 5, "test enable opens the gate");
    @(negedge clk);
    test_enable = 1'b0;
    gclk_edges = 0;
    core_cycles(5);
    check(gclk_edges == 0, "gate closed again");

    // clock mux
    mux_select = 1'b0;
    #1;
    check(clk_out === sym_clk, "mux passes the functional clock");
    mux_select = 1'b1;
    #1;
    check(clk_out === clk, "mux passes the test clock");
    #3;
    check(clk_out === clk, "mux follows the test clock");

    // synchronizer
    @(negedge clk);
    sync_in = 4'ha;
    @(posedge clk);
    #1;
    check(sync_out == 4'd0, "synchronizer first edge");
    @(posedge clk);
    #1;
    check(sync_out == 4'ha, "synchronizer second edge");

    // test mode passes rst_n straight through
    test_mode = 1'b1;
    cap_soft_reset = 1'b1;
    dp_soft_reset = 1'b1;
    #1;
    check(core_rst_n && cap_rst_n && dp_rst_n && sym_rst_n, "test mode ignores soft resets");
    rst_n = 1'b0;
    #1;
    check(!core_rst_n && !cap_rst_n && !dp_rst_n && !sym_rst_n, "test mode takes rst_n directly");
    rst_n = 1'b1;
    #1;
    check(core_rst_n && cap_rst_n && dp_rst_n && sym_rst_n, "test mode release without a clock");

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
