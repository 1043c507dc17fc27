module cap_ring_writer (
  input  logic        clk_cap,
  input  logic        cap_rst_n,

  // samples from the framing, {sync, I, Q}
  input  logic        write_sample,
  input  logic [9:0]  write_position,
  input  logic [20:0] sample,
  input  logic        write_flush,
  output logic        write_pending,

  // ring read port
  input  logic        ring_rd_req,
  input  logic [7:0]  ring_rd_addr0,
  input  logic [7:0]  ring_rd_addr1,
  output logic        ring_rd_gnt,

  // macro ports
  output logic        cap0_req,
  output logic        cap0_we,
  output logic [7:0]  cap0_addr,
  output logic        cap1_req,
  output logic        cap1_we,
  output logic [7:0]  cap1_addr,
  output logic [63:0] cap_wdata
);

  // even sample waiting for its odd neighbour
  logic        held_valid;
  logic [20:0] held_sample;
  logic [8:0]  held_pair;

  // word write, one macro at a time
  logic        write_request;
  logic        write_macro;
  logic [7:0]  write_address;
  logic [41:0] write_word;

  always_ff @(posedge clk_cap or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      held_valid <= 1'b0;
      held_sample <= 21'd0;
      held_pair <= 9'd0;
      write_request <= 1'b0;
      write_macro <= 1'b0;
      write_address <= 8'd0;
      write_word <= 42'd0;
    end else begin
      write_request <= 1'b0;
      if (write_sample && write_position[0]) begin
        write_request <= 1'b1;
        write_macro <= write_position[7];
        write_address <= {write_position[9:8], write_position[6:1]};
        write_word <= {sample, held_sample};
        held_valid <= 1'b0;
      end else if (write_sample || (write_flush && held_valid)) begin
        if (held_valid) begin
          write_request <= 1'b1;
          write_macro <= held_pair[6];
          write_address <= {held_pair[8:7], held_pair[5:0]};
          write_word <= {21'd0, held_sample};
        end
        held_valid <= write_sample;
        held_sample <= sample;
        held_pair <= write_position[9:1];
      end
    end
  end

  assign write_pending = write_request;

  // the writer owns both macros in its cycle, so a read is refused then
  assign ring_rd_gnt = ring_rd_req & ~write_request;

  assign cap0_we = write_request & ~write_macro;
  assign cap1_we = write_request & write_macro;
  assign cap0_req = cap0_we | ring_rd_gnt;
  assign cap1_req = cap1_we | ring_rd_gnt;
  assign cap0_addr = cap0_we ? write_address : ring_rd_addr0;
  assign cap1_addr = cap1_we ? write_address : ring_rd_addr1;
  assign cap_wdata = {22'd0, write_word};

endmodule
