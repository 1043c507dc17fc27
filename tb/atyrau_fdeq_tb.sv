module atyrau_fdeq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_SYMBOLS = 384;
  localparam int FUTURE_SYMBOLS = 64;
  localparam int MAX_LINES = 65536;
  localparam int MAX_BLOCKS = 128;
  localparam int MAX_LLRS = MAX_BLOCKS * BLOCK_SYMBOLS;
  localparam int MAX_RECEIVED = 65536;
  localparam int MAX_ERRORS = 20;
  localparam real SCK_PERIOD = 50.0;
  localparam real SYM_PERIOD = 92.9;
  localparam real BLOCK_PERIOD = BLOCK_SYMBOLS * SYM_PERIOD;
  localparam real LATENCY_LIMIT = 107000.0;
  localparam real TESTER_PERIOD = 50.0;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_MBIST_CTRL = 7'h03;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h04;
  localparam logic [6:0] REG_MBIST_FAIL = 7'h05;
  localparam logic [6:0] REG_CHAN_INIT = 7'h06;
  localparam logic [6:0] REG_NOISE_VAR = 7'h07;
  localparam logic [6:0] REG_LMS_STEP = 7'h08;
  localparam logic [6:0] REG_LLR_SCALE = 7'h09;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h0A;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h0B;
  localparam logic [6:0] REG_BLOCK_CNT_LO = 7'h0C;
  localparam logic [6:0] REG_BLOCK_CNT_HI = 7'h0D;
  localparam logic [6:0] REG_DROP_CNT = 7'h0E;
  localparam logic [6:0] REG_BUSY_CNT_LO = 7'h0F;
  localparam logic [6:0] REG_BUSY_CNT_HI = 7'h10;

  localparam logic [15:0] CHIP_ID = 16'hFDE0;
  localparam logic [15:0] CHAN_INIT_RESET = 16'h2000;
  localparam logic [15:0] NOISE_VAR_RESET = 16'h0100;
  localparam logic [15:0] LMS_STEP_RESET = 16'h0400;
  localparam logic [15:0] LLR_SCALE_RESET = 16'h0800;

  localparam logic [15:0] CTRL_CAP_RST = 16'h0001;
  localparam logic [15:0] CTRL_DP_RST = 16'h0002;
  localparam logic [15:0] STATUS_STREAM = 16'h0001;
  localparam logic [15:0] STATUS_ENGINE = 16'h0002;
  localparam logic [15:0] STATUS_SLOT_A = 16'h0004;
  localparam logic [15:0] STATUS_SLOT_B = 16'h0008;
  localparam logic [15:0] STATUS_MBIST = 16'h0010;
  localparam logic [15:0] STATUS_CHAN_INIT = 16'h0020;
  localparam logic [15:0] IRQ_BLOCK_DONE = 16'h0001;
  localparam logic [15:0] IRQ_DROP = 16'h0002;
  localparam logic [15:0] IRQ_MBIST_DONE = 16'h0004;
  localparam logic [15:0] IRQ_OVERFLOW = 16'h0008;
  localparam logic [15:0] MBIST_START = 16'h0001;
  localparam logic [15:0] MBIST_INV_EN = 16'h0100;
  localparam logic [15:0] MBIST_BUSY = 16'h0001;
  localparam logic [15:0] MBIST_DONE = 16'h0002;
  localparam logic [15:0] MBIST_FAILED = 16'h0004;
  localparam int MACROS = 11;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sym_clk = 1'b0;
  logic sym_valid = 1'b0;
  logic sym_sync = 1'b0;
  logic [9:0] sym_data = '0;
  logic spi_sck = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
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

  // run control
  string test_name = "";
  int error_count = 0;
  real clk_period = 7.5;
  real core_period = 7.5;
  realtime watchdog_limit = 1.0e6;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic set_watchdog(input real span_ns);
    watchdog_limit = $realtime + span_ns;
  endtask

  initial begin
    forever begin
      #(20000.0);
      if ($realtime > watchdog_limit) begin
        $display("ERROR at %0.1f ns: watchdog expired", $realtime);
        $display("BENCH FAIL: %s did not finish in time", test_name);
        $finish;
      end
    end
  end

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.5;
    end
    core_period = clk_period;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // symbol clock, held low while sym_clk_hold is set
  real sym_period = SYM_PERIOD;
  real sym_stretch = 0.0;
  real sym_launch = 5.0;
  bit sym_clk_hold = 1'b0;
  bit sym_clk_held = 1'b0;

  initial begin
    #(1.3);
    forever begin
      sym_clk = 1'b1;
      #(sym_period / 2.0);
      sym_clk = 1'b0;
      #(sym_period / 2.0 + sym_stretch);
      sym_stretch = 0.0;
      if (sym_clk_hold) begin
        sym_clk_held = 1'b1;
        wait (!sym_clk_hold);
        sym_clk_held = 1'b0;
      end
    end
  end

  `include "atyrau_fdeq_tb_cases.svh"
  `include "atyrau_fdeq_tb_pins.svh"
  `include "atyrau_fdeq_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 2;
    end
    $display("run %s, core clock %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload": run_workload();
      "reset_chip": run_reset_chip();
      "reset_capture": run_reset_capture();
      "reset_datapath": run_reset_datapath();
      "reset_spi": run_reset_spi();
      "overrun": run_overrun();
      "gap": run_gap();
      "sync": run_sync();
      "regs": run_regs();
      "mbist": run_mbist();
      "reset_mbist": run_reset_mbist();
      "phase": run_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
