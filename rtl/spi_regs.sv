module spi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        stream_active,
  input  logic        engine_busy,
  input  logic        engine_cycle,
  input  logic        slot_a_busy,
  input  logic        slot_b_busy,
  input  logic        chan_init_busy,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [10:0] mbist_fail_bits,

  input  logic        block_done,
  input  logic        drop_pulse,
  input  logic        mbist_done_pulse,
  input  logic        fifo_overflow,

  output logic        cap_soft_reset,
  output logic        dp_soft_reset,
  output logic        mbist_start,
  output logic [3:0]  mbist_invert_select,
  output logic        mbist_invert_enable,
  output logic [15:0] chan_init,
  output logic [15:0] noise_var,
  output logic [15:0] lms_step,
  output logic [15:0] llr_scale,
  output logic        irq
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_MBIST_CTRL = 7'h03;
  localparam logic [6:0] ADDR_MBIST_STATUS = 7'h04;
  localparam logic [6:0] ADDR_MBIST_FAIL = 7'h05;
  localparam logic [6:0] ADDR_CHAN_INIT = 7'h06;
  localparam logic [6:0] ADDR_NOISE_VAR = 7'h07;
  localparam logic [6:0] ADDR_LMS_STEP = 7'h08;
  localparam logic [6:0] ADDR_LLR_SCALE = 7'h09;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h0a;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h0b;
  localparam logic [6:0] ADDR_BLOCK_CNT_LO = 7'h0c;
  localparam logic [6:0] ADDR_BLOCK_CNT_HI = 7'h0d;
  localparam logic [6:0] ADDR_DROP_CNT = 7'h0e;
  localparam logic [6:0] ADDR_BUSY_CNT_LO = 7'h0f;
  localparam logic [6:0] ADDR_BUSY_CNT_HI = 7'h10;

  localparam logic [15:0] CHIP_ID = 16'hfde0;

  // shift logic on the SPI clock
  logic        write_toggle;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic        read_toggle;
  logic [6:0]  read_addr;
  logic        read_ack_toggle;
  logic [15:0] read_data;

  spi_slave u_slave (
    .spi_clk         (spi_clk),
    .rst_n           (spi_rst_n),
    .test_mode       (test_mode),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .write_toggle    (write_toggle),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .read_toggle     (read_toggle),
    .read_addr       (read_addr),
    .read_ack_toggle (read_ack_toggle),
    .read_data       (read_data)
  );

  // requests into the core clock
  logic [1:0] request_sync;
  logic       write_seen;
  logic       read_seen;
  logic       write_strobe;
  logic       read_strobe;

  sync_2ff #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({read_toggle, write_toggle}),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= request_sync[0];
      read_seen <= request_sync[1];
    end
  end

  assign write_strobe = request_sync[0] ^ write_seen;
  assign read_strobe = request_sync[1] ^ read_seen;

  // write decode
  logic write_ctrl;
  logic write_mbist_ctrl;
  logic write_chan_init;
  logic write_noise_var;
  logic write_lms_step;
  logic write_llr_scale;
  logic write_irq_enable;
  logic write_irq_status;
  logic clear_block_count;
  logic clear_drop_count;
  logic clear_busy_count;

  assign write_ctrl = write_strobe & (write_addr == ADDR_CTRL);
  assign write_mbist_ctrl = write_strobe & (write_addr == ADDR_MBIST_CTRL);
  assign write_chan_init = write_strobe & (write_addr == ADDR_CHAN_INIT);
  assign write_noise_var = write_strobe & (write_addr == ADDR_NOISE_VAR);
  assign write_lms_step = write_strobe & (write_addr == ADDR_LMS_STEP);
  assign write_llr_scale = write_strobe & (write_addr == ADDR_LLR_SCALE);
  assign write_irq_enable = write_strobe & (write_addr == ADDR_IRQ_ENABLE);
  assign write_irq_status = write_strobe & (write_addr == ADDR_IRQ_STATUS);
  assign clear_block_count = write_strobe & (write_addr == ADDR_BLOCK_CNT_LO);
  assign clear_drop_count = write_strobe & (write_addr == ADDR_DROP_CNT);
  assign clear_busy_count = write_strobe & (write_addr == ADDR_BUSY_CNT_LO);

  // control registers
  logic [3:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_soft_reset <= 1'b0;
      dp_soft_reset <= 1'b0;
      mbist_start <= 1'b0;
      mbist_invert_select <= 4'd0;
      mbist_invert_enable <= 1'b0;
      chan_init <= 16'h2000;
      noise_var <= 16'h0100;
      lms_step <= 16'h0400;
      llr_scale <= 16'h0800;
      irq_enable <= 4'd0;
    end else begin
      mbist_start <= write_mbist_ctrl & write_data[0];
      if (write_ctrl) begin
        cap_soft_reset <= write_data[0];
        dp_soft_reset <= write_data[1];
      end
      if (write_mbist_ctrl) begin
        mbist_invert_select <= write_data[7:4];
        mbist_invert_enable <= write_data[8];
      end
      if (write_chan_init) begin
        chan_init <= write_data;
      end
      if (write_noise_var) begin
        noise_var <= write_data;
      end
      if (write_lms_step) begin
        lms_step <= write_data;
      end
      if (write_llr_scale) begin
        llr_scale <= write_data;
      end
      if (write_irq_enable) begin
        irq_enable <= write_data[3:0];
      end
    end
  end

  // interrupt status, a set wins over a clear in the same cycle
  logic [3:0] irq_status;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set = {fifo_overflow, mbist_done_pulse, drop_pulse, block_done};
  assign irq_clear = write_irq_status ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // counters, a clear wins over a count in the same cycle
  logic [31:0] block_count;
  logic [15:0] drop_count;
  logic [31:0] busy_count;
  logic [15:0] block_count_high;
  logic [15:0] busy_count_high;
  logic        read_block_count_low;
  logic        read_busy_count_low;

  assign read_block_count_low = read_strobe & (read_addr == ADDR_BLOCK_CNT_LO);
  assign read_busy_count_low = read_strobe & (read_addr == ADDR_BUSY_CNT_LO);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 32'd0;
      drop_count <= 16'd0;
      busy_count <= 32'd0;
    end else begin
      if (clear_block_count) begin
        block_count <= 32'd0;
      end else if (block_done) begin
        block_count <= block_count + 32'd1;
      end
      if (clear_drop_count) begin
        drop_count <= 16'd0;
      end else if (drop_pulse) begin
        drop_count <= drop_count + 16'd1;
      end
      if (clear_busy_count) begin
        busy_count <= 32'd0;
      end else if (engine_cycle) begin
        busy_count <= busy_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count_high <= 16'd0;
      busy_count_high <= 16'd0;
    end else begin
      if (read_block_count_low) begin
        block_count_high <= block_count[31:16];
      end
      if (read_busy_count_low) begin
        busy_count_high <= busy_count[31:16];
      end
    end
  end

  // read mux
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (read_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {14'd0, dp_soft_reset, cap_soft_reset};
      ADDR_STATUS: read_value = {10'd0, chan_init_busy, mbist_busy, slot_b_busy, slot_a_busy,
                                 engine_busy, stream_active};
      ADDR_MBIST_CTRL: read_value = {7'd0, mbist_invert_enable, mbist_invert_select, 4'd0};
      ADDR_MBIST_STATUS: read_value = {13'd0, mbist_fail, mbist_done, mbist_busy};
      ADDR_MBIST_FAIL: read_value = {5'd0, mbist_fail_bits};
      ADDR_CHAN_INIT: read_value = chan_init;
      ADDR_NOISE_VAR: read_value = noise_var;
      ADDR_LMS_STEP: read_value = lms_step;
      ADDR_LLR_SCALE: read_value = llr_scale;
      ADDR_IRQ_ENABLE: read_value = {12'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {12'd0, irq_status};
      ADDR_BLOCK_CNT_LO: read_value = block_count[15:0];
      ADDR_BLOCK_CNT_HI: read_value = block_count_high;
      ADDR_DROP_CNT: read_value = drop_count;
      ADDR_BUSY_CNT_LO: read_value = busy_count[15:0];
      ADDR_BUSY_CNT_HI: read_value = busy_count_high;
      default: read_value = 16'd0;
    endcase
  end

  // read data is held for the SPI clock until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
      read_ack_toggle <= 1'b0;
    end else if (read_strobe) begin
      read_data <= read_value;
      read_ack_toggle <= ~read_ack_toggle;
    end
  end

endmodule
