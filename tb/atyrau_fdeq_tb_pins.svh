  // symbol feeder
  int feed_position = 0;
  int feed_end = 0;
  logic [9:0] feed_q = '0;
  realtime line_zero_edge = 0.0;

  // a stream ends at the rising edge that launches the first low sym_valid, and sym_clk
  // stops after the two rising edges that the end needs to reach the core
  localparam int END_EDGES = 2;
  bit stop_at_end = 1'b0;
  int last_valid_line = -1;
  int edges_after_end = -1;

  // block framing at the pins
  bit frame_previous_valid = 1'b0;
  int frame_symbols = 0;
  int frames_complete = 0;
  realtime frame_last_edge[$];

  function automatic void frame_symbol(input logic valid, input realtime edge_time);
    if (valid) begin
      if (!frame_previous_valid) begin
        frame_symbols = 0;
      end
      frame_symbols++;
      if (frame_symbols % BLOCK_SYMBOLS == 0) begin
        frames_complete++;
        frame_last_edge.push_back(edge_time);
      end
    end
    frame_previous_valid = valid;
  endfunction

  always @(posedge sym_clk) begin : launch_i
    logic [31:0] word;
    realtime edge_time;
    edge_time = $realtime;
    #(sym_launch);
    word = '0;
    if (feed_position < feed_end) begin
      if (feed_position == 0) begin
        line_zero_edge = edge_time;
      end
      word = stream_mem[feed_position];
      feed_position++;
    end
    sym_valid = word[21];
    sym_sync = word[20];
    sym_data = word[19:10];
    feed_q = word[9:0];

    // the end of the fed stream
    if (edges_after_end >= 0) begin
      edges_after_end++;
      if (edges_after_end == END_EDGES) begin
        feed_stop();
        sym_clk_hold = 1'b1;
        edges_after_end = -1;
      end
    end else if (stop_at_end && frame_previous_valid && !word[21] && feed_position > last_valid_line) begin
      edges_after_end = 0;
    end
    frame_symbol(word[21], edge_time);
  end

  always @(negedge sym_clk) begin : launch_q
    #(sym_launch);
    sym_data = feed_q;
  end

  // the next line leaves with the next rising edge of sym_clk
  task automatic feed(input int first, input int last);
    feed_position = first;
    feed_end = last;
  endtask

  task automatic feed_stop();
    feed_end = feed_position;
  endtask

  task automatic wait_feed_done();
    while (feed_position < feed_end && !sym_clk_held) begin
      @(posedge sym_clk or posedge sym_clk_held);
    end
    repeat (3) begin
      if (!sym_clk_held) begin
        @(posedge sym_clk or posedge sym_clk_held);
      end
    end
  endtask

  // sym_clk runs again
  task automatic sym_clk_run();
    stop_at_end = 1'b0;
    edges_after_end = -1;
    sym_clk_hold = 1'b0;
    wait (!sym_clk_held);
  endtask

  task automatic wait_lines(input int line);
    while (feed_position < line) begin
      @(posedge sym_clk);
    end
  endtask

  // llr monitor
  bit monitor_on = 1'b0;
  logic previous_llr_clk = 1'b0;
  logic previous_valid = 1'b0;
  logic [9:0] previous_data = '0;
  realtime llr_rise_time = 0.0;
  realtime last_llr_time = 0.0;
  realtime release_time = 0.0;

  logic [9:0] received[MAX_RECEIVED];
  int received_count = 0;
  bit in_burst = 1'b0;
  int burst_count = 0;
  int burst_first[$];
  int burst_length[$];
  realtime burst_start_time[$];
  realtime burst_end_time[$];
  bit burst_cut[$];

  int llr_edges = 0;
  realtime llr_last_edge = 0.0;
  int edges_since_release = 0;

  function automatic void close_burst(input bit cut);
    if (in_burst) begin
      in_burst = 1'b0;
      burst_length.push_back(received_count - burst_first[burst_count]);
      burst_end_time.push_back(last_llr_time);
      burst_cut.push_back(cut);
      burst_count++;
    end
  endfunction

  function automatic void take_sample(input logic valid, input logic [9:0] data, input realtime edge_time);
    if (valid) begin
      if (!in_burst) begin
        in_burst = 1'b1;
        burst_first.push_back(received_count);
        burst_start_time.push_back(edge_time);
      end
      if (received_count < MAX_RECEIVED) begin
        received[received_count] = data;
        received_count++;
      end else begin
        fail("received LLR store is full");
      end
      last_llr_time = edge_time;
    end else begin
      close_burst(1'b0);
    end
  endfunction

  always @(posedge llr_clk) begin
    llr_rise_time = $realtime;
  end

  // llr_clk phases
  always @(posedge clk) begin
    if (monitor_on && llr_edges == 0) begin
      edges_since_release++;
    end
  end

  // the core leaves reset two or three clk edges after rst_n rises, and llr_clk rises on the next
  always @(llr_clk) begin
    if (monitor_on) begin
      if (llr_edges == 0 && (llr_clk !== 1'b1 || edges_since_release < 3 || edges_since_release > 4)) begin
        fail($sformatf("llr_clk first moves to %b on clk edge %0d after the chip reset", llr_clk, edges_since_release));
      end
      if (llr_edges > 0) begin
        if ($realtime - llr_last_edge < 4.0 * clk_period - 0.01 || $realtime - llr_last_edge > 4.0 * clk_period + 0.01) begin
          fail($sformatf("llr_clk phase of %0.3f ns, expected four core cycles", $realtime - llr_last_edge));
        end
      end
      llr_edges++;
      llr_last_edge = $realtime;
    end
  end

  always @(negedge clk) begin : pin_monitor
    logic rose;
    if (monitor_on) begin
      rose = (llr_clk === 1'b1) && (previous_llr_clk === 1'b0);

      // the multicycle path of the llr outputs relies on this
      if (!rose && ({llr_valid, llr_data} !== {previous_valid, previous_data})) begin
        fail("llr_valid or llr_data changed on a core edge that did not raise llr_clk");
      end
      if (rose) begin
        take_sample(previous_valid, previous_data, llr_rise_time);
      end

      if (llr_edges == 0 && $realtime - release_time > 40.0 * clk_period) begin
        fail("llr_clk does not run after the chip reset");
        llr_edges = 1;
        llr_last_edge = $realtime;
      end
      if (llr_edges > 0 && $realtime - llr_last_edge > 4.5 * clk_period) begin
        fail("llr_clk stopped");
        llr_last_edge = $realtime;
      end
      if (llr_valid === 1'b0 && llr_data !== 10'h000) begin
        fail("llr_data is not zero while llr_valid is low");
      end
      if (scan_out !== 4'b0000) begin
        fail($sformatf("scan_out is %b outside test mode", scan_out));
      end
      if (spi_csn && spi_miso !== 1'b0) begin
        fail("spi_miso is not low between frames");
      end
      if ($isunknown({llr_clk, llr_valid, llr_data, irq})) begin
        fail("unknown value on the llr or irq pins");
      end
    end
    previous_llr_clk = llr_clk;
    previous_valid = llr_valid;
    previous_data = llr_data;
  end

  task automatic wait_bursts(input int count, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (burst_count < count && $realtime < limit) begin
      #(4.0 * clk_period);
    end
    if (burst_count < count) begin
      fail($sformatf("%s: %0d bursts after %0.0f ns, expected %0d", what, burst_count, timeout_ns, count));
    end
  endtask

  // wait without a new burst
  task automatic expect_quiet(input real span_ns, input string what);
    int bursts_before;
    bursts_before = burst_count;
    #(span_ns);
    if (burst_count != bursts_before || in_burst) begin
      fail($sformatf("%s: unexpected burst", what));
    end
  endtask

  // chip reset, a little after a clk edge
  task automatic chip_reset_assert();
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    monitor_on = 1'b0;
    close_burst(1'b1);
  endtask

  task automatic check_reset_outputs();
    if (llr_clk !== 1'b0 || llr_valid !== 1'b0 || llr_data !== 10'h000 || irq !== 1'b0 || spi_miso !== 1'b0 || scan_out !== 4'b0000) begin
      fail($sformatf("outputs in reset: llr_clk %b llr_valid %b llr_data %h irq %b spi_miso %b scan_out %b", llr_clk, llr_valid, llr_data, irq, spi_miso, scan_out));
    end
  endtask

  task automatic chip_reset_release();
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    release_time = $realtime;
    llr_edges = 0;
    edges_since_release = 0;
    previous_llr_clk = llr_clk;
    previous_valid = llr_valid;
    previous_data = llr_data;
    monitor_on = 1'b1;
  endtask

  task automatic chip_reset();
    feed_stop();
    chip_reset_assert();
    repeat (24) @(posedge clk);
    check_reset_outputs();
    chip_reset_release();
  endtask

  // spi host, mode 0; mosi and csn change shortly after a rising edge of spi_sck
  localparam real CSN_LEAD = 40.0;
  localparam real HOST_DELAY = 5.0;
  localparam real CSN_RELEASE = 15.0;
  realtime last_sck_edge = 0.0;
  real csn_lead = CSN_LEAD;
  real frame_gap = SCK_PERIOD;

  task automatic spi_frame(input logic [31:0] frame_out, input int edges, input real release_ns, output logic [31:0] frame_in);
    frame_in = '0;
    spi_mosi = frame_out[31];
    spi_csn = 1'b0;
    #(csn_lead);
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      frame_in = {frame_in[30:0], spi_miso};
      spi_sck = 1'b1;
      last_sck_edge = $realtime;
      if (bit_index == edges - 1) begin
        #(release_ns);
        spi_csn = 1'b1;
        spi_mosi = 1'b0;
        #(SCK_PERIOD / 2.0 - release_ns);
        spi_sck = 1'b0;
      end else begin
        #(HOST_DELAY);
        spi_mosi = (bit_index < 31) ? frame_out[30 - bit_index] : 1'b1;
        #(SCK_PERIOD / 2.0 - HOST_DELAY);
        spi_sck = 1'b0;
        #(SCK_PERIOD / 2.0);
      end
    end
    #(frame_gap);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] frame_in;
    spi_frame({1'b0, address, 8'h00, value}, 32, CSN_RELEASE, frame_in);
    if (frame_in !== '0) begin
      fail($sformatf("spi_miso not low during a write to 0x%02h: %08h", address, frame_in));
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] frame_in;
    spi_frame({1'b1, address, 8'h00, 16'h0000}, 32, CSN_RELEASE, frame_in);
    if (frame_in[31:16] !== '0) begin
      fail($sformatf("spi_miso not low before the read data of 0x%02h: %04h", address, frame_in[31:16]));
    end
    value = frame_in[15:0];
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h under mask %04h", what, address, value, expected, mask));
    end
  endtask

  task automatic read_counter(input logic [6:0] low_address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(low_address, low);
    reg_read(low_address + 7'd1, high);
    value = {high, low};
  endtask

  task automatic poll_status(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected, input real timeout_ns, input string what);
    logic [15:0] value;
    realtime limit;
    limit = $realtime + timeout_ns;
    reg_read(address, value);
    while ((value & mask) !== expected && $realtime < limit) begin
      #(1000.0);
      reg_read(address, value);
    end
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: register 0x%02h still %04h after %0.0f ns", what, address, value, timeout_ns));
    end
  endtask
