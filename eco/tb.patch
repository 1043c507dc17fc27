--- a/atyrau_fdeq_tb.sv
+++ b/atyrau_fdeq_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [6:0] REG_BUSY_CNT_LO = 7'h0F;
   localparam logic [6:0] REG_BUSY_CNT_HI = 7'h10;
 
-  localparam logic [15:0] CHIP_ID = 16'hFDE0;
+  localparam logic [15:0] CHIP_ID = 16'hFDE1;
   localparam logic [15:0] CHAN_INIT_RESET = 16'h2000;
   localparam logic [15:0] NOISE_VAR_RESET = 16'h0100;
   localparam logic [15:0] LMS_STEP_RESET = 16'h0400;
@@ -43,6 +43,8 @@
 
   localparam logic [15:0] CTRL_CAP_RST = 16'h0001;
   localparam logic [15:0] CTRL_DP_RST = 16'h0002;
+  localparam logic [15:0] CTRL_IRQ_LOW = 16'h0004;
+  localparam logic [15:0] CTRL_BITS = 16'h0007;
   localparam logic [15:0] STATUS_STREAM = 16'h0001;
   localparam logic [15:0] STATUS_ENGINE = 16'h0002;
   localparam logic [15:0] STATUS_SLOT_A = 16'h0004;
@@ -192,6 +194,7 @@
   `include "atyrau_fdeq_tb_cases.svh"
   `include "atyrau_fdeq_tb_pins.svh"
   `include "atyrau_fdeq_tb_runs.svh"
+  `include "atyrau_fdeq_tb_irq.svh"
 
   initial begin
     string tests[$];
@@ -230,6 +233,10 @@
         "short_streams": run_case("short_streams");
         "short_gaps": run_case("short_gaps");
         "multi_block": run_case("multi_block");
+        "irq_low_regs": run_irq_low_regs();
+        "irq_low_sources": run_irq_low_sources();
+        "irq_low_reset_chip": run_irq_low_reset_chip();
+        "irq_low_reset_soft": run_irq_low_reset_soft();
         default: fail($sformatf("unknown test %s", tests[index]));
       endcase
     end
--- a/atyrau_fdeq_tb_irq.svh
+++ b/atyrau_fdeq_tb_irq.svh
@@ -0,0 +1,339 @@
+  // irq at the pin, counted in core clock edges
+  int core_edges = 0;
+  int sck_core_edge = 0;
+  int irq_changes = 0;
+  int irq_change_edge = 0;
+
+  always @(posedge clk) begin
+    core_edges++;
+  end
+
+  always @(posedge spi_sck) begin
+    sck_core_edge = core_edges;
+  end
+
+  always @(irq) begin
+    irq_changes++;
+    irq_change_edge = core_edges;
+  end
+
+  // a write reaches its register on the third core edge after the 32nd edge of spi_sck (two
+  // synchronizer stages, then the strobe), and irq follows on the fourth
+  localparam int IRQ_WRITE_EDGES = 4;
+
+  // symbols every 30 ns bring blocks faster than the datapath takes them, and symbols every 40 ns
+  // against clk at 50 ns fill the symbol FIFO within a few microseconds
+  localparam real DROP_SYMBOL_PERIOD = 30.0;
+  localparam real OVERFLOW_SYMBOL_PERIOD = 40.0;
+
+  function automatic logic [15:0] irq_low_ctrl(input logic low);
+    return low ? CTRL_IRQ_LOW : 16'h0000;
+  endfunction
+
+  function automatic void irq_expect(input logic level, input string what);
+    if (irq !== level) begin
+      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
+    end
+  endfunction
+
+  // The write starts a little after a core edge, so that its 32nd edge of spi_sck keeps clear of
+  // one, and irq must reach the level on exactly the edge above and move at most once.
+  task automatic irq_write(input logic [6:0] address, input logic [15:0] value, input logic level, input string what);
+    int changes;
+    logic previous;
+    @(posedge clk);
+    #(0.3 * clk_period);
+    previous = irq;
+    changes = irq_changes;
+    reg_write(address, value);
+    while (core_edges < sck_core_edge + IRQ_WRITE_EDGES + 2) begin
+      @(negedge clk);
+    end
+    if (irq !== level) begin
+      fail($sformatf("%s: irq is %b after %04h was written to 0x%02h, expected %b", what, irq, value, address, level));
+    end else if (irq_changes - changes != ((previous !== level) ? 1 : 0)) begin
+      fail($sformatf("%s: irq moved %0d times for one write", what, irq_changes - changes));
+    end else if (previous !== level && irq_change_edge - sck_core_edge != IRQ_WRITE_EDGES) begin
+      fail($sformatf("%s: irq moved on core edge %0d after the write's 32nd edge, expected %0d", what, irq_change_edge - sck_core_edge, IRQ_WRITE_EDGES));
+    end
+  endtask
+
+  // an event moves irq once, counted from a number of changes taken before the event could come
+  task automatic irq_wait(input logic level, input int changes, input real timeout_ns, input string what);
+    realtime start;
+    realtime limit;
+    start = $realtime;
+    limit = start + timeout_ns;
+    while (!(irq === level && irq_changes != changes) && $realtime < limit) begin
+      @(negedge clk);
+    end
+    if (irq !== level || irq_changes == changes) begin
+      fail($sformatf("%s: irq did not move to %b in %0.0f ns", what, level, timeout_ns));
+    end else if (irq_changes - changes != 1) begin
+      fail($sformatf("%s: irq moved %0d times for one event", what, irq_changes - changes));
+    end else begin
+      $display("%s: irq at %b %0.1f ns after the wait began", what, level, $realtime - start);
+    end
+  endtask
+
+  // nothing pending: irq rests at IRQ_LOW, with the source disabled and enabled
+  task automatic irq_armed(input logic [15:0] source, input logic low, input string what);
+    reg_write(REG_IRQ_STATUS, 16'h000F);
+    irq_write(REG_IRQ_ENABLE, 16'h0000, low, {what, ": nothing enabled"});
+    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, {what, ": IRQ_STATUS before the event"});
+    irq_write(REG_IRQ_ENABLE, source, low, {what, ": enabled before the event"});
+  endtask
+
+  // pending: disabled, other sources alone, enabled again, IRQ_LOW flipped and back, cleared
+  task automatic irq_pending(input logic [15:0] source, input logic low, input string what);
+    irq_expect(!low, {what, ": pending and enabled"});
+    reg_write(REG_IRQ_STATUS, 16'h000F & ~source);
+    reg_expect(REG_IRQ_STATUS, source, 16'h000F, {what, ": IRQ_STATUS"});
+    irq_write(REG_IRQ_ENABLE, 16'h0000, low, {what, ": disabled"});
+    irq_write(REG_IRQ_ENABLE, 16'h000F & ~source, low, {what, ": other sources enabled"});
+    irq_write(REG_IRQ_ENABLE, source, !low, {what, ": enabled again"});
+    irq_write(REG_CTRL, irq_low_ctrl(!low), low, {what, ": IRQ_LOW flipped"});
+    irq_write(REG_CTRL, irq_low_ctrl(low), !low, {what, ": IRQ_LOW back"});
+    reg_expect(REG_IRQ_STATUS, source, 16'h000F, {what, ": IRQ_STATUS after IRQ_LOW moved"});
+    irq_write(REG_IRQ_STATUS, source, low, {what, ": cleared"});
+    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, {what, ": IRQ_STATUS cleared"});
+  endtask
+
+  // Both soft resets discard the blocks still in flight, so that no later event moves irq. They
+  // leave IRQ_LOW as written, with irq where it was.
+  task automatic irq_quiesce(input logic low, input string what);
+    feed_stop();
+    irq_write(REG_CTRL, irq_low_ctrl(low) | CTRL_CAP_RST | CTRL_DP_RST, !low, {what, ": both soft resets"});
+    irq_write(REG_CTRL, irq_low_ctrl(low), !low, {what, ": soft resets released"});
+  endtask
+
+  task automatic run_irq_low_regs();
+    logic [15:0] values[11];
+    logic [6:0] others[6];
+    int changes;
+    values = '{16'h0004, 16'h0000, 16'h0007, 16'h0003, 16'h0005, 16'h0001, 16'h0006, 16'h0002, 16'hFFFF, 16'hFFFB, 16'h0000};
+    others = '{7'h41, 7'h21, 7'h11, REG_ID, REG_STATUS, REG_MBIST_STATUS};
+    set_watchdog(200000.0);
+    chip_reset();
+    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID");
+    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL after the chip reset");
+    irq_expect(1'b0, "after the chip reset");
+
+    // every CTRL value, read back whole, with irq at IRQ_LOW and nothing enabled
+    foreach (values[index]) begin
+      irq_write(REG_CTRL, values[index], values[index][2], $sformatf("CTRL written with %04h", values[index]));
+      reg_expect(REG_CTRL, values[index] & CTRL_BITS, 16'hFFFF, $sformatf("CTRL written with %04h", values[index]));
+    end
+
+    // IRQ_LOW stays through writes elsewhere
+    irq_write(REG_CTRL, CTRL_IRQ_LOW, 1'b1, "IRQ_LOW set");
+    changes = irq_changes;
+    foreach (others[index]) begin
+      reg_write(others[index], 16'h0000);
+    end
+    reg_write(REG_MBIST_CTRL, 16'h00F0);
+    reg_write(REG_IRQ_STATUS, 16'h000F);
+    reg_write(REG_IRQ_ENABLE, 16'h0000);
+    reg_expect(REG_CTRL, CTRL_IRQ_LOW, 16'hFFFF, "CTRL after writes to other addresses");
+    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID after a write");
+    if (irq !== 1'b1 || irq_changes != changes) begin
+      fail("irq moved on writes to other addresses");
+    end
+
+    // the chip reset clears IRQ_LOW
+    irq_write(REG_CTRL, CTRL_BITS, 1'b1, "CTRL with every bit set");
+    chip_reset();
+    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL after a chip reset with IRQ_LOW set");
+    irq_expect(1'b0, "after a chip reset with IRQ_LOW set");
+  endtask
+
+  task automatic run_irq_low_sources();
+    logic low;
+    int changes;
+    string what;
+    load_case("workload");
+    set_watchdog(2.0 * (stream_lines * DROP_SYMBOL_PERIOD + lines_for_blocks(1) * SYM_PERIOD + 16.0 * BLOCK_PERIOD + 4.0 * MBIST_CYCLES * clk_period));
+    for (int polarity = 0; polarity < 2; polarity++) begin
+      low = polarity[0];
+      what = $sformatf("IRQ_LOW %0d", polarity);
+      chip_reset();
+      configure();
+      irq_write(REG_CTRL, irq_low_ctrl(low), low, {what, ": written with nothing pending"});
+      reg_expect(REG_CTRL, irq_low_ctrl(low), 16'hFFFF, {what, ": CTRL"});
+
+      // block done
+      irq_armed(IRQ_BLOCK_DONE, low, {what, ", block done"});
+      changes = irq_changes;
+      play_blocks(1, {what, ", block done"});
+      irq_wait(!low, changes, 0.0, {what, ", block done"});
+      irq_pending(IRQ_BLOCK_DONE, low, {what, ", block done"});
+
+      // block dropped, with the symbols sped up
+      irq_armed(IRQ_DROP, low, {what, ", block dropped"});
+      sym_period = DROP_SYMBOL_PERIOD;
+      changes = irq_changes;
+      @(posedge sym_clk);
+      feed(0, stream_lines);
+      irq_wait(!low, changes, stream_lines * DROP_SYMBOL_PERIOD + 4.0 * BLOCK_PERIOD, {what, ", block dropped"});
+      sym_period = SYM_PERIOD;
+      irq_quiesce(low, {what, ", block dropped"});
+      irq_pending(IRQ_DROP, low, {what, ", block dropped"});
+
+      // MBIST done
+      irq_armed(IRQ_MBIST_DONE, low, {what, ", MBIST done"});
+      irq_write(REG_MBIST_CTRL, MBIST_START, low, {what, ", MBIST started"});
+      changes = irq_changes;
+      irq_wait(!low, changes, 4.0 * MBIST_CYCLES * clk_period, {what, ", MBIST done"});
+      reg_expect(REG_MBIST_STATUS, MBIST_DONE, 16'h0007, {what, ", MBIST done"});
+      irq_pending(IRQ_MBIST_DONE, low, {what, ", MBIST done"});
+
+      // FIFO overflow, with the core slowed to the tester's clock and the symbols sped up
+      feed_stop();
+      chip_reset_assert();
+      clk_period = TESTER_PERIOD;
+      sym_period = OVERFLOW_SYMBOL_PERIOD;
+      repeat (24) @(posedge clk);
+      check_reset_outputs();
+      chip_reset_release();
+      configure();
+      irq_write(REG_CTRL, irq_low_ctrl(low), low, {what, ", FIFO overflow: IRQ_LOW"});
+      irq_armed(IRQ_OVERFLOW, low, {what, ", FIFO overflow"});
+
+      // The FIFO's own assertion says that it never overflows at the stated clocks, so the
+      // design's assertions are off until the stream has stopped and both soft resets are over.
+      $assertoff(0, dut);
+      changes = irq_changes;
+      @(posedge sym_clk);
+      feed(0, stream_lines);
+      irq_wait(!low, changes, stream_lines * OVERFLOW_SYMBOL_PERIOD, {what, ", FIFO overflow"});
+      irq_quiesce(low, {what, ", FIFO overflow"});
+      $asserton(0, dut);
+      irq_pending(IRQ_OVERFLOW, low, {what, ", FIFO overflow"});
+
+      chip_reset_assert();
+      clk_period = core_period;
+      sym_period = SYM_PERIOD;
+      repeat (24) @(posedge clk);
+      check_reset_outputs();
+      chip_reset_release();
+    end
+  endtask
+
+  // chip reset with blocks streaming, block done pending and IRQ_LOW set
+  task automatic run_irq_low_reset_chip();
+    int first_burst;
+    int changes;
+    load_case("workload");
+    set_watchdog(stream_lines * SYM_PERIOD + 8.0 * BLOCK_PERIOD);
+    chip_reset();
+    configure();
+    irq_write(REG_IRQ_ENABLE, 16'h000F, 1'b0, "every source enabled");
+    irq_write(REG_CTRL, CTRL_IRQ_LOW, 1'b1, "IRQ_LOW set before the stream");
+    first_burst = burst_count;
+    changes = irq_changes;
+    @(posedge sym_clk);
+    feed(0, stream_lines);
+
+    // block done pending, first enabled and then not
+    wait_bursts(first_burst + 1, 4.0 * BLOCK_PERIOD, "first block before the chip reset");
+    irq_wait(1'b0, changes, 32.0 * clk_period, "block done pending and enabled");
+    irq_write(REG_IRQ_ENABLE, IRQ_DROP | IRQ_MBIST_DONE | IRQ_OVERFLOW, 1'b1, "block done pending and disabled");
+    reg_expect(REG_IRQ_STATUS, IRQ_BLOCK_DONE, IRQ_BLOCK_DONE, "block done before the chip reset");
+    reg_expect(REG_STATUS, STATUS_STREAM, STATUS_STREAM, "stream before the chip reset");
+    reg_expect(REG_CTRL, CTRL_IRQ_LOW, 16'hFFFF, "CTRL before the chip reset");
+
+    // irq falls with rst_n and stays low through the reset
+    chip_reset_assert();
+    #(0.1 * clk_period);
+    irq_expect(1'b0, "as rst_n falls");
+    repeat (24) begin
+      @(negedge clk);
+      irq_expect(1'b0, "during the chip reset");
+    end
+    check_reset_outputs();
+    chip_reset_release();
+    changes = irq_changes;
+
+    // first frame at once, then the registers as the reset left them
+    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "first frame after the chip reset");
+    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "ID after the chip reset");
+    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "IRQ_ENABLE after the chip reset");
+    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, "IRQ_STATUS after the chip reset");
+
+    // low while the stream goes on, until IRQ_LOW is written
+    #(BLOCK_PERIOD);
+    if (irq !== 1'b0 || irq_changes != changes) begin
+      fail("irq left low after the chip reset before IRQ_LOW was written");
+    end
+    irq_write(REG_CTRL, CTRL_IRQ_LOW, 1'b1, "IRQ_LOW set after the chip reset");
+    feed_stop();
+  endtask
+
+  // a soft reset held with IRQ_LOW set, then released by a write that keeps it, and the first
+  // frame after the release at the shortest gap
+  task automatic irq_soft_reset(input logic [15:0] control, input logic [15:0] enable, input logic [15:0] status, input string what);
+    int changes;
+    logic level;
+    logic [31:0] frame_in;
+    level = irq;
+    changes = irq_changes;
+    reg_write(REG_CTRL, CTRL_IRQ_LOW | control);
+    feed_stop();
+    reg_expect(REG_CTRL, CTRL_IRQ_LOW | control, 16'hFFFF, {what, ": CTRL while held"});
+    reg_expect(REG_IRQ_ENABLE, enable, 16'hFFFF, {what, ": IRQ_ENABLE while held"});
+    reg_expect(REG_IRQ_STATUS, status, 16'hFFFF, {what, ": IRQ_STATUS while held"});
+    if (control == CTRL_DP_RST) begin
+      expect_quiet(2000.0, {what, ": held"});
+    end else begin
+      #(2000.0);
+    end
+
+    frame_gap = SCK_PERIOD / 2.0 + 0.5;
+    spi_frame({1'b0, REG_CTRL, 8'h00, CTRL_IRQ_LOW}, 32, 0.5, frame_in);
+    frame_gap = SCK_PERIOD;
+    reg_expect(REG_CTRL, CTRL_IRQ_LOW, 16'hFFFF, {what, ": first frame after it"});
+    reg_expect(REG_IRQ_ENABLE, enable, 16'hFFFF, {what, ": IRQ_ENABLE after it"});
+    reg_expect(REG_IRQ_STATUS, status, 16'hFFFF, {what, ": IRQ_STATUS after it"});
+    #(1000.0);
+    if (irq !== level || irq_changes != changes) begin
+      fail($sformatf("%s: irq moved %0d times from %b to %b", what, irq_changes - changes, level, irq));
+    end
+  endtask
+
+  task automatic run_irq_low_reset_soft();
+    int first_burst;
+    int changes;
+    load_case("workload");
+    set_watchdog(4.0 * lines_for_blocks(1) * SYM_PERIOD + 16.0 * BLOCK_PERIOD);
+    chip_reset();
+    configure();
+    irq_write(REG_CTRL, CTRL_IRQ_LOW, 1'b1, "IRQ_LOW set");
+    irq_write(REG_IRQ_ENABLE, IRQ_BLOCK_DONE, 1'b1, "block done enabled");
+
+    // nothing pending: datapath soft reset in mid-burst, capture soft reset in mid-block
+    @(posedge sym_clk);
+    feed(0, stream_lines);
+    wait_burst_progress(60, 5.0 * BLOCK_PERIOD, "datapath soft reset, nothing pending");
+    irq_soft_reset(CTRL_DP_RST, IRQ_BLOCK_DONE, 16'h0000, "datapath soft reset, nothing pending");
+    @(posedge sym_clk);
+    feed(0, stream_lines);
+    wait_lines(BLOCK_SYMBOLS / 2);
+    irq_soft_reset(CTRL_CAP_RST, IRQ_BLOCK_DONE, 16'h0000, "capture soft reset, nothing pending");
+
+    // block done pending: capture soft reset while the next block streams in, datapath soft
+    // reset in mid-burst
+    changes = irq_changes;
+    play_blocks(1, "block done after the soft resets");
+    irq_wait(1'b0, changes, 0.0, "block done pending with IRQ_LOW set");
+    first_burst = burst_count;
+    @(posedge sym_clk);
+    feed(0, stream_lines);
+    wait_lines(lines_for_blocks(1) + BLOCK_SYMBOLS / 2);
+    irq_soft_reset(CTRL_CAP_RST, IRQ_BLOCK_DONE, IRQ_BLOCK_DONE, "capture soft reset, block done pending");
+    @(posedge sym_clk);
+    feed(0, stream_lines);
+    wait_bursts(first_burst + 1, 5.0 * BLOCK_PERIOD, "datapath soft reset, block done pending");
+    wait_burst_progress(60, 5.0 * BLOCK_PERIOD, "datapath soft reset, block done pending");
+    irq_soft_reset(CTRL_DP_RST, IRQ_BLOCK_DONE, IRQ_BLOCK_DONE, "datapath soft reset, block done pending");
+    irq_write(REG_IRQ_STATUS, IRQ_BLOCK_DONE, 1'b1, "block done cleared after the soft resets");
+  endtask
--- a/atyrau_fdeq_tb_runs.svh
+++ b/atyrau_fdeq_tb_runs.svh
@@ -169,7 +169,7 @@
 
       // held in reset
       if ($realtime + FRAME_TIME < end_time - WRITE_LEAD) begin
-        reg_expect(REG_CTRL, control, 16'h0003, {what, ": CTRL"});
+        reg_expect(REG_CTRL, control, CTRL_BITS, {what, ": CTRL"});
       end
       if ($realtime + FRAME_TIME < end_time - WRITE_LEAD) begin
         if (control == CTRL_CAP_RST) begin
@@ -184,7 +184,7 @@
       end
       reg_write(REG_CTRL, 16'h0000);
       check_window(last_sck_edge, reset_end_min[index], reset_end_max[index], {what, " release"});
-      reg_expect(REG_CTRL, 16'h0000, 16'h0003, {what, ": first frame after it"});
+      reg_expect(REG_CTRL, 16'h0000, CTRL_BITS, {what, ": first frame after it"});
     end
   endtask
 
@@ -434,7 +434,7 @@
 
     // held in reset
     expect_quiet(2000.0, "datapath held in reset");
-    reg_expect(REG_CTRL, CTRL_DP_RST, 16'h0003, "CTRL with DP_RST");
+    reg_expect(REG_CTRL, CTRL_DP_RST, CTRL_BITS, "CTRL with DP_RST");
     reg_expect(REG_STATUS, 16'h0000, STATUS_ENGINE | STATUS_SLOT_A | STATUS_SLOT_B, "datapath held in reset");
     expect_quiet(2000.0, "datapath held in reset");
 
@@ -444,7 +444,7 @@
     write_case_registers();
     reg_write(REG_CTRL, 16'h0000);
     play_case("datapath_reset");
-    reg_expect(REG_CTRL, 16'h0000, 16'h0003, "CTRL after the datapath soft resets");
+    reg_expect(REG_CTRL, 16'h0000, CTRL_BITS, "CTRL after the datapath soft resets");
     check_counters(1'b0, "reset_datapath");
   endtask
 
@@ -701,7 +701,7 @@
         reg_write(writable[register], patterns[index] ^ {9'h000, writable[register]});
       end
       foreach (writable[register]) begin
-        reg_expect(writable[register], patterns[index] ^ {9'h000, writable[register]}, (writable[register] == REG_CTRL) ? 16'h0003 : 16'hFFFF, "read back");
+        reg_expect(writable[register], patterns[index] ^ {9'h000, writable[register]}, (writable[register] == REG_CTRL) ? CTRL_BITS : 16'hFFFF, "read back");
       end
       reg_write(REG_IRQ_ENABLE, patterns[index]);
       reg_expect(REG_IRQ_ENABLE, patterns[index], 16'h000F, "IRQ_ENABLE read back");
