module fft_soft_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        last_pass,
  input  logic        read_request,
  input  logic [6:0]  read_word,
  input  logic        take_credit,
  input  logic        push,
  input  logic [29:0] push_fields,
  output logic        credit_ready,
  output logic        drained,
  output logic        es_req,
  output logic        es_we,
  output logic [7:0]  es_addr,
  output logic [29:0] es_fields,
  input  logic        es_gnt
);

  // eleven queued writes and the port register cover the issue-to-grant loop
  localparam int QUEUE = 11;

  logic [QUEUE-1:0][29:0]  queue;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [3:0]              queue_count;
  logic [3:0]              credits;
  logic [6:0]              write_word;
  logic                    write_valid;
  logic                    write_granted;
  logic                    head_free;
  logic                    take_queue;
  logic                    take_push;
  logic                    store_push;

  assign write_granted = write_valid && es_gnt;
  assign head_free = !write_valid || es_gnt;
  assign take_queue = head_free && queue_count != 0;
  assign take_push = head_free && queue_count == 0 && push;
  assign store_push = push && !take_push;

  assign credit_ready = credits != 0;
  assign drained = queue_count == 0 && head_free;

  // credits cover every write between issue and grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(QUEUE + 1);
    end else if (take_credit && !write_granted) begin
      credits <= credits - 1'b1;
    end else if (write_granted && !take_credit) begin
      credits <= credits + 1'b1;
    end
  end

  // write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 4'(QUEUE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_queue) begin
        read_pointer <= (read_pointer == 4'(QUEUE - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + 4'(store_push) - 4'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      queue[write_pointer] <= push_fields;
    end
  end

  // port registers, shared by the reads of a soft transform and the writes of an inverse one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_word <= 7'd0;
      es_req <= 1'b0;
      es_we <= 1'b0;
      es_addr <= 8'd0;
      es_fields <= 30'd0;
    end else begin
      if (restart) begin
        write_word <= 7'd0;
      end else if (take_queue || take_push) begin
        write_word <= write_word + 1'b1;
      end
      if (take_queue) begin
        es_fields <= queue[read_pointer];
      end else if (take_push) begin
        es_fields <= push_fields;
      end
      if (take_queue || take_push) begin
        write_valid <= 1'b1;
        es_req <= 1'b1;
        es_we <= 1'b1;
        es_addr <= {last_pass, write_word};
      end else if (head_free) begin
        write_valid <= 1'b0;
        es_req <= read_request;
        es_we <= 1'b0;
        es_addr <= {1'b0, read_word};
      end
    end
  end

endmodule
