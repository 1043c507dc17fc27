module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam int MAX_BITS = 8192;
  localparam real TESTER_PERIOD = 50.0;
  localparam real INPUT_DELAY = 5.0;
  localparam real STROBE = 40.0;
  localparam int EXTRA_BITS = 256;
  localparam int MARKER_SPACING = 509;
  localparam logic [7:0] MARKER = 8'b1110_0100;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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
    .sym_clk   (1'b0),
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chains from the scan view
  int length[CHAINS];
  int delay[CHAINS];
  int falling[CHAINS];
  int inverted[CHAINS];
  int cycles;

  // 0011 repeated in each chain's own phase, with a marker at the start and every few hundred bits
  function automatic logic pattern_bit(input int chain, input int index);
    int slot;
    slot = index % MARKER_SPACING;
    if (slot < 8) begin
      return MARKER[7 - slot];
    end
    return ((index + chain) % 4) >= 2;
  endfunction

  initial begin
    forever begin
      #(TESTER_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  int errors = 0;
  int unknowns = 0;
  int compared[CHAINS];
  int wrong[CHAINS];
  int unknown[CHAINS];
  logic expected;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_falling=%%d", chain), falling[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        $error("SCAN FAIL: chain %0d is not described on the command line", chain);
        $finish;
      end

      // a falling-edge head takes its bit half a cycle early, so the chain shows one cycle less
      delay[chain] = length[chain] - (falling[chain] > 0 ? 1 : 0);
      if (length[chain] < 1 || length[chain] + EXTRA_BITS > MAX_BITS) begin
        $error("SCAN FAIL: chain %0d has a length of %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] + EXTRA_BITS > cycles) begin
        cycles = length[chain] + EXTRA_BITS;
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      $display("chain %0d: %0d flops, %0d on the falling edge, shift delay %0d cycles", chain, length[chain], falling[chain], delay[chain]);
    end

    // shift: inputs change after each rising edge, outputs are strobed before the next one
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(STROBE - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= delay[chain]) begin
          expected = pattern_bit(chain, cycle - delay[chain]) ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknowns++;
            unknown[chain]++;
            if (unknowns + errors <= 10) begin
              $display("ERROR: scan_out[%0d] is %b in cycle %0d, bit %0d of the pattern", chain, scan_out[chain], cycle, cycle - delay[chain]);
            end
          end else if (scan_out[chain] !== expected) begin
            errors++;
            wrong[chain]++;
            if (unknowns + errors <= 10) begin
              $display("ERROR: scan_out[%0d] is %b in cycle %0d, bit %0d of the pattern is %b", chain, scan_out[chain], cycle, cycle - delay[chain], expected);
            end
          end
        end
      end
      @(posedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits compared, %0d wrong, %0d unknown", chain, compared[chain], wrong[chain], unknown[chain]);
    end
    if (errors == 0 && unknowns == 0) begin
      $display("SCAN PASS: %0d shift cycles at %0.1f ns, every bit of every chain as expected", cycles, TESTER_PERIOD);
    end else begin
      $error("SCAN FAIL: %0d wrong and %0d unknown bits at scan_out", errors, unknowns);
    end
    $finish;
  end

endmodule
