`timescale 1ns/1ps

module chip_infra_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       sym_clk = 1'b0;
  logic       sym_valid = 1'b0;
  logic       sym_sync = 1'b0;
  logic [9:0] sym_data = 10'd0;
  logic       llr_clk;
  logic       llr_valid;
  logic [9:0] llr_data;
  logic       spi_sck = 1'b0;
  logic       spi_csn = 1'b0;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       irq;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

  always #3.75 clk = ~clk;
  always #46.45 sym_clk = ~sym_clk;

  atyrau_fdeq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_clk   (sym_clk),
    .sym_valid (sym_valid),
    .sym_sync  (sym_sync),
    .sym_data  (sym_data),
    .llr_clk   (llr_clk),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s at %0t", what, $realtime);
    end
  endtask

  // SPI host, mode 0 at 20 MHz
  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] data_out,
                       output logic [15:0] data_in);
    logic [31:0] word;
    word = {read, address, 8'd0, data_out};
    data_in = 16'd0;
    spi_csn = 1'b0;
    for (int edge_number = 1; edge_number <= 32; edge_number++) begin
      spi_mosi = word[32 - edge_number];
      #25;
      if (edge_number >= 17) begin
        data_in = {data_in[14:0], spi_miso};
      end
      spi_sck = 1'b1;
      #25;
      if (edge_number != 32) begin
        spi_sck = 1'b0;
      end
    end
    #5;
    spi_csn = 1'b1;
    #20;
    spi_sck = 1'b0;
    #50;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    frame(1'b0, address, value, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    frame(1'b1, address, 16'd0, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] seen;
    read_register(address, seen);
    if (seen !== value) begin
      errors++;
      $display("BENCH FAIL %s: register 0x%02h read 0x%04h, expected 0x%04h", what, address, seen, value);
    end
  endtask

  // run MBIST through the registers and wait for its end
  task automatic run_mbist(input logic [15:0] control, output logic [15:0] status, output int polls);
    write_register(7'h03, control);
    polls = 0;
    status = 16'h0001;
    while (status[0] && polls < 100) begin
      #5000;
      read_register(7'h04, status);
      polls++;
    end
  endtask

  // pins that must stay quiet
  int llr_valid_high = 0;
  int scan_out_high = 0;

  always @(posedge clk) begin
    if (rst_n && llr_valid === 1'b1) llr_valid_high++;
    if (!test_mode && scan_out !== 4'd0) scan_out_high++;
  end

  // llr_clk period in core cycles
  realtime llr_rise_time = 0.0;
  realtime llr_period = 0.0;

  always @(posedge llr_clk) begin
    if (llr_rise_time > 0.0) llr_period = $realtime - llr_rise_time;
    llr_rise_time = $realtime;
  end

  logic [15:0] value;
  logic [15:0] status;
  int          polls;

  initial begin
    // reset and select fall and rise after time zero, so that every simulator sees the edges
    #1;
    rst_n = 1'b0;
    spi_csn = 1'b1;
    #200;
    rst_n = 1'b1;
    #500;

    expect_register(7'h00, 16'hfde0, "ID through the pads");
    expect_register(7'h06, 16'h2000, "CHAN_INIT reset value");
    write_register(7'h07, 16'h0123);
    expect_register(7'h07, 16'h0123, "NOISE_VAR write");
    expect_register(7'h04, 16'h0000, "MBIST_STATUS after reset");
    check(llr_period > 59.9 && llr_period < 60.1, "llr_clk runs at clk / 8");

    // a clean run, with its interrupt
    write_register(7'h0a, 16'h0004);
    check(!irq, "irq low before the run");
    run_mbist(16'h0001, status, polls);
    $display("MBIST clean run: status 0x%04h after %0d polls", status, polls);
    check(status == 16'h0002, "MBIST done without fail");
    expect_register(7'h05, 16'h0000, "no macro fails");
    check(irq, "irq on MBIST done");
    expect_register(7'h0b, 16'h0004, "IRQ_STATUS MBIST done");
    write_register(7'h0b, 16'h0004);
    #100;
    check(!irq, "irq cleared");

    // the inversion reports each macro at its own bit
    for (int macro = 0; macro < 11; macro++) begin
      run_mbist(16'h0101 | 16'(macro << 4), status, polls);
      check(status == 16'h0006, "MBIST done with fail under inversion");
      expect_register(7'h05, 16'(1 << macro), "MBIST_FAIL bit of the inverted macro");
    end

    // a clean run clears the fail bits again
    run_mbist(16'h0001, status, polls);
    check(status == 16'h0002, "MBIST passes after the inversion runs");
    expect_register(7'h05, 16'h0000, "fail bits cleared");

    check(llr_valid_high == 0, "no LLR burst without symbols");
    check(scan_out_high == 0, "scan_out low outside test mode");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
