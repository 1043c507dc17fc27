`timescale 1ns/1ps

module spi_regs_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  always #3.75 clk = ~clk;

  logic        stream_active;
  logic        engine_busy;
  logic        slot_a_busy;
  logic        slot_b_busy;
  logic        chan_init_busy;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [10:0] mbist_fail_bits;
  logic        block_done;
  logic        drop_pulse;
  logic        mbist_done_pulse;
  logic        fifo_overflow;
  logic        cap_soft_reset;
  logic        dp_soft_reset;
  logic        mbist_start;
  logic [3:0]  mbist_invert_select;
  logic        mbist_invert_enable;
  logic [15:0] chan_init;
  logic [15:0] noise_var;
  logic [15:0] lms_step;
  logic [15:0] llr_scale;
  logic        irq;

  spi_regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .spi_clk             (spi_sck),
    .spi_rst_n           (rst_n),
    .test_mode           (1'b0),
    .spi_csn             (spi_csn),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .stream_active       (stream_active),
    .engine_busy         (engine_busy),
    .engine_cycle        (engine_busy),
    .slot_a_busy         (slot_a_busy),
    .slot_b_busy         (slot_b_busy),
    .chan_init_busy      (chan_init_busy),
    .mbist_busy          (mbist_busy),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail),
    .mbist_fail_bits     (mbist_fail_bits),
    .block_done          (block_done),
    .drop_pulse          (drop_pulse),
    .mbist_done_pulse    (mbist_done_pulse),
    .fifo_overflow       (fifo_overflow),
    .cap_soft_reset      (cap_soft_reset),
    .dp_soft_reset       (dp_soft_reset),
    .mbist_start         (mbist_start),
    .mbist_invert_select (mbist_invert_select),
    .mbist_invert_enable (mbist_invert_enable),
    .chan_init           (chan_init),
    .noise_var           (noise_var),
    .lms_step            (lms_step),
    .llr_scale           (llr_scale),
    .irq                 (irq)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s at %0t", what, $realtime);
    end
  endtask

  // host, mode 0 at 20 MHz: MOSI changes on the falling edge, MISO is sampled on the rising edge
  logic miso_outside_data;

  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] data_out,
                       input int edges, input real csn_delay, output logic [15:0] data_in);
    logic [31:0] word;
    word = {read, address, 8'd0, data_out};
    data_in = 16'd0;
    spi_csn = 1'b0;
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = word[32 - edge_number];
      #25;
      if (edge_number >= 17) begin
        data_in = {data_in[14:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        miso_outside_data = 1'b1;
      end
      spi_sck = 1'b1;
      #25;
      if (edge_number != edges) begin
        spi_sck = 1'b0;
      end
    end
    #(csn_delay);
    spi_csn = 1'b1;
    #(25 - csn_delay);
    spi_sck = 1'b0;
    #50;
    if (spi_miso !== 1'b0) begin
      miso_outside_data = 1'b1;
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    frame(1'b0, address, value, 32, 1.0, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    frame(1'b1, address, 16'd0, 32, 1.0, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] seen;
    read_register(address, seen);
    if (seen !== value) begin
      errors++;
      $display("BENCH FAIL %s: register 0x%02h read 0x%04h, expected 0x%04h", what, address, seen, value);
    end
  endtask

  // event pulses on the core clock
  task automatic pulse(ref logic event_signal);
    @(negedge clk);
    event_signal = 1'b1;
    @(negedge clk);
    event_signal = 1'b0;
  endtask

  int mbist_starts = 0;

  always @(posedge clk) begin
    if (mbist_start) mbist_starts++;
  end

  logic [15:0] value;
  logic [15:0] high;
  longint busy_cycles;

  always @(posedge clk) begin
    if (rst_n && engine_busy) busy_cycles++;
  end

  initial begin
    // reset and select fall and rise after time zero, so that every simulator sees the edges
    #1;
    rst_n = 1'b0;
    spi_csn = 1'b1;
    stream_active = 1'b0;
    engine_busy = 1'b0;
    slot_a_busy = 1'b0;
    slot_b_busy = 1'b0;
    chan_init_busy = 1'b0;
    mbist_busy = 1'b0;
    mbist_done = 1'b0;
    mbist_fail = 1'b0;
    mbist_fail_bits = 11'd0;
    block_done = 1'b0;
    drop_pulse = 1'b0;
    mbist_done_pulse = 1'b0;
    fifo_overflow = 1'b0;
    miso_outside_data = 1'b0;
    busy_cycles = 0;
    #100;
    rst_n = 1'b1;

    // first frame after reset, reset values
    expect_register(7'h00, 16'hfde0, "ID");
    expect_register(7'h01, 16'h0000, "CTRL reset");
    expect_register(7'h06, 16'h2000, "CHAN_INIT reset");
    expect_register(7'h07, 16'h0100, "NOISE_VAR reset");
    expect_register(7'h08, 16'h0400, "LMS_STEP reset");
    expect_register(7'h09, 16'h0800, "LLR_SCALE reset");
    expect_register(7'h0a, 16'h0000, "IRQ_ENABLE reset");

    // writes and read-back
    write_register(7'h06, 16'h1234);
    write_register(7'h07, 16'h0456);
    write_register(7'h08, 16'h0789);
    write_register(7'h09, 16'h0abc);
    expect_register(7'h06, 16'h1234, "CHAN_INIT");
    expect_register(7'h07, 16'h0456, "NOISE_VAR");
    expect_register(7'h08, 16'h0789, "LMS_STEP");
    expect_register(7'h09, 16'h0abc, "LLR_SCALE");
    check(chan_init == 16'h1234 && noise_var == 16'h0456 && lms_step == 16'h0789 && llr_scale == 16'h0abc,
          "register outputs");

    // unlisted addresses and read-only registers
    write_register(7'h11, 16'hffff);
    expect_register(7'h11, 16'h0000, "unlisted address");
    write_register(7'h00, 16'h0000);
    expect_register(7'h00, 16'hfde0, "ID ignores writes");

    // a frame cut short writes nothing
    frame(1'b0, 7'h06, 16'h5555, 31, 1.0, value);
    expect_register(7'h06, 16'h1234, "frame cut at 31 edges");

    // select rising right after the 32nd edge still writes
    frame(1'b0, 7'h06, 16'h4321, 32, 0.5, value);
    expect_register(7'h06, 16'h4321, "select rising right after the 32nd edge");

    // soft resets
    write_register(7'h01, 16'h0003);
    check(cap_soft_reset && dp_soft_reset, "both soft resets in one write");
    write_register(7'h01, 16'h0002);
    check(!cap_soft_reset && dp_soft_reset, "datapath soft reset alone");
    expect_register(7'h01, 16'h0002, "CTRL read-back");
    write_register(7'h01, 16'h0000);

    // status inputs
    stream_active = 1'b1;
    slot_b_busy = 1'b1;
    chan_init_busy = 1'b1;
    expect_register(7'h02, 16'h0029, "STATUS");
    stream_active = 1'b0;
    slot_b_busy = 1'b0;
    chan_init_busy = 1'b0;
    mbist_busy = 1'b1;
    slot_a_busy = 1'b1;
    expect_register(7'h02, 16'h0014, "STATUS mbist and slot a");
    mbist_busy = 1'b0;
    slot_a_busy = 1'b0;
    mbist_done = 1'b1;
    mbist_fail = 1'b1;
    mbist_fail_bits = 11'h405;
    expect_register(7'h04, 16'h0006, "MBIST_STATUS");
    expect_register(7'h05, 16'h0405, "MBIST_FAIL");

    // MBIST start pulse, inversion fields
    write_register(7'h03, 16'h0151);
    check(mbist_starts == 1, "one start pulse");
    check(mbist_invert_enable && mbist_invert_select == 4'd5, "inversion fields");
    expect_register(7'h03, 16'h0150, "MBIST_CTRL reads START as 0");
    write_register(7'h03, 16'h0000);
    check(mbist_starts == 1, "no start without bit 0");

    // interrupts: set, enable, clear; a set wins over a clear in the same cycle
    pulse(block_done);
    pulse(fifo_overflow);
    expect_register(7'h0b, 16'h0009, "IRQ_STATUS set");
    check(!irq, "irq masked");
    write_register(7'h0a, 16'h0008);
    repeat (2) @(posedge clk);
    check(irq, "irq enabled");
    write_register(7'h0b, 16'h0008);
    repeat (2) @(posedge clk);
    check(!irq, "irq cleared");
    expect_register(7'h0b, 16'h0001, "IRQ_STATUS after clearing bit 3");
    fork
      write_register(7'h0b, 16'h0003);
      begin
        @(negedge clk iff dut.write_irq_status);
        drop_pulse = 1'b1;
        @(negedge clk);
        drop_pulse = 1'b0;
      end
    join
    expect_register(7'h0b, 16'h0002, "set wins over clear");
    pulse(mbist_done_pulse);
    expect_register(7'h0b, 16'h0006, "MBIST done event");
    write_register(7'h0b, 16'h000f);
    expect_register(7'h0b, 16'h0000, "all clear");

    // drop counter and its clear; one drop was counted above
    expect_register(7'h0e, 16'h0001, "DROP_CNT after the interrupt test");
    repeat (3) pulse(drop_pulse);
    expect_register(7'h0e, 16'h0004, "DROP_CNT");
    fork
      write_register(7'h0e, 16'h0000);
      begin
        @(negedge clk iff dut.clear_drop_count);
        drop_pulse = 1'b1;
        @(negedge clk);
        drop_pulse = 1'b0;
      end
    join
    expect_register(7'h0e, 16'h0000, "clear wins over a count");

    // block counter
    repeat (5) pulse(block_done);
    expect_register(7'h0c, 16'h0006, "BLOCK_CNT_LO");
    expect_register(7'h0d, 16'h0000, "BLOCK_CNT_HI");
    write_register(7'h0c, 16'h0000);
    expect_register(7'h0c, 16'h0000, "BLOCK_CNT cleared");

    // block counter across a 16-bit boundary, preset inside the register file
    @(negedge clk);
    dut.block_count = 32'h0001_ffff;
    expect_register(7'h0c, 16'hffff, "BLOCK_CNT_LO preset");
    pulse(block_done);
    expect_register(7'h0d, 16'h0001, "BLOCK_CNT_HI holds the captured half");
    expect_register(7'h0c, 16'h0000, "BLOCK_CNT_LO after the carry");
    expect_register(7'h0d, 16'h0002, "BLOCK_CNT_HI after the carry");
    write_register(7'h0c, 16'h0000);

    // busy counter past 16 bits, read while it counts
    busy_cycles = 0;
    write_register(7'h0f, 16'h0000);
    busy_cycles = 0;
    engine_busy = 1'b1;
    #600000;
    begin
      longint count_before;
      longint seen;
      count_before = busy_cycles;
      read_register(7'h0f, value);
      read_register(7'h10, high);
      seen = {high, value};
      $display("busy counter read %0d while %0d to %0d cycles had counted", seen, count_before, busy_cycles);
      check(high != 16'd0, "busy counter passed 16 bits");
      check(seen > count_before && seen < busy_cycles, "busy counter snapshot in the read frame");
    end

    // the upper half stays as captured while the counter moves on past 16 bits
    read_register(7'h0f, value);
    begin
      longint captured;
      captured = busy_cycles;
      #600000;
      read_register(7'h10, high);
      check(high == 16'(captured >> 16) && busy_cycles - captured > 65536, "BUSY_CNT_HI holds the captured half");
    end
    engine_busy = 1'b0;
    repeat (4) @(posedge clk);
    read_register(7'h0f, value);
    read_register(7'h10, high);
    check({high, value} == 32'(busy_cycles), "busy counter equals busy cycles");

    // the clear wins while counting
    engine_busy = 1'b1;
    write_register(7'h0f, 16'h0000);
    read_register(7'h0f, value);
    read_register(7'h10, high);
    check(high == 16'd0 && value < 16'd200, "busy counter cleared while counting");
    engine_busy = 1'b0;

    check(!miso_outside_data, "MISO low outside the read data bits");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
