  // one burst against one block
  function automatic void compare_burst(input int burst, input int block, input bit prefix_only, input string what);
    int length;
    int mismatches;
    logic [9:0] expected;
    length = burst_length[burst];
    if (block >= expected_blocks) begin
      fail($sformatf("%s: burst %0d has no expected block", what, burst));
      return;
    end
    if (prefix_only ? (length > expected_length[block]) : (length != expected_length[block])) begin
      fail($sformatf("%s: burst %0d holds %0d LLRs, block %0d has %0d", what, burst, length, block, expected_length[block]));
    end
    mismatches = 0;
    for (int index = 0; index < length && index < expected_length[block]; index++) begin
      expected = expected_mem[expected_first[block] + index][9:0];
      if (received[burst_first[burst] + index] !== expected) begin
        if (mismatches < 4) begin
          $display("  burst %0d LLR %0d: got %03h, expected %03h", burst, index, received[burst_first[burst] + index], expected);
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: burst %0d differs from block %0d in %0d of %0d LLRs", what, burst, block, mismatches, length));
    end
  endfunction

  // bursts against consecutive blocks
  function automatic int compare_blocks(input int first_burst, input int first_block, input int count, input string what);
    int burst;
    burst = first_burst;
    for (int block = first_block; block < first_block + count; block++) begin
      if (block >= expected_blocks) begin
        fail($sformatf("%s: block %0d is beyond the case", what, block));
        return burst;
      end
      if (expected_length[block] > 0) begin
        if (burst >= burst_count) begin
          fail($sformatf("%s: no burst for block %0d", what, block));
          return burst;
        end
        compare_burst(burst, block, 1'b0, what);
        burst++;
      end
    end
    return burst;
  endfunction

  // block of the nth burst
  function automatic int block_of_burst(input int first_block, input int nth);
    int seen;
    seen = 0;
    for (int block = first_block; block < expected_blocks; block++) begin
      if (expected_length[block] > 0) begin
        if (seen == nth) begin
          return block;
        end
        seen++;
      end
    end
    return expected_blocks;
  endfunction

  task automatic wait_burst_progress(input int llrs, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!(in_burst && received_count - burst_first[burst_count] >= llrs) && $realtime < limit) begin
      #(4.0 * clk_period);
    end
    if (!in_burst) begin
      fail($sformatf("%s: no burst under way after %0.0f ns", what, timeout_ns));
    end
  endtask


  // register settings
  task automatic write_case_registers();
    for (int index = 0; index < case_registers; index++) begin
      reg_write(case_register_address[index], case_register_value[index]);
    end
  endtask

  task automatic configure();
    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "chip identifier");
    write_case_registers();
    for (int index = 0; index < case_registers; index++) begin
      reg_expect(case_register_address[index], case_register_value[index], 16'hFFFF, "case register setting");
    end

    // the u_chan initialization waits for the first block, so it takes CHAN_INIT as written here
    reg_expect(REG_STATUS, 16'h0000, STATUS_CHAN_INIT, "no u_chan initialization before the first block");
  endtask

  task automatic check_counters(input bit drops_allowed, input string what);
    logic [15:0] value;
    reg_read(REG_IRQ_STATUS, value);
    if ((value & IRQ_OVERFLOW) != 16'h0000) begin
      fail($sformatf("%s: symbol FIFO overflow flagged", what));
    end
    if (!drops_allowed) begin
      if ((value & IRQ_DROP) != 16'h0000) begin
        fail($sformatf("%s: block drop flagged", what));
      end
      reg_expect(REG_DROP_CNT, 16'h0000, 16'hFFFF, {what, ": DROP_CNT"});
    end
  endtask

  task automatic wait_until(input realtime target, input string what);
    if (target < $realtime) begin
      fail($sformatf("%s: %0.1f ns late against the case", what, $realtime - target));
    end else begin
      #(target - $realtime);
    end
  endtask

  // a soft reset takes a few more cycles to reach the symbol domain, so its write keeps three
  // sym_clk cycles from the end of the case's window
  function automatic void check_window(input realtime landing, input int low, input int high, input string what);
    real cycle;
    cycle = (landing - line_zero_edge) / sym_period;
    if (cycle < low + 1.0 || cycle > high - 3.0) begin
      fail($sformatf("%s landed at sym_clk cycle %0.1f, outside %0d to %0d", what, cycle, low, high));
    end
  endfunction

  // spi frame timing
  localparam real WRITE_LEAD = CSN_LEAD + 31.0 * SCK_PERIOD;
  localparam real FRAME_TIME = CSN_LEAD + 32.5 * SCK_PERIOD + SCK_PERIOD;

  int bursts_since_reset = -1;

  task automatic apply_reset(input int index);
    realtime start_time;
    realtime end_time;
    realtime landing;
    logic [15:0] control;
    int bursts_before;
    string what;
    start_time = line_zero_edge + reset_start[index] * sym_period;
    end_time = line_zero_edge + (reset_start[index] + reset_length[index]) * sym_period;
    what = {reset_kind[index], " reset of case ", case_name};

    // late release, so that the stream resumes right after it
    if (reset_kind[index] != "chip" && reset_end_max[index] - 4 > reset_start[index] + reset_length[index]) begin
      end_time = line_zero_edge + (reset_end_max[index] - 4) * sym_period;
    end
    if (reset_kind[index] == "chip") begin
      wait_until(start_time, what);
      chip_reset_assert();
      check_window($realtime, reset_start_min[index], reset_start_max[index], what);
      repeat (24) @(posedge clk);
      check_reset_outputs();
      wait_until(end_time, what);
      chip_reset_release();
      check_window($realtime, reset_end_min[index], reset_end_max[index], {what, " release"});
      bursts_since_reset = burst_count;

      // first frame, then the settings again
      reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "first frame after the chip reset");
      write_case_registers();
    end else begin
      control = (reset_kind[index] == "capture") ? CTRL_CAP_RST : CTRL_DP_RST;
      wait_until(start_time - WRITE_LEAD, what);
      reg_write(REG_CTRL, control);
      landing = last_sck_edge;
      check_window(landing, reset_start_min[index], reset_start_max[index], what);
      bursts_before = burst_count;

      // held in reset
      if ($realtime + FRAME_TIME < end_time - WRITE_LEAD) begin
        reg_expect(REG_CTRL, control, 16'h0003, {what, ": CTRL"});
      end
      if ($realtime + FRAME_TIME < end_time - WRITE_LEAD) begin
        if (control == CTRL_CAP_RST) begin
          reg_expect(REG_STATUS, 16'h0000, STATUS_STREAM, {what, ": no stream while held"});
        end else begin
          reg_expect(REG_STATUS, 16'h0000, STATUS_ENGINE | STATUS_SLOT_A | STATUS_SLOT_B, {what, ": no block while held"});
        end
      end
      wait_until(end_time - WRITE_LEAD, what);
      if (control == CTRL_DP_RST && (burst_count != bursts_before || in_burst)) begin
        fail({what, ": llr_valid rose while the datapath was held in reset"});
      end
      reg_write(REG_CTRL, 16'h0000);
      check_window(last_sck_edge, reset_end_min[index], reset_end_max[index], {what, " release"});
      reg_expect(REG_CTRL, 16'h0000, 16'h0003, {what, ": first frame after it"});
    end
  endtask

  // whole case with its resets
  task automatic play_case(input string what);
    int first_burst;
    int wanted;
    int counted;
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    first_burst = burst_count;
    bursts_since_reset = -1;
    wanted = nonempty_blocks(0, expected_blocks);
    @(posedge sym_clk);
    feed(0, stream_lines);
    read_counter(REG_BLOCK_CNT_LO, blocks_before);
    wait_lines(1);
    for (int index = 0; index < case_resets; index++) begin
      apply_reset(index);
      if (reset_kind[index] == "chip") begin
        blocks_before = 0;
      end
    end
    wait_feed_done();
    wait_bursts(first_burst + wanted, 4.0 * BLOCK_PERIOD, what);
    expect_quiet(2.0 * FUTURE_SYMBOLS * SYM_PERIOD, what);
    void'(compare_blocks(first_burst, 0, expected_blocks, what));
    if (burst_count - first_burst != wanted) begin
      fail($sformatf("%s: %0d bursts, the case has %0d", what, burst_count - first_burst, wanted));
    end
    $display("%s: %0d bursts compared", what, burst_count - first_burst);

    // a block without data symbols still counts, and a chip reset clears the count
    counted = expected_blocks;
    if (bursts_since_reset >= 0) begin
      counted = expected_blocks - block_of_burst(0, bursts_since_reset - first_burst);
    end
    read_counter(REG_BLOCK_CNT_LO, blocks_after);
    if (blocks_after - blocks_before != 32'(counted)) begin
      fail($sformatf("%s: BLOCK_CNT rose by %0d, the case reads out %0d blocks", what, blocks_after - blocks_before, counted));
    end
  endtask

  // first blocks of the case
  task automatic play_blocks(input int blocks, input string what);
    int first_burst;
    int last;
    first_burst = burst_count;
    last = lines_for_blocks(blocks);
    feed(0, last);
    wait_feed_done();
    wait_bursts(first_burst + nonempty_blocks(0, blocks), 4.0 * BLOCK_PERIOD, what);
    expect_quiet(2.0 * FUTURE_SYMBOLS * SYM_PERIOD, what);
    void'(compare_blocks(first_burst, 0, blocks, what));
    $display("%s: %0d bursts compared", what, burst_count - first_burst);
  endtask

  // whole case at its own symbol rate, with sym_clk stopped after the end of the case's last stream
  task automatic run_case(input string name);
    load_case(name);
    sym_period = case_symbol_period;
    set_watchdog(stream_lines * SYM_PERIOD + 8.0 * BLOCK_PERIOD);
    chip_reset();
    configure();
    stop_at_end = 1'b1;
    play_case(name);
    if (!sym_clk_held) begin
      fail($sformatf("%s: sym_clk still runs after the end of the stream", name));
    end
    check_counters(1'b0, name);
    sym_clk_run();
    sym_period = SYM_PERIOD;
  endtask

  // the second stream of short_tail ends eight symbols after its only block, which slot B takes
  // on an idle datapath, so its F0 starts in the cycle after the acceptance
  task automatic run_gap();
    run_case("gap");
    run_case("short_tail");
  endtask

  task automatic run_sync();
    run_case("sync_mid");
    run_case("sync_edge");
    run_case("field_sync");
  endtask

  task automatic run_reset_chip();
    run_case("chip_reset");
  endtask

  task automatic run_reset_capture();
    run_case("capture_reset");
  endtask

  task automatic run_workload();
    int first_frame;
    int wanted;
    int burst;
    logic [31:0] blocks_done;
    logic [31:0] busy_cycles;
    real latency;
    real worst_latency;

    load_case("workload");
    set_watchdog(stream_lines * SYM_PERIOD + 8.0 * BLOCK_PERIOD);
    chip_reset();
    configure();
    reg_write(REG_IRQ_ENABLE, IRQ_BLOCK_DONE);
    first_frame = frame_last_edge.size();
    wanted = nonempty_blocks(0, expected_blocks);

    @(posedge sym_clk);
    feed(0, stream_lines);
    wait_lines(lines_for_blocks(1) / 2);
    reg_expect(REG_STATUS, STATUS_STREAM, STATUS_STREAM, "stream active");

    // block done interrupt
    wait_bursts(1, 4.0 * BLOCK_PERIOD, "first burst");
    #(16.0 * clk_period);
    if (irq !== 1'b1) begin
      fail("irq is not raised after the first block's read-out");
    end
    reg_expect(REG_IRQ_STATUS, IRQ_BLOCK_DONE, 16'h000F, "block done status");
    reg_write(REG_IRQ_STATUS, IRQ_BLOCK_DONE);
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, "block done cleared");
    if (irq !== 1'b0 && burst_count == 1) begin
      fail("irq stays high after IRQ_STATUS was cleared");
    end

    wait_feed_done();
    reg_expect(REG_STATUS, 16'h0000, STATUS_STREAM, "stream ended");
    wait_bursts(wanted, 4.0 * BLOCK_PERIOD, "workload");
    expect_quiet(2.0 * FUTURE_SYMBOLS * SYM_PERIOD, "workload");
    void'(compare_blocks(0, 0, expected_blocks, "workload"));
    if (burst_count != wanted) begin
      fail($sformatf("workload: %0d bursts for %0d blocks", burst_count, wanted));
    end
    if (frame_last_edge.size() - first_frame != expected_blocks) begin
      fail($sformatf("workload: the stimulus frames %0d blocks, the case expects %0d", frame_last_edge.size() - first_frame, expected_blocks));
    end

    // latency from the sym_clk edge that launches a block's last symbol to the llr_clk edge
    // that takes its last LLR
    worst_latency = 0.0;
    burst = 0;
    for (int block = 0; block < expected_blocks && first_frame + block < frame_last_edge.size(); block++) begin
      if (expected_length[block] > 0 && burst < burst_count) begin
        latency = burst_end_time[burst] - frame_last_edge[first_frame + block];
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        burst++;
      end
    end
    if (worst_latency > LATENCY_LIMIT) begin
      fail($sformatf("workload: LLR latency of %0.1f ns", worst_latency));
    end

    // engine cycles per block
    read_counter(REG_BLOCK_CNT_LO, blocks_done);
    read_counter(REG_BUSY_CNT_LO, busy_cycles);
    if (blocks_done != 32'(expected_blocks)) begin
      fail($sformatf("workload: BLOCK_CNT is %0d after %0d blocks", blocks_done, expected_blocks));
    end
    if (irq !== 1'b1) begin
      fail("workload: irq low with block done pending");
    end
    check_counters(1'b0, "workload");
    if (blocks_done > 0) begin
      $display("FIGURE block_cycles %0d", busy_cycles / blocks_done);
    end else begin
      fail("workload: no block counted");
    end
    $display("FIGURE llr_latency_ns %0d", int'(worst_latency));
  endtask

  task automatic run_reset_datapath();
    realtime reset_edge;
    int cut_block;
    load_case("workload");
    set_watchdog(8.0 * BLOCK_PERIOD);
    chip_reset();
    configure();
    @(posedge sym_clk);
    feed(0, stream_lines);

    // soft reset in mid-burst
    wait_burst_progress(60, 5.0 * BLOCK_PERIOD, "datapath soft reset");
    reg_write(REG_CTRL, CTRL_DP_RST);
    reset_edge = last_sck_edge;
    feed_stop();
    #(30.0 * clk_period);
    if (in_burst) begin
      fail("the burst goes on after the datapath soft reset");
    end else if (burst_count == 0 || burst_end_time[burst_count - 1] < reset_edge) begin
      fail("no burst was under way when the datapath soft reset took effect");
    end else if (burst_end_time[burst_count - 1] > reset_edge + 26.0 * clk_period) begin
      fail($sformatf("the burst ended %0.1f ns after the write of DP_RST", burst_end_time[burst_count - 1] - reset_edge));
    end
    for (int burst = 0; burst < burst_count; burst++) begin
      compare_burst(burst, block_of_burst(0, burst), burst == burst_count - 1, "before the datapath soft reset");
    end
    cut_block = block_of_burst(0, burst_count - 1);
    if (burst_count > 0 && cut_block < expected_blocks && burst_length[burst_count - 1] >= expected_length[cut_block]) begin
      fail("the burst under way was not cut by the datapath soft reset");
    end

    // held in reset
    expect_quiet(2000.0, "datapath held in reset");
    reg_expect(REG_CTRL, CTRL_DP_RST, 16'h0003, "CTRL with DP_RST");
    reg_expect(REG_STATUS, 16'h0000, STATUS_ENGINE | STATUS_SLOT_A | STATUS_SLOT_B, "datapath held in reset");
    expect_quiet(2000.0, "datapath held in reset");

    // release, then the case with a frame at once
    load_case("datapath_reset");
    set_watchdog(stream_lines * SYM_PERIOD + 8.0 * BLOCK_PERIOD);
    write_case_registers();
    reg_write(REG_CTRL, 16'h0000);
    play_case("datapath_reset");
    reg_expect(REG_CTRL, 16'h0000, 16'h0003, "CTRL after the datapath soft resets");
    check_counters(1'b0, "reset_datapath");
  endtask

  realtime first_irq_time = -1.0;

  always @(posedge irq) begin
    if (monitor_on && first_irq_time < 0.0) begin
      first_irq_time = $realtime;
    end
  end

  // which blocks are dropped depends on the schedule, so only the bursts that start before the
  // first drop are compared bit for bit, and later ones need only be whole blocks of the case
  real overrun_period = 55.0;

  task automatic run_overrun();
    int frames_before;
    int compared;
    int block;
    int late_bursts;
    logic [31:0] blocks_done;
    logic [31:0] drops;
    realtime limit;
    load_case("workload");
    set_watchdog(stream_lines * SYM_PERIOD + 16.0 * BLOCK_PERIOD);

    void'($value$plusargs("overrun_ns=%f", overrun_period));
    sym_period = overrun_period;
    chip_reset();
    configure();
    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
    first_irq_time = -1.0;
    frames_before = frames_complete;
    @(posedge sym_clk);
    feed(0, stream_lines);
    wait_feed_done();

    // every complete block is read out or dropped
    limit = $realtime + 4.0 * BLOCK_PERIOD;
    blocks_done = 0;
    drops = 0;
    while ($realtime < limit && blocks_done + drops < 32'(frames_complete - frames_before)) begin
      #(5000.0);
      read_counter(REG_BLOCK_CNT_LO, blocks_done);
      reg_read(REG_DROP_CNT, drops[15:0]);
    end
    expect_quiet(2.0 * FUTURE_SYMBOLS * SYM_PERIOD, "overrun");
    sym_period = SYM_PERIOD;

    if (drops == 0) begin
      fail("overrun: no block dropped at the raised symbol rate");
    end
    if (blocks_done + drops != 32'(frames_complete - frames_before)) begin
      fail($sformatf("overrun: %0d blocks read out and %0d dropped of %0d", blocks_done, drops, frames_complete - frames_before));
    end
    if (blocks_done != 32'(burst_count)) begin
      fail($sformatf("overrun: BLOCK_CNT %0d after %0d bursts", blocks_done, burst_count));
    end
    if (first_irq_time < 0.0) begin
      fail("overrun: no drop interrupt");
    end
    reg_expect(REG_IRQ_STATUS, IRQ_DROP, IRQ_DROP, "overrun: drop status");
    if (irq !== 1'b1) begin
      fail("overrun: irq low with a drop pending");
    end

    compared = 0;
    while (compared < burst_count && burst_start_time[compared] < first_irq_time) begin
      compare_burst(compared, block_of_burst(0, compared), 1'b0, "overrun, before the first drop");
      compared++;
    end
    if (compared == 0) begin
      fail("overrun: the first drop came before any burst");
    end
    block = block_of_burst(0, compared);
    late_bursts = 0;
    for (int burst = compared; burst < burst_count; burst++) begin
      while (block < expected_blocks && expected_length[block] != burst_length[burst]) begin
        block++;
      end
      if (block >= expected_blocks) begin
        fail($sformatf("overrun: burst %0d of %0d LLRs is no whole block", burst, burst_length[burst]));
      end
      block++;
      late_bursts++;
    end
    if (late_bursts == 0) begin
      fail("overrun: no burst after the first drop");
    end
    $display("overrun: %0d blocks read out, %0d dropped, %0d compared bit for bit", blocks_done, drops, compared);

    reg_write(REG_IRQ_STATUS, IRQ_DROP);
    reg_expect(REG_IRQ_STATUS, 16'h0000, IRQ_DROP, "overrun: drop status cleared");
    if (irq !== 1'b0) begin
      fail("overrun: irq high after the drop status was cleared");
    end
    check_counters(1'b1, "overrun");

    // back at the stated rate, after a datapath soft reset
    reg_write(REG_CTRL, CTRL_DP_RST);
    reg_write(REG_CTRL, 16'h0000);
    reg_write(REG_DROP_CNT, 16'h0000);
    play_blocks((expected_blocks > 2) ? 2 : expected_blocks, "after the overrun");
    check_counters(1'b0, "after the overrun");

    // below the first drop every block is read out; the formatter then refuses the SISO its
    // u_soft cycles, and a capture soft reset lands while an accepted block waits for its F0
    run_case("rate");
  endtask

  task automatic run_phase();
    real stretch[3];
    int lead[3];
    int blocks;
    stretch = '{0.0, 3.1, 51.7};
    lead = '{0, 5, 17};
    load_case("workload");
    blocks = (expected_blocks > 3) ? 3 : expected_blocks;
    set_watchdog(3.0 * (lines_for_blocks(blocks) * SYM_PERIOD + 6.0 * BLOCK_PERIOD));
    for (int trial = 0; trial < 3; trial++) begin
      feed_stop();
      chip_reset_assert();
      sym_stretch = stretch[trial];
      repeat (24) @(posedge clk);
      check_reset_outputs();
      chip_reset_release();
      configure();
      repeat (lead[trial] + 1) @(posedge sym_clk);
      play_blocks(blocks, $sformatf("phase moved by %0.1f ns and %0d symbols", stretch[trial], lead[trial]));
    end
    check_counters(1'b0, "phase");
  endtask

  task automatic run_reset_spi();
    logic [31:0] frame_in;
    logic [15:0] data;
    real release_ns;
    int cut_edges[5];
    cut_edges = '{1, 8, 16, 24, 31};
    set_watchdog(400000.0);
    chip_reset();

    reg_write(REG_NOISE_VAR, 16'h1234);
    reg_expect(REG_NOISE_VAR, 16'h1234, 16'hFFFF, "NOISE_VAR written");

    // frames cut short
    foreach (cut_edges[index]) begin
      spi_frame({1'b0, REG_NOISE_VAR, 8'h00, 16'hBEEF}, cut_edges[index], CSN_RELEASE, frame_in);
      reg_expect(REG_NOISE_VAR, 16'h1234, 16'hFFFF, $sformatf("write cut after %0d edges", cut_edges[index]));
    end

    // spi_csn rising 10 ns after the 32nd edge, and at the ends of its window
    for (int trial = 0; trial < 9; trial++) begin
      release_ns = (trial % 3 == 0) ? 10.0 : ((trial % 3 == 1) ? 0.5 : 20.0);
      #(0.9 * trial);
      data = 16'h0A51 ^ 16'(16'h1111 * trial);
      spi_frame({1'b0, REG_LMS_STEP, 8'h00, data}, 32, release_ns, frame_in);
      reg_expect(REG_LMS_STEP, data, 16'hFFFF, $sformatf("write with spi_csn rising %0.1f ns after the 32nd edge", release_ns));
      spi_frame({1'b0, REG_LLR_SCALE, 8'h00, ~data}, 32, release_ns, frame_in);
      spi_frame({1'b0, REG_CHAN_INIT, 8'h00, data ^ 16'h00FF}, 32, release_ns, frame_in);
      reg_write(REG_NOISE_VAR, data ^ 16'hFF00);
      reg_expect(REG_LLR_SCALE, ~data, 16'hFFFF, $sformatf("back-to-back write, trial %0d", trial));
      reg_expect(REG_CHAN_INIT, data ^ 16'h00FF, 16'hFFFF, $sformatf("back-to-back write, trial %0d", trial));
      reg_expect(REG_NOISE_VAR, data ^ 16'hFF00, 16'hFFFF, $sformatf("write after early releases, trial %0d", trial));
    end

    // cut read, then write and read
    spi_frame({1'b1, REG_ID, 8'h00, 16'h0000}, 20, CSN_RELEASE, frame_in);
    reg_write(REG_IRQ_ENABLE, 16'h0005);
    reg_expect(REG_IRQ_ENABLE, 16'h0005, 16'h000F, "write after a cut read");

    // read with early release
    spi_frame({1'b1, REG_ID, 8'h00, 16'h0000}, 32, 10.0, frame_in);
    if (frame_in !== {16'h0000, CHIP_ID}) begin
      fail($sformatf("read with early release returned %08h", frame_in));
    end
    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "read after a read with early release");

    // edges after the 32nd
    spi_frame({1'b0, REG_NOISE_VAR, 8'h00, 16'h7E57}, 40, CSN_RELEASE, frame_in);
    spi_frame({1'b1, REG_NOISE_VAR, 8'h00, 16'h0000}, 40, CSN_RELEASE, frame_in);
    if (frame_in !== {8'h00, 16'h7E57, 8'h00}) begin
      fail($sformatf("read with eight extra edges returned %08h after a write with eight extra edges", frame_in));
    end
    check_counters(1'b0, "reset_spi");

    // clk at the tester's 50 ns, with the next frame starting before the core takes a write
    chip_reset_assert();
    clk_period = TESTER_PERIOD;
    repeat (24) @(posedge clk);
    check_reset_outputs();
    chip_reset_release();
    csn_lead = 30.0;
    for (int trial = 0; trial < 4; trial++) begin
      data = 16'h3C5A ^ 16'(16'h0F0F * trial);
      frame_gap = SCK_PERIOD / 2.0 + 0.5;
      spi_frame({1'b0, REG_NOISE_VAR, 8'h00, data}, 32, 0.5, frame_in);
      spi_frame({1'b0, REG_LMS_STEP, 8'h00, ~data}, 32, 0.5, frame_in);
      spi_frame({1'b0, REG_LLR_SCALE, 8'h00, data ^ 16'h00FF}, 32, 0.5, frame_in);
      spi_frame({1'b1, REG_IRQ_ENABLE, 8'h00, 16'h0000}, 32, 0.5, frame_in);
      frame_gap = SCK_PERIOD;
      reg_expect(REG_NOISE_VAR, data, 16'hFFFF, $sformatf("write followed at once by a frame, clk at %0.0f ns, trial %0d", clk_period, trial));
      reg_expect(REG_LMS_STEP, ~data, 16'hFFFF, $sformatf("write followed at once by a frame, clk at %0.0f ns, trial %0d", clk_period, trial));
      reg_expect(REG_LLR_SCALE, data ^ 16'h00FF, 16'hFFFF, $sformatf("write followed at once by a read, clk at %0.0f ns, trial %0d", clk_period, trial));
      #(0.3 * clk_period * trial + 3.1);
    end
    csn_lead = CSN_LEAD;
    chip_reset_assert();
    clk_period = core_period;
    repeat (24) @(posedge clk);
    check_reset_outputs();
    chip_reset_release();
    reg_expect(REG_NOISE_VAR, NOISE_VAR_RESET, 16'hFFFF, "NOISE_VAR after the chip reset");
  endtask

  task automatic run_regs();
    logic [6:0] writable[5];
    logic [15:0] patterns[4];
    logic [6:0] read_only[6];
    logic [15:0] read_only_value[6];
    logic [6:0] address;
    logic [15:0] first_busy;
    logic [31:0] counter;
    int last;

    writable = '{REG_CHAN_INIT, REG_NOISE_VAR, REG_LMS_STEP, REG_LLR_SCALE, REG_CTRL};
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    read_only = '{REG_ID, REG_MBIST_STATUS, REG_MBIST_FAIL, REG_BLOCK_CNT_HI, REG_BUSY_CNT_HI, REG_STATUS};
    read_only_value = '{CHIP_ID, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    load_case("workload");
    set_watchdog(3.0e6);
    chip_reset();

    // reset values
    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "reset value of ID");
    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "reset value of CTRL");
    reg_expect(REG_STATUS, 16'h0000, 16'h001F, "STATUS after reset");
    reg_expect(REG_MBIST_CTRL, 16'h0000, 16'hFFFF, "reset value of MBIST_CTRL");
    reg_expect(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "reset value of MBIST_STATUS");
    reg_expect(REG_MBIST_FAIL, 16'h0000, 16'hFFFF, "reset value of MBIST_FAIL");
    reg_expect(REG_CHAN_INIT, CHAN_INIT_RESET, 16'hFFFF, "reset value of CHAN_INIT");
    reg_expect(REG_NOISE_VAR, NOISE_VAR_RESET, 16'hFFFF, "reset value of NOISE_VAR");
    reg_expect(REG_LMS_STEP, LMS_STEP_RESET, 16'hFFFF, "reset value of LMS_STEP");
    reg_expect(REG_LLR_SCALE, LLR_SCALE_RESET, 16'hFFFF, "reset value of LLR_SCALE");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "reset value of IRQ_ENABLE");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, "reset value of IRQ_STATUS");
    for (address = REG_BLOCK_CNT_LO; address <= REG_BUSY_CNT_HI; address++) begin
      reg_expect(address, 16'h0000, 16'hFFFF, "reset value of a counter");
    end

    // read and write
    foreach (patterns[index]) begin
      foreach (writable[register]) begin
        reg_write(writable[register], patterns[index] ^ {9'h000, writable[register]});
      end
      foreach (writable[register]) begin
        reg_expect(writable[register], patterns[index] ^ {9'h000, writable[register]}, (writable[register] == REG_CTRL) ? 16'h0003 : 16'hFFFF, "read back");
      end
      reg_write(REG_IRQ_ENABLE, patterns[index]);
      reg_expect(REG_IRQ_ENABLE, patterns[index], 16'h000F, "IRQ_ENABLE read back");
      reg_write(REG_MBIST_CTRL, patterns[index] & ~MBIST_START);
      reg_expect(REG_MBIST_CTRL, patterns[index] & ~MBIST_START, 16'h01F1, "MBIST_CTRL read back");
    end
    reg_write(REG_CTRL, 16'h0000);
    reg_write(REG_MBIST_CTRL, 16'h0000);
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    reg_expect(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "MBIST_CTRL writes without START");

    // read-only registers
    foreach (read_only[index]) begin
      reg_write(read_only[index], 16'hFFFF);
      reg_expect(read_only[index], read_only_value[index], (read_only[index] == REG_STATUS) ? 16'h001F : 16'hFFFF, "read-only register after a write");
    end

    // unlisted addresses and aliases
    reg_write(REG_CHAN_INIT, 16'h1357);
    reg_write(REG_NOISE_VAR, 16'h2468);
    reg_write(REG_LMS_STEP, 16'h0369);
    reg_write(REG_LLR_SCALE, 16'h0C1E);
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    for (int register = 1; register <= 16; register++) begin
      reg_write(7'(register) | 7'h40, 16'hFFFF);
      reg_write(7'(register) | 7'h20, 16'hFFFF);
      reg_write(7'(register) | 7'h10, 16'hFFFF);
    end
    for (int unlisted = 17; unlisted < 128; unlisted++) begin
      reg_expect(7'(unlisted), 16'h0000, 16'hFFFF, "unlisted address");
    end
    reg_expect(REG_CTRL, 16'h0000, 16'hFFFF, "CTRL after writes to unlisted addresses");
    reg_expect(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, "MBIST_STATUS after writes to unlisted addresses");
    reg_expect(REG_CHAN_INIT, 16'h1357, 16'hFFFF, "CHAN_INIT after writes to unlisted addresses");
    reg_expect(REG_NOISE_VAR, 16'h2468, 16'hFFFF, "NOISE_VAR after writes to unlisted addresses");
    reg_expect(REG_LMS_STEP, 16'h0369, 16'hFFFF, "LMS_STEP after writes to unlisted addresses");
    reg_expect(REG_LLR_SCALE, 16'h0C1E, 16'hFFFF, "LLR_SCALE after writes to unlisted addresses");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'h000F, "IRQ_ENABLE after writes to unlisted addresses");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, "IRQ_STATUS after writes to unlisted addresses");
    if (irq !== 1'b0) begin
      fail("irq high with nothing enabled");
    end

    // one block of traffic
    chip_reset();
    configure();
    last = lines_for_blocks(1);
    feed(0, last);
    wait_lines(last / 2);
    reg_expect(REG_STATUS, STATUS_STREAM, STATUS_STREAM | STATUS_MBIST, "STATUS while symbols arrive");
    wait_lines(last);
    reg_expect(REG_STATUS, STATUS_ENGINE | STATUS_SLOT_A, STATUS_ENGINE | STATUS_SLOT_A | STATUS_SLOT_B | STATUS_MBIST, "STATUS while the first block runs");
    reg_read(REG_BUSY_CNT_LO, first_busy);
    wait_bursts(nonempty_blocks(0, 1), 4.0 * BLOCK_PERIOD, "regs");
    expect_quiet(2.0 * FUTURE_SYMBOLS * SYM_PERIOD, "regs");
    void'(compare_blocks(0, 0, 1, "regs"));
    reg_expect(REG_STATUS, 16'h0000, 16'h003F, "STATUS after the block");
    read_counter(REG_BLOCK_CNT_LO, counter);
    if (counter != 32'(nonempty_blocks(0, 1))) begin
      fail($sformatf("BLOCK_CNT is %0d after one block", counter));
    end
    read_counter(REG_BUSY_CNT_LO, counter);
    if (counter <= {16'h0000, first_busy} || counter < 32'd2000 || counter > 32'd20000) begin
      fail($sformatf("BUSY_CNT is %0d after one block, %0d while it ran", counter, first_busy));
    end

    // W1C and irq
    reg_expect(REG_IRQ_STATUS, IRQ_BLOCK_DONE, 16'h000F, "block done status");
    if (irq !== 1'b0) begin
      fail("irq high while its enable is clear");
    end
    reg_write(REG_IRQ_ENABLE, IRQ_BLOCK_DONE);
    if (irq !== 1'b1) begin
      fail("irq low with block done enabled and pending");
    end
    reg_write(REG_IRQ_ENABLE, IRQ_DROP | IRQ_MBIST_DONE | IRQ_OVERFLOW);
    if (irq !== 1'b0) begin
      fail("irq high while only other sources are enabled");
    end
    reg_write(REG_IRQ_ENABLE, 16'h000F);
    reg_write(REG_IRQ_STATUS, IRQ_DROP | IRQ_MBIST_DONE | IRQ_OVERFLOW);
    reg_expect(REG_IRQ_STATUS, IRQ_BLOCK_DONE, 16'h000F, "block done after clearing other bits");
    if (irq !== 1'b1) begin
      fail("irq low after clearing other status bits");
    end
    reg_write(REG_IRQ_STATUS, IRQ_BLOCK_DONE);
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, "block done cleared");
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_STATUS was cleared");
    end

    // counter clear
    reg_write(REG_BLOCK_CNT_LO, 16'hFFFF);
    reg_write(REG_BUSY_CNT_LO, 16'h0000);
    reg_write(REG_DROP_CNT, 16'h5555);
    read_counter(REG_BLOCK_CNT_LO, counter);
    if (counter != 0) begin
      fail($sformatf("BLOCK_CNT is %0d after its clear", counter));
    end
    read_counter(REG_BUSY_CNT_LO, counter);
    if (counter != 0) begin
      fail($sformatf("BUSY_CNT is %0d after its clear", counter));
    end
    reg_expect(REG_DROP_CNT, 16'h0000, 16'hFFFF, "DROP_CNT after its clear");
    check_counters(1'b0, "regs");
  endtask

  localparam int MBIST_CYCLES = 2823;

  // a run from its START write to the done interrupt, with the busy and done bits on the way
  task automatic mbist_run(input logic [15:0] control, input logic [15:0] second_control, output real cycles, input string what);
    realtime start_edge;
    realtime limit;
    reg_write(REG_IRQ_STATUS, IRQ_MBIST_DONE);
    if (irq !== 1'b0) begin
      fail({what, ": irq high before the run"});
    end
    reg_write(REG_MBIST_CTRL, control | MBIST_START);
    start_edge = last_sck_edge;
    reg_expect(REG_MBIST_STATUS, MBIST_BUSY, 16'h0007, {what, ": busy"});
    reg_expect(REG_STATUS, STATUS_MBIST, STATUS_MBIST, {what, ": STATUS while busy"});
    if (second_control != 16'h0000) begin
      reg_write(REG_MBIST_CTRL, second_control | MBIST_START);
    end
    limit = $realtime + 4.0 * MBIST_CYCLES * clk_period;
    while (irq !== 1'b1 && $realtime < limit) begin
      @(posedge clk);
    end
    cycles = ($realtime - start_edge) / clk_period;
    if (irq !== 1'b1) begin
      fail({what, ": no done interrupt"});
    end else if (cycles < MBIST_CYCLES || cycles > MBIST_CYCLES + 32) begin
      fail($sformatf("%s: done after %0.0f core cycles, a run takes %0d", what, cycles, MBIST_CYCLES));
    end
    reg_expect(REG_IRQ_STATUS, IRQ_MBIST_DONE, 16'h000F, {what, ": done status"});
    reg_expect(REG_STATUS, 16'h0000, STATUS_MBIST, {what, ": STATUS after the run"});
  endtask

  task automatic run_mbist();
    int blocks;
    int bursts_before;
    real cycles;
    load_case("workload");
    blocks = (expected_blocks > 2) ? 2 : expected_blocks;
    set_watchdog(lines_for_blocks(1) * SYM_PERIOD + 16.0 * 4.0 * MBIST_CYCLES * clk_period + 6.0 * BLOCK_PERIOD);
    chip_reset();
    configure();
    reg_write(REG_IRQ_ENABLE, IRQ_MBIST_DONE);

    // START with blocks in flight, and a START with other fields while it runs
    feed(0, stream_lines);
    wait_lines(lines_for_blocks(1));
    bursts_before = burst_count;
    fork
      begin
        #(WRITE_LEAD + 2.0 * SCK_PERIOD);
        feed_stop();
      end
      mbist_run(16'h0000, MBIST_INV_EN | 16'h0050, cycles, "MBIST with blocks in flight");
    join
    $display("MBIST run of %0.0f core cycles", cycles);
    reg_expect(REG_MBIST_STATUS, MBIST_DONE, 16'h0007, "MBIST pass");
    reg_expect(REG_MBIST_FAIL, 16'h0000, 16'h07FF, "MBIST fail bits");
    reg_expect(REG_MBIST_CTRL, MBIST_INV_EN | 16'h0050, 16'h01F1, "MBIST_CTRL after the second START");
    if (irq !== 1'b1) begin
      fail("irq low after MBIST done");
    end
    if (burst_count != bursts_before || in_burst) begin
      fail("a block in flight at the MBIST start gave a burst");
    end
    reg_write(REG_IRQ_STATUS, IRQ_MBIST_DONE);
    if (irq !== 1'b0) begin
      fail("irq high after MBIST done was cleared");
    end

    // fail report of each macro
    for (int macro = 0; macro < MACROS; macro++) begin
      mbist_run(MBIST_INV_EN | 16'(macro << 4), 16'h0000, cycles, $sformatf("MBIST with macro %0d inverted", macro));
      reg_expect(REG_MBIST_STATUS, MBIST_DONE | MBIST_FAILED, 16'h0007, $sformatf("MBIST with macro %0d inverted", macro));
      reg_expect(REG_MBIST_FAIL, 16'(1 << macro), 16'h07FF, $sformatf("MBIST with macro %0d inverted: fail bits", macro));
    end

    // START while a datapath soft reset is held
    reg_write(REG_CTRL, CTRL_DP_RST);
    mbist_run(16'h0000, 16'h0000, cycles, "MBIST under a datapath soft reset");
    reg_expect(REG_MBIST_STATUS, MBIST_DONE, 16'h0007, "MBIST under a datapath soft reset");
    reg_expect(REG_MBIST_FAIL, 16'h0000, 16'h07FF, "MBIST under a datapath soft reset: fail bits");
    reg_write(REG_CTRL, 16'h0000);

    // first blocks after MBIST
    poll_status(REG_STATUS, STATUS_CHAN_INIT, 16'h0000, 50000.0, "u_chan initialization after MBIST");
    play_blocks(blocks, "after MBIST");
    check_counters(1'b0, "mbist");
  endtask

  // chip reset in the middle of an MBIST run. Every collar drives its macro's BIST pins until the
  // reset, and u_spec0's expected data is inverted so that its sticky fail bit is set by then.
  localparam int SPEC0_MACRO = 6;

  task automatic run_reset_mbist();
    int reset_cycles[3];
    int blocks;
    realtime start_edge;
    real cycles;
    string what;
    reset_cycles = '{900, 1900, 2700};
    load_case("workload");
    blocks = (expected_blocks > 2) ? 2 : expected_blocks;
    set_watchdog(4.0 * (lines_for_blocks(blocks) * SYM_PERIOD + 6.0 * BLOCK_PERIOD + 2.0 * MBIST_CYCLES * clk_period));
    chip_reset();
    configure();

    foreach (reset_cycles[trial]) begin
      what = $sformatf("chip reset %0d cycles into MBIST", reset_cycles[trial]);
      reg_write(REG_IRQ_ENABLE, IRQ_MBIST_DONE);
      reg_write(REG_MBIST_CTRL, MBIST_INV_EN | 16'(SPEC0_MACRO << 4) | MBIST_START);
      start_edge = last_sck_edge;

      // the run is under way and u_spec0 has failed
      wait_until(start_edge + reset_cycles[trial] * clk_period - 2.0 * FRAME_TIME - 100.0, what);
      reg_expect(REG_MBIST_STATUS, MBIST_BUSY | MBIST_FAILED, 16'h0007, {what, ": MBIST_STATUS before the reset"});
      reg_expect(REG_MBIST_FAIL, 16'(1 << SPEC0_MACRO), 16'h07FF, {what, ": MBIST_FAIL before the reset"});
      wait_until(start_edge + reset_cycles[trial] * clk_period, what);

      chip_reset_assert();
      repeat (24) @(posedge clk);
      check_reset_outputs();
      chip_reset_release();

      // idle memory test and no interrupt, also after the interrupted run would have ended
      reg_expect(REG_ID, CHIP_ID, 16'hFFFF, {what, ": first frame"});
      reg_expect(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, {what, ": MBIST_STATUS"});
      reg_expect(REG_MBIST_FAIL, 16'h0000, 16'hFFFF, {what, ": MBIST_FAIL"});
      reg_expect(REG_MBIST_CTRL, 16'h0000, 16'hFFFF, {what, ": MBIST_CTRL"});
      reg_expect(REG_STATUS, 16'h0000, 16'h003F, {what, ": STATUS"});
      reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, {what, ": IRQ_STATUS"});
      reg_write(REG_IRQ_ENABLE, IRQ_MBIST_DONE);
      if ($realtime < start_edge + (MBIST_CYCLES + 64) * clk_period) begin
        #(start_edge + (MBIST_CYCLES + 64) * clk_period - $realtime);
      end
      if (irq !== 1'b0) begin
        fail({what, ": irq high after the reset"});
      end
      reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h000F, {what, ": IRQ_STATUS once the run would have ended"});
      reg_expect(REG_MBIST_STATUS, 16'h0000, 16'hFFFF, {what, ": MBIST_STATUS once the run would have ended"});

      // blocks through the macros once more
      configure();
      play_blocks(blocks, what);
      check_counters(1'b0, what);
    end

    // whole runs after the last reset
    reg_write(REG_IRQ_STATUS, 16'h000F);
    reg_write(REG_IRQ_ENABLE, IRQ_MBIST_DONE);
    mbist_run(MBIST_INV_EN | 16'(SPEC0_MACRO << 4), 16'h0000, cycles, "MBIST with u_spec0 inverted after a chip reset during MBIST");
    reg_expect(REG_MBIST_STATUS, MBIST_DONE | MBIST_FAILED, 16'h0007, "MBIST with u_spec0 inverted after a chip reset during MBIST");
    reg_expect(REG_MBIST_FAIL, 16'(1 << SPEC0_MACRO), 16'h07FF, "MBIST with u_spec0 inverted after a chip reset during MBIST: fail bits");
    mbist_run(16'h0000, 16'h0000, cycles, "MBIST after a chip reset during MBIST");
    reg_expect(REG_MBIST_STATUS, MBIST_DONE, 16'h0007, "MBIST after a chip reset during MBIST");
    reg_expect(REG_MBIST_FAIL, 16'h0000, 16'h07FF, "MBIST after a chip reset during MBIST: fail bits");
  endtask
