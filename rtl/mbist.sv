module mbist #(
  parameter int NUM_COLLARS = 11
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [3:0]             invert_select,
  input  logic                   invert_enable,
  input  logic [NUM_COLLARS-1:0] collar_fail,
  output logic [18:0]            bist_bus,
  output logic                   busy,
  output logic                   done,
  output logic                   fail,
  output logic                   done_pulse
);

  // March C- elements, the last one on port b
  localparam int NUM_ELEMENTS = 7;
  localparam int LAST_ELEMENT = NUM_ELEMENTS - 1;
  localparam int DRAIN_CYCLES = 6;
  localparam int DRAIN_ACTIVE = 3;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [7:0] step;
  logic       phase_write;
  logic [2:0] drain_count;
  logic [3:0] held_invert_select;
  logic       held_invert_enable;

  // element table
  logic element_reads;
  logic element_writes;
  logic element_down;
  logic element_port_b;
  logic read_one;
  logic write_one;

  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    element_down = 1'b0;
    element_port_b = 1'b0;
    read_one = 1'b0;
    write_one = 1'b0;
    case (element)
      3'd0: begin
        element_reads = 1'b0;
      end
      3'd1: begin
        write_one = 1'b1;
      end
      3'd2: begin
        read_one = 1'b1;
      end
      3'd3: begin
        element_down = 1'b1;
        write_one = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_one = 1'b1;
      end
      3'd5: begin
        element_writes = 1'b0;
      end
      default: begin
        element_writes = 1'b0;
        element_port_b = 1'b1;
      end
    endcase
  end

  // operation of this cycle
  logic       op_read;
  logic       op_write;
  logic       op_one;
  logic [7:0] op_addr;
  logic       last_address;

  assign op_read = (state == RUN) & element_reads & ~phase_write;
  assign op_write = (state == RUN) & element_writes & (phase_write | ~element_reads);
  assign op_one = op_write ? write_one : read_one;
  assign op_addr = element_down ? ~step : step;
  assign last_address = (step == 8'hff);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      step <= 8'd0;
      phase_write <= 1'b0;
      drain_count <= 3'd0;
      held_invert_select <= 4'd0;
      held_invert_enable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            element <= 3'd0;
            step <= 8'd0;
            phase_write <= 1'b0;
            held_invert_select <= invert_select;
            held_invert_enable <= invert_enable;
          end
        end
        RUN: begin
          if (element_reads & element_writes & ~phase_write) begin
            phase_write <= 1'b1;
          end else begin
            phase_write <= 1'b0;
            step <= step + 8'd1;
            if (last_address) begin
              if (element == 3'(LAST_ELEMENT)) begin
                state <= DRAIN;
                drain_count <= 3'd0;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // bus
  logic bus_active;
  logic bus_write;
  logic bus_read;
  logic bus_port_b;
  logic [7:0] bus_addr;
  logic bus_data_one;
  logic bus_compare;
  logic read_delay;
  logic draining_active;

  assign draining_active = (state == DRAIN) & (drain_count < 3'(DRAIN_ACTIVE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_active <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_port_b <= 1'b0;
      bus_addr <= 8'd0;
      bus_data_one <= 1'b0;
      read_delay <= 1'b0;
      bus_compare <= 1'b0;
    end else begin
      bus_active <= (state == RUN) | draining_active;
      bus_write <= op_write;
      bus_read <= op_read;
      bus_port_b <= (state == RUN) & element_port_b;
      bus_addr <= op_addr;
      bus_data_one <= op_one;
      read_delay <= bus_read;
      bus_compare <= read_delay;
    end
  end

  assign bist_bus = {held_invert_select, held_invert_enable, bus_compare, bus_data_one,
                     bus_addr, bus_port_b, bus_read, bus_write, bus_active};

  // status
  logic run_end;

  assign busy = (state != IDLE);
  assign run_end = (state == DRAIN) & (drain_count == 3'(DRAIN_CYCLES - 1));
  assign fail = |collar_fail;

  // decoded from the last drain cycle because the branch clock stops with busy
  assign done_pulse = run_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      if (start & ~busy) begin
        done <= 1'b0;
      end else if (run_end) begin
        done <= 1'b1;
      end
    end
  end

endmodule
