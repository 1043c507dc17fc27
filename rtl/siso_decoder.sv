module siso_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        siso_start,
  input  logic        siso_slot,
  input  logic        siso_last_pass,
  input  logic [8:0]  siso_sync_start,
  input  logic [8:0]  siso_sync_len,
  input  logic [15:0] llr_scale,
  output logic        siso_done,
  output logic [9:0]  siso_vbar,
  input  logic        es_req,
  input  logic        es_we,
  input  logic        es_slot,
  input  logic [7:0]  es_addr,
  input  logic [31:0] es_wdata,
  input  logic [31:0] es_bmask,
  output logic        es_gnt,
  output logic [31:0] es_rdata,
  input  logic        fs_req,
  input  logic        fs_slot,
  input  logic [7:0]  fs_addr,
  output logic        fs_gnt,
  output logic [31:0] fs_rdata,
  input  logic [18:0] bist_bus,
  output logic [1:0]  bist_fail
);

  localparam logic [3:0] TRELLISES = 4'd12;
  localparam logic [8:0] BLOCK = 9'd384;
  localparam logic [4:0] CREDITS = 5'd8;
  localparam logic [9:0] SYNC_HIGH = 10'd240;
  localparam logic [9:0] SYNC_LOW = 10'h310;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLAMP = 3'd1;
  localparam logic [2:0] DIVIDE = 3'd2;
  localparam logic [2:0] REMAINDER = 3'd3;
  localparam logic [2:0] RUN = 3'd4;

  // command
  logic [2:0]  mode;
  logic        slot;
  logic        last_pass;
  logic [15:0] scale;
  logic [8:0]  sync_start;
  logic [8:0]  sync_length;
  logic [8:0]  run_begin;
  logic [8:0]  run_end;
  logic [5:0]  begin_quotient;
  logic [5:0]  end_quotient;
  logic [3:0]  begin_remainder;
  logic [3:0]  end_remainder;
  logic        phase;
  logic        all_done;
  logic [24:0] variance_sum;

  logic [9:0]  run_end_sum;

  assign run_end_sum = 10'(sync_start) + 10'(sync_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      phase <= 1'b0;
      siso_done <= 1'b0;
      siso_vbar <= '0;
    end else begin
      siso_done <= 1'b0;
      phase <= (mode == RUN) & ~phase;
      case (mode)
        IDLE: begin
          if (siso_start) begin
            mode <= CLAMP;
          end
        end
        CLAMP: begin
          mode <= DIVIDE;
        end
        DIVIDE: begin
          mode <= REMAINDER;
        end
        REMAINDER: begin
          mode <= RUN;
        end
        default: begin
          // 384 symbols keep the sum below 2^25, so VBAR never reaches its limit of 1023
          if (all_done) begin
            mode <= IDLE;
            siso_done <= 1'b1;
            siso_vbar <= variance_sum[24:15];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mode == IDLE && siso_start) begin
      slot <= siso_slot;
      last_pass <= siso_last_pass;
      scale <= llr_scale;
      sync_start <= siso_sync_start;
      sync_length <= siso_sync_len;
    end
    if (mode == CLAMP) begin
      run_begin <= (sync_start > BLOCK) ? BLOCK : sync_start;
      run_end <= (run_end_sum > 10'(BLOCK)) ? BLOCK : run_end_sum[8:0];
    end
    // floor(x / 12) as (171 * x) >> 11, exact for x up to 514
    if (mode == DIVIDE) begin
      begin_quotient <= 6'((17'(run_begin) * 17'd171) >> 11);
      end_quotient <= 6'((17'(run_end) * 17'd171) >> 11);
    end
    if (mode == REMAINDER) begin
      begin_remainder <= 4'(run_begin - 9'(begin_quotient) * 9'd12);
      end_remainder <= 4'(run_end - 9'(end_quotient) * 9'd12);
    end
  end

  // a step takes two cycles: decisions in the second, so that the cost pipelines have read z of the next step
  logic starting;
  logic step_cycle;

  assign starting = mode == IDLE && siso_start;
  assign step_cycle = mode == RUN && phase;

  // trellis spans of the reader, the forward pass and the backward pass
  logic [3:0] read_trellis;
  logic [3:0] forward_trellis;
  logic [3:0] backward_trellis;
  logic [5:0] read_run_first;
  logic [5:0] read_run_after;
  logic [5:0] read_steps;
  logic [5:0] forward_steps;
  logic [5:0] backward_run_first;
  logic [5:0] backward_run_after;
  logic [5:0] backward_steps;

  siso_span u_read_span (
    .trellis         (read_trellis),
    .begin_quotient  (begin_quotient),
    .begin_remainder (begin_remainder),
    .end_quotient    (end_quotient),
    .end_remainder   (end_remainder),
    .run_first       (read_run_first),
    .run_after       (read_run_after),
    .steps           (read_steps)
  );

  // verilator lint_off PINCONNECTEMPTY
  siso_span u_forward_span (
    .trellis         (forward_trellis),
    .begin_quotient  (begin_quotient),
    .begin_remainder (begin_remainder),
    .end_quotient    (end_quotient),
    .end_remainder   (end_remainder),
    .run_first       (),
    .run_after       (),
    .steps           (forward_steps)
  );
  // verilator lint_on PINCONNECTEMPTY

  siso_span u_backward_span (
    .trellis         (backward_trellis),
    .begin_quotient  (begin_quotient),
    .begin_remainder (begin_remainder),
    .end_quotient    (end_quotient),
    .end_remainder   (end_remainder),
    .run_first       (backward_run_first),
    .run_after       (backward_run_after),
    .steps           (backward_steps)
  );

  // shared state of the three machines
  logic       backward_open;
  logic [5:0] backward_count;
  logic       go_backward;
  logic [3:0] owner;
  logic [5:0] arrived;
  logic       pipe_busy;
  logic [4:0] reserved;
  logic       fifo_valid;
  logic       sync_read_loaded;
  logic       request_load;
  logic       decoder_gnt;

  // reader
  logic       read_open;
  logic [5:0] read_index;
  logic [5:0] read_count;
  logic [8:0] sync_position;
  logic [8:0] read_position;
  logic [5:0] read_next_index;
  logic [5:0] read_entry;
  logic       read_slot_free;
  logic       read_can_open;
  logic       trellis_read_want;
  logic       sync_phase;
  logic       sync_read_want;
  logic       read_want;
  logic       reading_done;
  logic [8:0] read_address_position;
  logic       trellis_read_loaded;

  assign read_position = 9'(read_trellis) + 9'(read_index[4:0]) * 9'd12;
  assign read_next_index = (read_index + 6'd1 == read_run_first) ? read_run_after : read_index + 6'd1;
  assign read_entry = read_trellis[0] ? 6'd35 - read_count : read_count;

  // even trellises keep z_k in entry k and odd ones in entry 35 - k, so the backward pass of the
  // trellis before frees the entries from the other end, with four to spare
  assign read_slot_free = (read_trellis == 4'd0) | (backward_trellis >= read_trellis) | (backward_count + 6'd4 > read_count);
  assign read_can_open = ~read_open & (read_trellis < TRELLISES)
                       & ((read_trellis == 4'd0) | (backward_trellis >= read_trellis)
                        | ((backward_trellis + 4'd1 == read_trellis) & backward_open));
  assign trellis_read_want = read_open & read_slot_free;

  // sync positions are read once the trellis results have all reached the queue
  assign sync_phase = (read_trellis == TRELLISES) & ~last_pass & (sync_position < run_end)
                    & (backward_trellis == TRELLISES) & ~pipe_busy;
  assign sync_read_want = sync_phase & (reserved < CREDITS);
  assign read_want = trellis_read_want | sync_read_want;
  assign reading_done = (read_trellis == TRELLISES) & (last_pass | (sync_position >= run_end));
  assign read_address_position = trellis_read_want ? read_position : sync_position;

  assign trellis_read_loaded = request_load & ~fifo_valid & trellis_read_want;
  assign sync_read_loaded = request_load & ~fifo_valid & ~trellis_read_want & sync_read_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_trellis <= TRELLISES;
      read_open <= 1'b0;
      read_index <= '0;
      read_count <= '0;
      sync_position <= '0;
    end else if (starting) begin
      read_trellis <= '0;
      read_open <= 1'b0;
    end else if (mode == REMAINDER) begin
      sync_position <= run_begin;
    end else if (mode == RUN) begin
      if (read_can_open) begin
        if (read_steps == 6'd0) begin
          read_trellis <= read_trellis + 4'd1;
        end else begin
          read_open <= 1'b1;
          read_index <= (read_run_first == 6'd0) ? read_run_after : 6'd0;
          read_count <= '0;
        end
      end
      if (trellis_read_loaded) begin
        read_count <= read_count + 6'd1;
        read_index <= read_next_index;
        if (read_next_index == 6'd32) begin
          read_open <= 1'b0;
          read_trellis <= read_trellis + 4'd1;
        end
      end
      if (sync_read_loaded) begin
        sync_position <= sync_position + 9'd1;
      end
    end
  end

  // reads in flight, by kind, entry, field and word
  localparam int TAG_BITS = 16;

  logic [1:0]          tag_valid;
  logic [TAG_BITS-1:0] tag [2];
  logic [TAG_BITS-1:0] request_tag;
  logic                request_valid;
  logic                request_we;
  logic                tag_busy;
  logic                return_sync;
  logic [5:0]          return_entry;
  logic [1:0]          return_field;
  logic [6:0]          return_word;
  logic [31:0]         decoder_rdata;
  logic [9:0]          return_value;
  logic                z_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], decoder_gnt & ~request_we};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= request_tag;
    tag[1] <= tag[0];
  end

  assign tag_busy = |tag_valid;
  assign {return_sync, return_entry, return_field, return_word} = tag[1];
  assign return_value = 10'(decoder_rdata >> (6'd10 * 6'(return_field)));
  assign z_write = tag_valid[1] & ~return_sync;

  // z arrivals of the trellis being read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 4'hf;
      arrived <= '0;
    end else if (starting) begin
      owner <= 4'hf;
    end else if (mode == RUN && read_can_open && read_steps != 6'd0) begin
      owner <= read_trellis;
      arrived <= '0;
    end else if (z_write) begin
      arrived <= arrived + 6'd1;
    end
  end

  logic [5:0] forward_entry;
  logic [5:0] backward_entry;
  logic [9:0] forward_z;
  logic [9:0] backward_z;

  siso_z_store u_z_store (
    .clk            (clk),
    .write          (z_write),
    .write_entry    (return_entry),
    .write_value    (return_value),
    .forward_entry  (forward_entry),
    .forward_value  (forward_z),
    .backward_entry (backward_entry),
    .backward_value (backward_z)
  );

  // forward pass
  logic       forward_open;
  logic [4:0] forward_count;
  logic       forward_fed;
  logic       forward_exec;
  logic       forward_exec_first;
  logic [4:0] forward_exec_entry;
  logic       forward_write;
  logic [5:0] forward_last;
  logic       forward_alpha_free;
  logic       forward_can_open;
  logic       go_forward;
  logic [4:0] forward_count_next;

  assign forward_last = forward_steps - 6'd1;
  assign forward_count_next = forward_count + 5'd1;

  // even trellises keep alpha_t in entry t and odd ones in entry 32 - t, so this pass fills the entries
  // that the backward pass of the trellis before has read, and waits only when it catches up with it
  assign forward_alpha_free = (forward_trellis == 4'd0) | (backward_trellis >= forward_trellis)
                            | ((backward_trellis + 4'd1 == forward_trellis)
                             & ((backward_count > 6'(forward_count)) | (go_backward & (backward_count == 6'(forward_count)))));
  assign forward_can_open = ~forward_open & (forward_trellis < TRELLISES)
                          & ((forward_trellis < 4'd2) | (backward_trellis + 4'd1 >= forward_trellis));
  assign go_forward = step_cycle & forward_open & forward_fed & forward_alpha_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_trellis <= TRELLISES;
      forward_open <= 1'b0;
      forward_count <= '0;
      forward_entry <= '0;
      forward_fed <= 1'b0;
      forward_exec <= 1'b0;
      forward_exec_first <= 1'b0;
      forward_exec_entry <= '0;
    end else if (starting) begin
      forward_trellis <= '0;
      forward_open <= 1'b0;
      forward_fed <= 1'b0;
    end else if (mode == RUN) begin
      forward_exec <= go_forward;
      if (phase) begin
        forward_fed <= 1'b0;
      end else begin
        forward_fed <= forward_open & (owner == forward_trellis) & (arrived > 6'(forward_count));
      end
      if (forward_can_open) begin
        if (forward_steps <= 6'd1) begin
          forward_trellis <= forward_trellis + 4'd1;
        end else begin
          forward_open <= 1'b1;
          forward_count <= '0;
          forward_entry <= forward_trellis[0] ? 6'd35 : 6'd0;
        end
      end
      if (go_forward) begin
        forward_exec_first <= forward_count == 5'd0;
        forward_exec_entry <= forward_trellis[0] ? ~forward_count : forward_count_next;
        forward_count <= forward_count_next;
        forward_entry <= forward_trellis[0] ? 6'd35 - 6'(forward_count_next) : 6'(forward_count_next);
        if (6'(forward_count_next) == forward_last) begin
          forward_open <= 1'b0;
          forward_trellis <= forward_trellis + 4'd1;
        end
      end
    end
  end

  logic [3:0][12:0] forward_branch;
  logic [3:0][13:0] alpha_next;
  logic [1:0]       alpha_least;

  // verilator lint_off PINCONNECTEMPTY
  siso_costs u_forward_costs (
    .clk    (clk),
    .z      (forward_z),
    .cost   (),
    .branch (forward_branch)
  );

  siso_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .clk         (clk),
    .step        (forward_exec),
    .first       (forward_exec_first),
    .branch      (forward_branch),
    .metric_next (alpha_next),
    .least_state (alpha_least),
    .metric      ()
  );
  // verilator lint_on PINCONNECTEMPTY

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_write <= 1'b0;
    end else begin
      forward_write <= forward_exec;
    end
  end

  logic [4:0]       backward_exec_alpha;
  logic [3:0][13:0] stored_alpha;

  siso_alpha_store u_alpha_store (
    .clk          (clk),
    .write        (forward_write),
    .write_entry  (forward_exec_entry),
    .write_metric (alpha_next),
    .write_least  (alpha_least),
    .read_entry   (backward_exec_alpha),
    .read_metric  (stored_alpha)
  );

  // backward pass
  logic [4:0] backward_time;
  logic       backward_fed;
  logic       backward_exec;
  logic       backward_exec_first;
  logic [8:0] backward_exec_position;
  logic       backward_can_open;
  logic [4:0] backward_time_next;
  logic [4:0] backward_index;
  logic [8:0] backward_position;
  logic [4:0] backward_first_time;

  assign backward_time_next = backward_time - 5'd1;
  assign backward_first_time = 5'(backward_steps - 6'd1);
  assign backward_index = (6'(backward_time) < backward_run_first)
                        ? backward_time
                        : 5'(6'(backward_time) + backward_run_after - backward_run_first);
  assign backward_position = 9'(backward_trellis) + 9'(backward_index) * 9'd12;

  assign backward_can_open = ~backward_open & (backward_trellis < TRELLISES) & (forward_trellis > backward_trellis)
                           & ((backward_steps == 6'd0)
                            | ((owner == backward_trellis) & (arrived == backward_steps)));
  assign go_backward = step_cycle & backward_open & backward_fed & (reserved < CREDITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_trellis <= TRELLISES;
      backward_open <= 1'b0;
      backward_count <= '0;
      backward_time <= '0;
      backward_entry <= '0;
      backward_fed <= 1'b0;
      backward_exec <= 1'b0;
      backward_exec_first <= 1'b0;
      backward_exec_alpha <= '0;
      backward_exec_position <= '0;
    end else if (starting) begin
      backward_trellis <= '0;
      backward_open <= 1'b0;
      backward_count <= '0;
      backward_fed <= 1'b0;
    end else if (mode == RUN) begin
      backward_exec <= go_backward;
      if (phase) begin
        backward_fed <= 1'b0;
      end else begin
        backward_fed <= backward_open;
      end
      if (backward_can_open) begin
        if (backward_steps == 6'd0) begin
          backward_trellis <= backward_trellis + 4'd1;
        end else begin
          backward_open <= 1'b1;
          backward_count <= '0;
          backward_time <= backward_first_time;
          backward_entry <= backward_trellis[0] ? 6'd35 - 6'(backward_first_time) : 6'(backward_first_time);
        end
      end
      if (go_backward) begin
        backward_exec_first <= backward_count == 6'd0;
        backward_exec_alpha <= (backward_trellis[0] && backward_time != 5'd0) ? 5'd0 - backward_time : backward_time;
        backward_exec_position <= backward_position;
        backward_count <= backward_count + 6'd1;
        backward_time <= backward_time_next;
        backward_entry <= backward_trellis[0] ? 6'd35 - 6'(backward_time_next) : 6'(backward_time_next);
        if (backward_time == 5'd0) begin
          backward_open <= 1'b0;
          backward_count <= '0;
          backward_trellis <= backward_trellis + 4'd1;
        end
      end
    end
  end

  logic [7:0][12:0] backward_cost;
  logic [3:0][12:0] backward_branch;
  logic [3:0][13:0] beta;

  siso_costs u_backward_costs (
    .clk    (clk),
    .z      (backward_z),
    .cost   (backward_cost),
    .branch (backward_branch)
  );

  // verilator lint_off PINCONNECTEMPTY
  siso_acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .clk         (clk),
    .step        (backward_exec),
    .first       (backward_exec_first),
    .branch      (backward_branch),
    .metric_next (),
    .least_state (),
    .metric      (beta)
  );
  // verilator lint_on PINCONNECTEMPTY

  // llr and soft symbol pipeline
  logic             llr_valid;
  logic [2:0][10:0] llr;
  logic [8:0]       llr_position;
  logic             llr_busy;
  logic             field_valid;
  logic [9:0]       field_value;
  logic [16:0]      variance;
  logic [8:0]       field_position;
  logic             mapper_busy;

  siso_llr #(
    .TAG_WIDTH (9)
  ) u_llr (
    .clk     (clk),
    .rst_n   (rst_n),
    .launch  (backward_exec),
    .alpha   (stored_alpha),
    .beta    (backward_exec_first ? '0 : beta),
    .cost    (backward_cost),
    .tag     (backward_exec_position),
    .scale   (scale),
    .valid   (llr_valid),
    .llr     (llr),
    .llr_tag (llr_position),
    .busy    (llr_busy)
  );

  siso_mapper #(
    .TAG_WIDTH (9)
  ) u_mapper (
    .clk       (clk),
    .rst_n     (rst_n),
    .last_pass (last_pass),
    .llr_valid (llr_valid),
    .llr       (llr),
    .llr_tag   (llr_position),
    .valid     (field_valid),
    .field     (field_value),
    .variance  (variance),
    .field_tag (field_position),
    .busy      (mapper_busy)
  );

  assign pipe_busy = backward_exec | llr_busy | mapper_busy;

  // variance over the data symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_sum <= '0;
    end else if (starting) begin
      variance_sum <= '0;
    end else if (field_valid) begin
      variance_sum <= variance_sum + 25'(variance);
    end
  end

  // write queue
  logic        fifo_push;
  logic [18:0] fifo_push_data;
  logic        fifo_pop;
  logic [18:0] fifo_head;
  logic        sync_write;

  assign sync_write = tag_valid[1] & return_sync;
  assign fifo_push = field_valid | sync_write;
  assign fifo_push_data = field_valid
                        ? {field_position[6:0], field_position[8:7], field_value}
                        : {return_word, return_field, return_value[9] ? SYNC_LOW : SYNC_HIGH};
  assign fifo_pop = request_load & fifo_valid;

  siso_write_fifo #(
    .WIDTH (19)
  ) u_write_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (fifo_push),
    .push_data  (fifo_push_data),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_head)
  );

  // queue entries promised to backward steps and sync reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(go_backward) + 5'(sync_read_loaded) - 5'(fifo_pop);
    end
  end

  assign all_done = (forward_trellis == TRELLISES) & (backward_trellis == TRELLISES) & reading_done
                  & ~pipe_busy & ~tag_busy & ~fifo_valid & ~request_valid;

  // request register: queued writes go ahead of reads, and a refused request waits in it
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] request_bmask;
  logic [4:0]  write_shift;

  assign request_load = (mode == RUN) & (~request_valid | decoder_gnt);
  assign write_shift = 5'd10 * 5'(fifo_head[11:10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_we <= 1'b0;
    end else if (starting) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= fifo_valid | read_want;
      request_we <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_addr <= {last_pass, fifo_valid ? fifo_head[18:12] : read_address_position[6:0]};
      request_wdata <= 32'(fifo_head[9:0]) << write_shift;
      request_bmask <= 32'h3ff << write_shift;
      request_tag <= {~trellis_read_want, read_entry, read_address_position[8:7], read_address_position[6:0]};
    end
  end

  logic [1:0]       mem_req;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][31:0] mem_wdata;
  logic [1:0][31:0] mem_bmask;
  logic [1:0][31:0] mem_rdata;

  siso_soft_arbiter u_arbiter (
    .clk        (clk),
    .fs_req     (fs_req),
    .fs_slot    (fs_slot),
    .fs_addr    (fs_addr),
    .fs_gnt     (fs_gnt),
    .fs_rdata   (fs_rdata),
    .es_req     (es_req),
    .es_we      (es_we),
    .es_slot    (es_slot),
    .es_addr    (es_addr),
    .es_wdata   (es_wdata),
    .es_bmask   (es_bmask),
    .es_gnt     (es_gnt),
    .es_rdata   (es_rdata),
    .siso_req   (request_valid),
    .siso_we    (request_we),
    .siso_slot  (slot),
    .siso_addr  (request_addr),
    .siso_wdata (request_wdata),
    .siso_bmask (request_bmask),
    .siso_gnt   (decoder_gnt),
    .siso_rdata (decoder_rdata),
    .mem_req    (mem_req),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_bmask  (mem_bmask),
    .mem_rdata  (mem_rdata)
  );

  sram_1p256x32 #(
    .COLLAR_ID (9)
  ) u_soft0 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .req       (mem_req[0]),
    .we        (mem_we[0]),
    .addr      (mem_addr[0]),
    .wdata     (mem_wdata[0]),
    .bmask     (mem_bmask[0]),
    .rdata     (mem_rdata[0]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  sram_1p256x32 #(
    .COLLAR_ID (10)
  ) u_soft1 (
    .clk       (clk),
    .rst_n     (mem_rst_n),
    .req       (mem_req[1]),
    .we        (mem_we[1]),
    .addr      (mem_addr[1]),
    .wdata     (mem_wdata[1]),
    .bmask     (mem_bmask[1]),
    .rdata     (mem_rdata[1]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

endmodule
