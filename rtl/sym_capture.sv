module sym_capture (
  // symbol domain
  input  logic        clk_sym,
  input  logic        sym_rst_n,
  input  logic        sym_valid,
  input  logic        sym_sync,
  input  logic [9:0]  sym_data,

  // core side
  input  logic        clk,
  input  logic        clk_cap,
  input  logic        core_rst_n,
  input  logic        cap_rst_n,
  input  logic        dp_restart,

  // sequencer
  output logic        blk_ready,
  output logic        blk_zero_hist,
  output logic [6:0]  blk_fut_count,
  output logic [2:0]  blk_ring_base,
  output logic [8:0]  blk_sync_start,
  output logic [8:0]  blk_sync_len,
  input  logic        blk_accept,
  output logic        chain_break,
  input  logic        f0_done,

  // ring read port
  input  logic        ring_rd_req,
  input  logic [7:0]  ring_rd_addr0,
  input  logic [7:0]  ring_rd_addr1,
  output logic        ring_rd_gnt,
  output logic [63:0] ring_rd_data0,
  output logic [63:0] ring_rd_data1,

  // clock enable, status and events
  output logic        en_cap_req,
  output logic        stream_active,
  output logic        drop_pulse,
  output logic        fifo_overflow,

  input  logic [18:0] bist_bus,
  output logic [1:0]  bist_fail
);

  logic        entry_valid;
  logic [22:0] entry;

  cap_ddr_input u_ddr_input (
    .clk_sym     (clk_sym),
    .sym_rst_n   (sym_rst_n),
    .sym_valid   (sym_valid),
    .sym_sync    (sym_sync),
    .sym_data    (sym_data),
    .entry_valid (entry_valid),
    .entry       (entry)
  );

  logic        read_valid;
  logic [22:0] read_entry;

  // the writer takes a sample every cycle, so the fifo never waits on the core side
  cap_fifo u_fifo (
    .clk_sym     (clk_sym),
    .sym_rst_n   (sym_rst_n),
    .write_valid (entry_valid),
    .write_entry (entry),
    .clk         (clk),
    .cap_rst_n   (cap_rst_n),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .overflow    (fifo_overflow)
  );

  logic       write_sample;
  logic [9:0] write_position;
  logic       write_flush;
  logic       write_pending;

  cap_framing u_framing (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .dp_restart     (dp_restart),
    .pop            (read_valid),
    .entry_start    (read_entry[22]),
    .entry_end      (read_entry[21]),
    .entry_sync     (read_entry[20]),
    .write_sample   (write_sample),
    .write_position (write_position),
    .write_flush    (write_flush),
    .blk_ready      (blk_ready),
    .blk_zero_hist  (blk_zero_hist),
    .blk_fut_count  (blk_fut_count),
    .blk_ring_base  (blk_ring_base),
    .blk_sync_start (blk_sync_start),
    .blk_sync_len   (blk_sync_len),
    .blk_accept     (blk_accept),
    .chain_break    (chain_break),
    .f0_done        (f0_done),
    .drop_pulse     (drop_pulse),
    .stream_active  (stream_active)
  );

  logic        cap0_req;
  logic        cap0_we;
  logic [7:0]  cap0_addr;
  logic        cap1_req;
  logic        cap1_we;
  logic [7:0]  cap1_addr;
  logic [63:0] cap_wdata;

  cap_ring_writer u_ring_writer (
    .clk_cap        (clk_cap),
    .cap_rst_n      (cap_rst_n),
    .write_sample   (write_sample),
    .write_position (write_position),
    .sample         (read_entry[20:0]),
    .write_flush    (write_flush),
    .write_pending  (write_pending),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_addr0  (ring_rd_addr0),
    .ring_rd_addr1  (ring_rd_addr1),
    .ring_rd_gnt    (ring_rd_gnt),
    .cap0_req       (cap0_req),
    .cap0_we        (cap0_we),
    .cap0_addr      (cap0_addr),
    .cap1_req       (cap1_req),
    .cap1_we        (cap1_we),
    .cap1_addr      (cap1_addr),
    .cap_wdata      (cap_wdata)
  );

  assign en_cap_req = read_valid | write_pending;

  // sample ring
  // the wrappers take the chip reset, so a capture soft reset keeps the collars' fail bits
  sram_1p256x64 #(
    .COLLAR_ID (0)
  ) u_cap0 (
    .clk       (clk_cap),
    .rst_n     (core_rst_n),
    .req       (cap0_req),
    .we        (cap0_we),
    .addr      (cap0_addr),
    .wdata     (cap_wdata),
    .bmask     ({64{1'b1}}),
    .rdata     (ring_rd_data0),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  sram_1p256x64 #(
    .COLLAR_ID (1)
  ) u_cap1 (
    .clk       (clk_cap),
    .rst_n     (core_rst_n),
    .req       (cap1_req),
    .we        (cap1_we),
    .addr      (cap1_addr),
    .wdata     (cap_wdata),
    .bmask     ({64{1'b1}}),
    .rdata     (ring_rd_data1),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

endmodule
