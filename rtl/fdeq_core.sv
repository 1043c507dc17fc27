module fdeq_core #(
  parameter int NUM_MULT = 2
) (
  input  logic       clk,
  input  logic       sym_clk,
  input  logic       spi_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       sym_valid,
  input  logic       sym_sync,
  input  logic [9:0] sym_data,
  output logic       llr_clk,
  output logic       llr_valid,
  output logic [9:0] llr_data,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq
);

  // resets
  logic core_rst_n;
  logic cap_rst_n;
  logic dp_rst_n;
  logic sym_rst_n;
  logic cap_soft_reset;
  logic dp_soft_reset;
  logic mbist_busy;

  reset_control u_reset_control (
    .clk            (clk),
    .sym_clk        (sym_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cap_soft_reset (cap_soft_reset),
    .dp_soft_reset  (dp_soft_reset),
    .mbist_busy     (mbist_busy),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .dp_rst_n       (dp_rst_n),
    .sym_rst_n      (sym_rst_n)
  );

  // clock branches
  logic en_eng;
  logic en_bin;
  logic en_soft;
  logic en_fmt;
  logic en_cap;
  logic en_cap_req;
  logic mbist_start;
  logic clk_eng;
  logic clk_bin;
  logic clk_soft;
  logic clk_cap;
  logic clk_fmt;
  logic clk_bist;
  logic eng_gate_enable;
  logic bin_gate_enable;
  logic soft_gate_enable;
  logic cap_gate_enable;
  logic fmt_gate_enable;
  logic bist_gate_enable;

  // each branch also runs while its reset is asserted. A reset that is already low when simulation
  // starts has no falling edge, so the flops of a closed branch would otherwise keep their start values.
  assign eng_gate_enable = en_eng | mbist_busy | ~dp_rst_n;
  assign bin_gate_enable = en_bin | mbist_busy | ~dp_rst_n;
  assign soft_gate_enable = en_soft | mbist_busy | ~dp_rst_n;
  assign cap_gate_enable = en_cap | en_cap_req | mbist_busy | ~cap_rst_n;
  assign fmt_gate_enable = en_fmt | mbist_busy | ~dp_rst_n;

  // the controller must see its own start pulse while the branch is still closed
  assign bist_gate_enable = mbist_busy | mbist_start | ~core_rst_n;

  clk_gate u_cg_eng (
    .clk         (clk),
    .enable      (eng_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_eng)
  );

  clk_gate u_cg_bin (
    .clk         (clk),
    .enable      (bin_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_bin)
  );

  clk_gate u_cg_soft (
    .clk         (clk),
    .enable      (soft_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_soft)
  );

  clk_gate u_cg_cap (
    .clk         (clk),
    .enable      (cap_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_cap)
  );

  clk_gate u_cg_fmt (
    .clk         (clk),
    .enable      (fmt_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_fmt)
  );

  clk_gate u_cg_bist (
    .clk         (clk),
    .enable      (bist_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_bist)
  );

  // memory test bus
  logic [18:0] bist_bus;
  logic [1:0]  cap_bist_fail;
  logic [3:0]  eng_bist_fail;
  logic [2:0]  bin_bist_fail;
  logic [1:0]  soft_bist_fail;
  logic [10:0] mbist_fail_bits;
  logic [3:0]  mbist_invert_select;
  logic        mbist_invert_enable;
  logic        mbist_done;
  logic        mbist_fail;
  logic        mbist_done_pulse;

  assign mbist_fail_bits = {soft_bist_fail, bin_bist_fail, eng_bist_fail, cap_bist_fail};

  mbist #(
    .NUM_COLLARS (11)
  ) u_mbist (
    .clk           (clk_bist),
    .rst_n         (core_rst_n),
    .start         (mbist_start),
    .invert_select (mbist_invert_select),
    .invert_enable (mbist_invert_enable),
    .collar_fail   (mbist_fail_bits),
    .bist_bus      (bist_bus),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .done_pulse    (mbist_done_pulse)
  );

  // register file
  logic        stream_active;
  logic        engine_busy;
  logic        engine_cycle;
  logic        slot_a_used;
  logic        slot_b_used;
  logic        init_busy;
  logic        block_done;
  logic        drop_pulse;
  logic        fifo_overflow;
  logic [15:0] chan_init;
  logic [15:0] noise_var;
  logic [15:0] lms_step;
  logic [15:0] llr_scale;

  spi_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .spi_clk             (spi_clk),
    .spi_rst_n           (rst_n),
    .test_mode           (test_mode),
    .spi_csn             (spi_csn),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .stream_active       (stream_active),
    .engine_busy         (engine_busy),
    .engine_cycle        (engine_cycle),
    .slot_a_busy         (slot_a_used),
    .slot_b_busy         (slot_b_used),
    .chan_init_busy      (init_busy),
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

  // sequencer and capture
  logic       blk_ready;
  logic       blk_zero_hist;
  logic [6:0] blk_fut_count;
  logic [2:0] blk_ring_base;
  logic [8:0] blk_sync_start;
  logic [8:0] blk_sync_len;
  logic       blk_accept;
  logic       chain_break;
  logic       f0_done;

  // sequencer and units
  logic        eng_start;
  logic [1:0]  eng_op;
  logic        eng_slot;
  logic [2:0]  eng_ring_base;
  logic        eng_zero_hist;
  logic [6:0]  eng_fut_count;
  logic        eng_write_tail;
  logic        eng_last_pass;
  logic        eng_done;
  logic        x_active;
  logic        x_start;
  logic        x_slot;
  logic        x_first;
  logic [10:0] x_vbar;
  logic        x_done;
  logic        init_start;
  logic        init_done;
  logic        siso_start;
  logic        siso_slot;
  logic        siso_last_pass;
  logic [8:0]  siso_sync_start;
  logic [8:0]  siso_sync_len;
  logic        siso_done;
  logic [9:0]  siso_vbar;
  logic        fmt_start;
  logic        fmt_slot;
  logic [8:0]  fmt_sync_start;
  logic [8:0]  fmt_sync_len;
  logic        fmt_done;

  pass_sequencer #(
    .NUM_MULT (NUM_MULT)
  ) u_sequencer (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .blk_ready       (blk_ready),
    .blk_zero_hist   (blk_zero_hist),
    .blk_fut_count   (blk_fut_count),
    .blk_ring_base   (blk_ring_base),
    .blk_sync_start  (blk_sync_start),
    .blk_sync_len    (blk_sync_len),
    .blk_accept      (blk_accept),
    .chain_break     (chain_break),
    .f0_done         (f0_done),
    .eng_start       (eng_start),
    .eng_op          (eng_op),
    .eng_slot        (eng_slot),
    .eng_ring_base   (eng_ring_base),
    .eng_zero_hist   (eng_zero_hist),
    .eng_fut_count   (eng_fut_count),
    .eng_write_tail  (eng_write_tail),
    .eng_last_pass   (eng_last_pass),
    .eng_done        (eng_done),
    .x_active        (x_active),
    .x_start         (x_start),
    .x_slot          (x_slot),
    .x_first         (x_first),
    .x_vbar          (x_vbar),
    .x_done          (x_done),
    .init_start      (init_start),
    .init_done       (init_done),
    .siso_start      (siso_start),
    .siso_slot       (siso_slot),
    .siso_last_pass  (siso_last_pass),
    .siso_sync_start (siso_sync_start),
    .siso_sync_len   (siso_sync_len),
    .siso_done       (siso_done),
    .siso_vbar       (siso_vbar),
    .fmt_start       (fmt_start),
    .fmt_slot        (fmt_slot),
    .fmt_sync_start  (fmt_sync_start),
    .fmt_sync_len    (fmt_sync_len),
    .fmt_done        (fmt_done),
    .en_eng          (en_eng),
    .en_bin          (en_bin),
    .en_soft         (en_soft),
    .en_fmt          (en_fmt),
    .en_cap          (en_cap),
    .engine_busy     (engine_busy),
    .slot_a_used     (slot_a_used),
    .slot_b_used     (slot_b_used),
    .init_busy       (init_busy),
    .engine_cycle    (engine_cycle),
    .block_done      (block_done)
  );

  // ring read port
  logic        dp_restart;
  logic        ring_rd_req;
  logic [7:0]  ring_rd_addr0;
  logic [7:0]  ring_rd_addr1;
  logic        ring_rd_gnt;
  logic [63:0] ring_rd_data0;
  logic [63:0] ring_rd_data1;

  assign dp_restart = ~dp_rst_n;

  sym_capture u_capture (
    .clk_sym        (sym_clk),
    .sym_rst_n      (sym_rst_n),
    .sym_valid      (sym_valid),
    .sym_sync       (sym_sync),
    .sym_data       (sym_data),
    .clk            (clk),
    .clk_cap        (clk_cap),
    .core_rst_n     (core_rst_n),
    .cap_rst_n      (cap_rst_n),
    .dp_restart     (dp_restart),
    .blk_ready      (blk_ready),
    .blk_zero_hist  (blk_zero_hist),
    .blk_fut_count  (blk_fut_count),
    .blk_ring_base  (blk_ring_base),
    .blk_sync_start (blk_sync_start),
    .blk_sync_len   (blk_sync_len),
    .blk_accept     (blk_accept),
    .chain_break    (chain_break),
    .f0_done        (f0_done),
    .ring_rd_req    (ring_rd_req),
    .ring_rd_addr0  (ring_rd_addr0),
    .ring_rd_addr1  (ring_rd_addr1),
    .ring_rd_gnt    (ring_rd_gnt),
    .ring_rd_data0  (ring_rd_data0),
    .ring_rd_data1  (ring_rd_data1),
    .en_cap_req     (en_cap_req),
    .stream_active  (stream_active),
    .drop_pulse     (drop_pulse),
    .fifo_overflow  (fifo_overflow),
    .bist_bus       (bist_bus),
    .bist_fail      (cap_bist_fail)
  );

  // engine, soft port and bank port
  logic         es_req;
  logic         es_we;
  logic         es_slot;
  logic [7:0]   es_addr;
  logic [31:0]  es_wdata;
  logic [31:0]  es_bmask;
  logic         es_gnt;
  logic [31:0]  es_rdata;
  logic         xb_phase;
  logic         xb_rd_en;
  logic [7:0]   xb_rd_addr;
  logic         xb_wr_en;
  logic [7:0]   xb_wr_addr;
  logic [127:0] xb_wr_data;
  logic [127:0] xb_rd_data;

  fft_engine #(
    .NUM_MULT (NUM_MULT)
  ) u_engine (
    .clk            (clk_eng),
    .rst_n          (dp_rst_n),
    .core_rst_n     (core_rst_n),
    .eng_start      (eng_start),
    .eng_op         (eng_op),
    .eng_slot       (eng_slot),
    .eng_ring_base  (eng_ring_base),
    .eng_zero_hist  (eng_zero_hist),
    .eng_fut_count  (eng_fut_count),
    .eng_write_tail (eng_write_tail),
    .eng_last_pass  (eng_last_pass),
    .eng_done       (eng_done),
    // verilator lint_off PINCONNECTEMPTY
    .eng_busy       (),
    // verilator lint_on PINCONNECTEMPTY
    .ring_rd_req    (ring_rd_req),
    .ring_rd_addr0  (ring_rd_addr0),
    .ring_rd_addr1  (ring_rd_addr1),
    .ring_rd_gnt    (ring_rd_gnt),
    .ring_rd_data0  (ring_rd_data0),
    .ring_rd_data1  (ring_rd_data1),
    .es_req         (es_req),
    .es_we          (es_we),
    .es_slot        (es_slot),
    .es_addr        (es_addr),
    .es_wdata       (es_wdata),
    .es_bmask       (es_bmask),
    .es_gnt         (es_gnt),
    .es_rdata       (es_rdata),
    .x_active       (x_active),
    .xb_phase       (xb_phase),
    .xb_rd_en       (xb_rd_en),
    .xb_rd_addr     (xb_rd_addr),
    .xb_wr_en       (xb_wr_en),
    .xb_wr_addr     (xb_wr_addr),
    .xb_wr_data     (xb_wr_data),
    .xb_rd_data     (xb_rd_data),
    .bist_bus       (bist_bus),
    .bist_fail      (eng_bist_fail)
  );

  bin_unit u_bin (
    .clk        (clk_bin),
    .rst_n      (dp_rst_n),
    .mem_rst_n  (core_rst_n),
    .x_start    (x_start),
    .x_slot     (x_slot),
    .x_first    (x_first),
    .x_vbar     (x_vbar),
    .x_done     (x_done),
    .init_start (init_start),
    .init_done  (init_done),
    .chan_init  (chan_init),
    .noise_var  (noise_var),
    .lms_step   (lms_step),
    .xb_phase   (xb_phase),
    .xb_rd_en   (xb_rd_en),
    .xb_rd_addr (xb_rd_addr),
    .xb_wr_en   (xb_wr_en),
    .xb_wr_addr (xb_wr_addr),
    .xb_wr_data (xb_wr_data),
    .xb_rd_data (xb_rd_data),
    .bist_bus   (bist_bus),
    .bist_fail  (bin_bist_fail)
  );

  // SISO decoder and formatter port
  logic        fs_req;
  logic        fs_slot;
  logic [7:0]  fs_addr;
  logic        fs_gnt;
  logic [31:0] fs_rdata;

  siso_decoder u_siso (
    .clk             (clk_soft),
    .rst_n           (dp_rst_n),
    .mem_rst_n       (core_rst_n),
    .siso_start      (siso_start),
    .siso_slot       (siso_slot),
    .siso_last_pass  (siso_last_pass),
    .siso_sync_start (siso_sync_start),
    .siso_sync_len   (siso_sync_len),
    .siso_done       (siso_done),
    .siso_vbar       (siso_vbar),
    .llr_scale       (llr_scale),
    .es_req          (es_req),
    .es_we           (es_we),
    .es_slot         (es_slot),
    .es_addr         (es_addr),
    .es_wdata        (es_wdata),
    .es_bmask        (es_bmask),
    .es_gnt          (es_gnt),
    .es_rdata        (es_rdata),
    .fs_req          (fs_req),
    .fs_slot         (fs_slot),
    .fs_addr         (fs_addr),
    .fs_gnt          (fs_gnt),
    .fs_rdata        (fs_rdata),
    .bist_bus        (bist_bus),
    .bist_fail       (soft_bist_fail)
  );

  // LLR output
  logic llr_launch;

  clk_div8 u_llr_divider (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .llr_clk    (llr_clk),
    .llr_launch (llr_launch)
  );

  llr_formatter u_formatter (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .clk_fmt        (clk_fmt),
    .rst_n          (dp_rst_n),
    .llr_rise       (llr_launch),
    .fmt_start      (fmt_start),
    .fmt_slot       (fmt_slot),
    .fmt_sync_start (fmt_sync_start),
    .fmt_sync_len   (fmt_sync_len),
    .fmt_done       (fmt_done),
    .fs_req         (fs_req),
    .fs_slot        (fs_slot),
    .fs_addr        (fs_addr),
    .fs_gnt         (fs_gnt),
    .fs_rdata       (fs_rdata),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data)
  );

endmodule
