module cap_fifo (
  input  logic        clk_sym,
  input  logic        sym_rst_n,
  input  logic        write_valid,
  input  logic [22:0] write_entry,

  input  logic        clk,
  input  logic        cap_rst_n,
  output logic        read_valid,
  output logic [22:0] read_entry,
  output logic        overflow
);

  logic [22:0] storage [16];
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_sync;

  // write side
  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_gray_sync;
  logic       full;
  logic       push;
  logic       restart_pending;
  logic       overflow_toggle;

  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign push = write_valid & ~full;

  // after a lost entry the next symbol opens a new stream, so the core never frames across the gap
  // a run of lost entries toggles the event once and reaches the core as one pulse
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
      restart_pending <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (push) begin
        write_binary <= write_binary + 5'd1;
        write_gray <= (write_binary + 5'd1) ^ ((write_binary + 5'd1) >> 1);
        restart_pending <= 1'b0;
      end
      if (write_valid && full) begin
        restart_pending <= 1'b1;
      end
      if (write_valid && full && !restart_pending) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  always_ff @(posedge clk_sym) begin
    if (push) begin
      storage[write_binary[3:0]] <= {write_entry[22] | (restart_pending & ~write_entry[21]), write_entry[21:0]};
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (clk_sym),
    .rst_n (sym_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // read side, taking every entry into an output register as soon as it is seen
  logic not_empty;

  assign not_empty = read_gray != write_gray_sync;

  always_ff @(posedge clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      read_valid <= 1'b0;
      read_entry <= 23'd0;
    end else begin
      read_valid <= not_empty;
      if (not_empty) begin
        read_binary <= read_binary + 5'd1;
        read_gray <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
        read_entry <= storage[read_binary[3:0]];
      end
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (cap_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // overflow event into the core clock
  logic overflow_sync;
  logic overflow_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (cap_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow <= overflow_sync ^ overflow_seen;
    end
  end

  // at 10.76 MHz the core side drains every entry long before the sixteenth arrives
  no_overflow: assert property (@(posedge clk_sym) !(write_valid && full));

endmodule
