// operations that one macro sees at its BIST pins, held against March C-
module mbist_macro_monitor #(
  parameter int INDEX = 0,
  parameter string INSTANCE = "",
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input logic             clk,
  input logic             bist_enable,
  input logic             a_select,
  input logic             a_write,
  input logic             a_read,
  input logic [7:0]       a_address,
  input logic [WIDTH-1:0] a_data_in,
  input logic [WIDTH-1:0] a_data_out,
  input logic             b_select,
  input logic [7:0]       b_address,
  input logic [WIDTH-1:0] b_data_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 256;
  localparam int OPERATIONS = 11 * WORDS;

  int operations = 0;
  int writes = 0;
  int reads_a = 0;
  int reads_b = 0;
  int deviations = 0;
  int wrong_reads = 0;
  int unknown_reads = 0;
  int cycles = 0;
  realtime first_time = 0.0;
  realtime last_time = 0.0;
  string first_deviation = "";

  // element, write, port b, address and background of operation k
  task automatic expected_operation(input int k, output int element, output bit write, output bit port_b,
                                    output logic [7:0] address, output bit one);
    int offset;
    int word;
    port_b = 1'b0;
    if (k < WORDS) begin
      element = 1;
      write = 1'b1;
      address = 8'(k);
      one = 1'b0;
    end else if (k < 9 * WORDS) begin
      offset = k - WORDS;
      element = 2 + offset / (2 * WORDS);
      word = (offset % (2 * WORDS)) / 2;
      write = offset % 2;
      address = (element >= 4) ? 8'(WORDS - 1 - word) : 8'(word);
      one = ((element % 2) == 1) ^ write;
    end else begin
      element = (k < 10 * WORDS) ? 6 : 7;
      write = 1'b0;
      port_b = TWO_PORT && element == 7;
      address = 8'(k % WORDS);
      one = 1'b0;
    end
  endtask

  function automatic logic [WIDTH-1:0] background(input bit one);
    return {(WIDTH / 2){one, ~one}};
  endfunction

  function automatic void deviate(input string what);
    deviations++;
    if (first_deviation == "") begin
      first_deviation = $sformatf("operation %0d at %0.1f ns: %s", operations, $realtime, what);
    end
  endfunction

  int pending_port = 0;
  logic [WIDTH-1:0] pending_expected;

  always @(posedge clk) begin
    int element;
    bit write;
    bit port_b;
    logic [7:0] address;
    bit one;
    if (bist_enable === 1'b1 && (a_select !== 1'b0 || b_select !== 1'b0)) begin
      if (operations == 0) begin
        first_time = $realtime;
      end
      last_time = $realtime;
      pending_port = 0;
      if (operations >= OPERATIONS) begin
        deviate("beyond the last operation of March C-");
      end else begin
        expected_operation(operations, element, write, port_b, address, one);
        if (port_b) begin
          if (b_select !== 1'b1 || a_select !== 1'b0 || b_address !== address) begin
            deviate($sformatf("element %0d expects a read of word %0d on port B, pins give A %b B %b address %h",
                              element, address, a_select, b_select, b_address));
          end
        end else if (a_select !== 1'b1 || b_select === 1'b1 || a_write !== write || a_read !== !write ||
                     a_address !== address) begin
          deviate($sformatf("element %0d expects a %s of word %0d on port A, pins give select %b write %b read %b address %h",
                            element, write ? "write" : "read", address, a_select, a_write, a_read, a_address));
        end else if (write && a_data_in !== background(one)) begin
          deviate($sformatf("element %0d writes %h, not the background %h", element, a_data_in, background(one)));
        end
        if (!write) begin
          pending_port = port_b ? 2 : 1;
          pending_expected = background(one);
        end
      end
      if (a_write === 1'b1) writes++;
      if (a_read === 1'b1) reads_a++;
      if (b_select === 1'b1) reads_b++;
      operations++;
    end
  end

  // read data leaves the macro after the clock edge of the read
  always @(negedge clk) begin
    logic [WIDTH-1:0] data;
    if (pending_port != 0) begin
      data = (pending_port == 2) ? b_data_out : a_data_out;
      if ($isunknown(data)) begin
        unknown_reads++;
      end else if (data !== pending_expected) begin
        wrong_reads++;
      end
      pending_port = 0;
    end
  end

  function automatic void report(input real period, input logic fail_bit);
    int span;
    span = (operations == 0) ? 0 : int'((last_time - first_time) / period) + 1;
    $display("MACRO %0d %s operations %0d writes %0d reads_a %0d reads_b %0d deviations %0d wrong_reads %0d unknown_reads %0d cycles %0d time_ns %0.1f fail %b",
             INDEX, INSTANCE, operations, writes, reads_a, reads_b, deviations, wrong_reads, unknown_reads, span,
             span * period, fail_bit);
    if (first_deviation != "") begin
      $display("DEVIATION %0d %s", INDEX, first_deviation);
    end
  endfunction

endmodule


module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  real core_period = 7.5;
  localparam real SYM_PERIOD = 92.9;
  localparam real SCK_PERIOD = 50.0;
  localparam real CSN_LEAD = 40.0;
  localparam real HOST_DELAY = 5.0;
  localparam real CSN_RELEASE = 15.0;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 2823;
  localparam int MACROS = 11;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MBIST_CTRL = 7'h03;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h04;
  localparam logic [6:0] REG_MBIST_FAIL = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h0A;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h0B;
  localparam logic [15:0] CHIP_ID = 16'hFDE0;
  localparam logic [15:0] IRQ_MBIST_DONE = 16'h0004;
  localparam logic [15:0] MBIST_START = 16'h0001;
  localparam logic [15:0] MBIST_BUSY = 16'h0001;

  logic clk = 1'b0;
  logic [15:0] chip_id;
  logic rst_n = 1'b1;
  logic sym_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  wire llr_clk;
  wire llr_valid;
  wire [9:0] llr_data;
  wire spi_miso;
  wire irq;
  wire [3:0] scan_out;

  atyrau_fdeq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_clk   (sym_clk),
    .sym_valid (1'b0),
    .sym_sync  (1'b0),
    .sym_data  (10'h000),
    .llr_clk   (llr_clk),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  // the front end's symbol clock runs, with no symbols
  initial begin
    #(1.3);
    forever begin
      sym_clk = 1'b1;
      #(SYM_PERIOD / 2.0);
      sym_clk = 1'b0;
      #(SYM_PERIOD / 2.0);
    end
  end

  // macros in the order of the MBIST_FAIL bits
  `define MONITOR_1P(NUMBER, NAME, BITS, INST) \
    mbist_macro_monitor #(.INDEX(NUMBER), .INSTANCE(NAME), .WIDTH(BITS), .TWO_PORT(1'b0)) monitor_``NUMBER ( \
      .clk (INST .A_BIST_CLK), .bist_enable (INST .A_BIST_EN), .a_select (INST .A_BIST_MEN), \
      .a_write (INST .A_BIST_WEN), .a_read (INST .A_BIST_REN), .a_address (INST .A_BIST_ADDR), \
      .a_data_in (INST .A_BIST_DIN), .a_data_out (INST .A_DOUT), .b_select (1'b0), .b_address (8'h00), \
      .b_data_out ('0));

  `define MONITOR_2P(NUMBER, NAME, INST) \
    mbist_macro_monitor #(.INDEX(NUMBER), .INSTANCE(NAME), .WIDTH(32), .TWO_PORT(1'b1)) monitor_``NUMBER ( \
      .clk (INST .A_BIST_CLK), .bist_enable (INST .A_BIST_EN), .a_select (INST .A_BIST_MEN), \
      .a_write (INST .A_BIST_WEN), .a_read (INST .A_BIST_REN), .a_address (INST .A_BIST_ADDR), \
      .a_data_in (INST .A_BIST_DIN), .a_data_out (INST .A_DOUT), .b_select (INST .B_BIST_MEN), \
      .b_address (INST .B_BIST_ADDR), .b_data_out (INST .B_DOUT));

  `MONITOR_1P(0, "u_core.u_capture.u_cap0.u_macro", 64, dut.\u_core.u_capture.u_cap0.u_macro )
  `MONITOR_1P(1, "u_core.u_capture.u_cap1.u_macro", 64, dut.\u_core.u_capture.u_cap1.u_macro )
  `MONITOR_2P(2, "u_core.u_engine.u_bank0.u_macro", dut.\u_core.u_engine.u_bank0.u_macro )
  `MONITOR_2P(3, "u_core.u_engine.u_bank1.u_macro", dut.\u_core.u_engine.u_bank1.u_macro )
  `MONITOR_2P(4, "u_core.u_engine.u_bank2.u_macro", dut.\u_core.u_engine.u_bank2.u_macro )
  `MONITOR_2P(5, "u_core.u_engine.u_bank3.u_macro", dut.\u_core.u_engine.u_bank3.u_macro )
  `MONITOR_1P(6, "u_core.u_bin.u_spec0.u_macro", 64, dut.\u_core.u_bin.u_spec0.u_macro )
  `MONITOR_1P(7, "u_core.u_bin.u_spec1.u_macro", 64, dut.\u_core.u_bin.u_spec1.u_macro )
  `MONITOR_1P(8, "u_core.u_bin.u_chan.u_macro", 64, dut.\u_core.u_bin.u_chan.u_macro )
  `MONITOR_1P(9, "u_core.u_siso.u_soft0.u_macro", 32, dut.\u_core.u_siso.u_soft0.u_macro )
  `MONITOR_1P(10, "u_core.u_siso.u_soft1.u_macro", 32, dut.\u_core.u_siso.u_soft1.u_macro )

  // spi host, mode 0
  int errors = 0;
  realtime last_rise = 0.0;

  task automatic spi_frame(input logic [31:0] frame_out, output logic [31:0] frame_in);
    frame_in = '0;
    spi_mosi = frame_out[31];
    spi_csn = 1'b0;
    #(CSN_LEAD);
    for (int index = 0; index < 32; index++) begin
      frame_in = {frame_in[30:0], spi_miso};
      spi_sck = 1'b1;
      last_rise = $realtime;
      if (index == 31) begin
        #(CSN_RELEASE);
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        #(SCK_PERIOD / 2.0 - CSN_RELEASE);
      end else begin
        #(HOST_DELAY);
        spi_mosi = frame_out[30 - index];
        #(SCK_PERIOD / 2.0 - HOST_DELAY);
      end
      spi_sck = 1'b0;
      #(SCK_PERIOD / 2.0);
    end
    #(SCK_PERIOD);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] frame_in;
    spi_frame({1'b0, address, 8'h00, value}, frame_in);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] frame_in;
    spi_frame({1'b1, address, 8'h00, 16'h0000}, frame_in);
    value = frame_in[15:0];
    $display("READ 0x%02h %h at %0.1f ns", address, value, $realtime);
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    #(400000.0);
    $display("ERROR at %0.1f ns: the run did not end in time", $realtime);
    $error("MBIST FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [15:0] value;
    logic [15:0] mbist_status;
    logic [15:0] fail_bits;
    realtime start_edge;
    realtime limit;
    real run_cycles;

    // chip reset, asserted and released between clock edges
    repeat (4) @(posedge clk);
    #(0.3 * core_period);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * core_period);
    rst_n = 1'b1;
    repeat (64) @(posedge clk);

    // revision B reads another ID, given as +chip_id=HEX
    if (!$value$plusargs("chip_id=%h", chip_id)) begin
      chip_id = CHIP_ID;
    end
    reg_read(REG_ID, value);
    if (value !== chip_id) begin
      fail($sformatf("ID reads %h, not %h", value, chip_id));
    end

    // the run starts once the u_chan initialization after the reset has ended
    limit = $realtime + 50000.0;
    reg_read(REG_STATUS, value);
    while (value !== 16'h0000 && $realtime < limit) begin
      #(1000.0);
      reg_read(REG_STATUS, value);
    end
    if (value !== 16'h0000) begin
      fail($sformatf("STATUS still %h before the run", value));
    end
    reg_read(REG_MBIST_STATUS, value);
    if (value !== 16'h0000) begin
      fail($sformatf("MBIST_STATUS reads %h before the run", value));
    end

    reg_write(REG_IRQ_ENABLE, IRQ_MBIST_DONE);
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b before the run", irq));
    end
    reg_write(REG_MBIST_CTRL, MBIST_START);
    start_edge = last_rise;
    reg_read(REG_MBIST_STATUS, value);
    if ((value & 16'h0007) !== MBIST_BUSY) begin
      fail($sformatf("MBIST_STATUS reads %h after START, not busy", value));
    end

    // done interrupt at the pin
    limit = $realtime + 4.0 * RUN_CYCLES * core_period;
    while (irq !== 1'b1 && $realtime < limit) begin
      @(posedge clk);
    end
    run_cycles = ($realtime - start_edge) / core_period;
    if (irq !== 1'b1) begin
      fail($sformatf("no done interrupt within %0d cycles of START", 4 * RUN_CYCLES));
    end

    reg_read(REG_MBIST_STATUS, mbist_status);
    reg_read(REG_MBIST_FAIL, fail_bits);
    reg_read(REG_IRQ_STATUS, value);
    if (value !== IRQ_MBIST_DONE) begin
      fail($sformatf("IRQ_STATUS reads %h after the run", value));
    end
    reg_read(REG_STATUS, value);
    if (value !== 16'h0000) begin
      fail($sformatf("STATUS reads %h after the run", value));
    end

    $display("RUN start_to_irq_cycles %0.1f mbist_status %h mbist_fail %h", run_cycles, mbist_status, fail_bits);
    monitor_0.report(core_period, fail_bits[0]);
    monitor_1.report(core_period, fail_bits[1]);
    monitor_2.report(core_period, fail_bits[2]);
    monitor_3.report(core_period, fail_bits[3]);
    monitor_4.report(core_period, fail_bits[4]);
    monitor_5.report(core_period, fail_bits[5]);
    monitor_6.report(core_period, fail_bits[6]);
    monitor_7.report(core_period, fail_bits[7]);
    monitor_8.report(core_period, fail_bits[8]);
    monitor_9.report(core_period, fail_bits[9]);
    monitor_10.report(core_period, fail_bits[10]);

    if (errors == 0) begin
      $display("MBIST BENCH DONE");
    end else begin
      $error("MBIST FAIL: %0d bench errors", errors);
    end
    $finish;
  end

endmodule
