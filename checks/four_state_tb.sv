module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 7.5;
  localparam real SYM_PERIOD = 92.9;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sym_clk = 1'b0;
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
    .spi_sck   (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1.3);
    forever begin
      sym_clk = 1'b1;
      #(SYM_PERIOD / 2.0);
      sym_clk = 1'b0;
      #(SYM_PERIOD / 2.0);
    end
  end

  // control outputs: every output but llr_data, which is counted apart
  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES[CONTROLS] = '{"llr_clk", "llr_valid", "irq", "spi_miso", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};

  function automatic logic [CONTROLS-1:0] controls();
    return {scan_out[3], scan_out[2], scan_out[1], scan_out[0], spi_miso, irq, llr_valid, llr_clk};
  endfunction

  int unknown_count[CONTROLS];
  int data_unknown = 0;
  int samples = 0;
  int errors = 0;
  bit unknown_at_start = 1'b0;

  task automatic sample(input string phase);
    logic [CONTROLS-1:0] value;
    value = controls();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown_count[index]++;
        if (unknown_count[index] == 1) begin
          $display("ERROR: %s is %b at %0.1f ns, %s", CONTROL_NAMES[index], value[index], $realtime, phase);
          errors++;
        end
      end
    end
    if ($isunknown(llr_data)) begin
      data_unknown++;
      if (data_unknown == 1) begin
        $display("ERROR: llr_data is %b at %0.1f ns, %s", llr_data, $realtime, phase);
        errors++;
      end
    end
  endtask

  initial begin
    foreach (unknown_count[index]) unknown_count[index] = 0;

    // the chip starts unknown; a start that is already known proves nothing
    repeat (4) @(posedge clk);
    #(0.4 * CORE_PERIOD);
    unknown_at_start = $isunknown({controls(), llr_data});
    $display("before the reset: llr_clk %b llr_valid %b llr_data %b irq %b spi_miso %b scan_out %b", llr_clk, llr_valid, llr_data, irq, spi_miso, scan_out);

    // asynchronous assertion between clock edges, release a little after an edge
    #(0.3 * CORE_PERIOD);
    rst_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    #(0.5 * CORE_PERIOD);
    repeat (RESET_CYCLES / 2) begin
      sample("during the reset");
      @(posedge clk);
      #(0.5 * CORE_PERIOD);
    end
    @(posedge clk);
    #(0.3 * CORE_PERIOD);
    rst_n = 1'b1;

    // clocks run, no symbols, no spi frame
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      sample("after the reset");
    end

    if (!unknown_at_start) begin
      $display("ERROR: no output was unknown before the reset, so the start was not all-unknown");
      errors++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-12s unknown in %0d of %0d samples", CONTROL_NAMES[index], unknown_count[index], samples);
    end
    $display("%-12s unknown in %0d of %0d samples", "llr_data", data_unknown, samples);
    if (errors == 0) begin
      $display("FOUR-STATE PASS: no output unknown during %0d reset cycles and %0d cycles after it", RESET_CYCLES / 2, RUN_CYCLES);
    end else begin
      $error("FOUR-STATE FAIL: %0d outputs unknown", errors);
    end
    $finish;
  end

endmodule
