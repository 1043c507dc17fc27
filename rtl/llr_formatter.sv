module llr_formatter (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        clk_fmt,
  input  logic        rst_n,
  input  logic        fmt_start,
  input  logic        fmt_slot,
  input  logic [8:0]  fmt_sync_start,
  input  logic [8:0]  fmt_sync_len,
  output logic        fmt_done,
  input  logic        llr_rise,
  output logic        fs_req,
  output logic        fs_slot,
  output logic [7:0]  fs_addr,
  input  logic        fs_gnt,
  input  logic [31:0] fs_rdata,
  output logic        llr_valid,
  output logic [9:0]  llr_data
);

  localparam logic [9:0] BLOCK = 10'd384;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] BURST = 2'd2;
  localparam logic [1:0] TAIL = 2'd3;

  logic [1:0] state;
  logic [8:0] run_begin;
  logic [9:0] run_end;
  logic [9:0] fetch_position;
  logic [9:0] next_position;
  logic [9:0] first_position;
  logic       fetch_done;

  // data symbols in order, stepping over the sync run
  assign first_position = (fmt_sync_start == 9'd0) ? 10'(fmt_sync_len) : 10'd0;
  assign next_position = (fetch_position + 10'd1 == 10'(run_begin)) ? run_end : fetch_position + 10'd1;
  assign fetch_done = fetch_position >= BLOCK;

  // prefetch buffer and reads in flight
  logic [9:0] buffer [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [1:0] inflight;
  logic [1:0] inflight_field [2];
  logic       fetch;
  logic       out_valid;
  logic       pop;
  logic       last_pop;
  logic       filled;

  assign fs_addr = {1'b1, fetch_position[6:0]};
  assign fetch = fs_req & fs_gnt;

  assign out_valid = (state == BURST) & (count != 4'd0);
  assign pop = llr_rise & out_valid;
  assign last_pop = pop & fetch_done & (inflight == 2'd0) & (count == 4'd1);
  assign filled = (count == 4'd8) | (fetch_done & (inflight == 2'd0) & (count != 4'd0));

  // next state, so that the request leaves a flop and is always granted
  logic [1:0] state_next;
  logic [9:0] position_next;
  logic [3:0] count_next;
  logic [1:0] inflight_next;
  logic       request_next;

  always_comb begin
    state_next = state;
    position_next = fetch ? next_position : fetch_position;
    case (state)
      IDLE: begin
        if (fmt_start) begin
          state_next = (first_position >= BLOCK) ? TAIL : FILL;
          position_next = first_position;
        end
      end
      FILL: begin
        if (filled) begin
          state_next = BURST;
        end
      end
      BURST: begin
        if (last_pop) begin
          state_next = TAIL;
        end
      end
      default: begin
        if (llr_rise) begin
          state_next = IDLE;
        end
      end
    endcase
    count_next = count + 4'(inflight[1]) - 4'(pop);
    inflight_next = {inflight[0], fetch};
    request_next = ((state_next == FILL) | (state_next == BURST)) & (position_next < BLOCK)
                 & (count_next + 4'(inflight_next[0]) + 4'(inflight_next[1]) < 4'd8);
  end

  always_ff @(posedge clk_fmt or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fs_req <= 1'b0;
      fs_slot <= 1'b0;
      run_begin <= '0;
      run_end <= '0;
      fetch_position <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      inflight <= '0;
      fmt_done <= 1'b0;
    end else begin
      state <= state_next;
      fs_req <= request_next;
      fetch_position <= position_next;
      inflight <= inflight_next;
      count <= count_next;
      // the last pair has left when llr_clk next rises
      fmt_done <= (state == TAIL) & llr_rise;
      if (inflight[1]) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (state == IDLE && fmt_start) begin
        fs_slot <= fmt_slot;
        run_begin <= fmt_sync_start;
        run_end <= 10'(fmt_sync_start) + 10'(fmt_sync_len);
      end
    end
  end

  always_ff @(posedge clk_fmt) begin
    inflight_field[0] <= fetch_position[8:7];
    inflight_field[1] <= inflight_field[0];
    if (inflight[1]) begin
      buffer[write_pointer] <= 10'(fs_rdata >> (6'd10 * 6'(inflight_field[1])));
    end
  end

  // output flops on the core clock, loaded only when llr_clk rises. They take the chip reset
  // alone, so that a datapath reset, which clears out_valid, ends a burst on an llr_clk edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      llr_valid <= 1'b0;
      llr_data <= '0;
    end else if (llr_rise) begin
      llr_valid <= out_valid;
      llr_data <= out_valid ? buffer[read_pointer] : 10'd0;
    end
  end

endmodule
