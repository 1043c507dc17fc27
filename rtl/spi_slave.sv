module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        write_toggle,
  output logic [6:0]  write_addr,
  output logic [15:0] write_data,
  output logic        read_toggle,
  output logic [6:0]  read_addr,
  input  logic        read_ack_toggle,
  input  logic [15:0] read_data
);

  // frame reset
  logic frame_rst_n;

  rst_mux u_frame_bypass (
    .rst_func_n (rst_n & ~spi_csn),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (frame_rst_n)
  );

  // frame state
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic [7:0]  header;
  logic [15:0] shift_out;
  logic        edge_8;
  logic        edge_16;
  logic        edge_32;
  logic [7:0]  next_header;
  logic        read_frame;

  assign edge_8 = (bit_count == 6'd7);
  assign edge_16 = (bit_count == 6'd15);
  assign edge_32 = (bit_count == 6'd31);
  assign next_header = {shift_in[6:0], spi_mosi};
  assign read_frame = header[7];

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= 6'd0;
      shift_in <= 15'd0;
      header <= 8'd0;
    end else begin
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[13:0], spi_mosi};
      if (edge_8) begin
        header <= next_header;
      end
    end
  end

  // read data returns through the acknowledge toggle
  logic read_ack_sync;
  logic read_data_ready;

  sync_2ff #(
    .WIDTH (1)
  ) u_read_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (read_ack_toggle),
    .q     (read_ack_sync)
  );

  assign read_data_ready = (read_ack_sync == read_toggle);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 16'd0;
    end else if (edge_16 & read_frame) begin
      shift_out <= read_data_ready ? read_data : 16'd0;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // hand-off registers, kept through the frame's end until the core takes them
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
      read_addr <= 7'd0;
    end else if (edge_8 & next_header[7]) begin
      read_toggle <= ~read_toggle;
      read_addr <= next_header[6:0];
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      write_addr <= 7'd0;
      write_data <= 16'd0;
    end else if (edge_32 & ~read_frame) begin
      write_toggle <= ~write_toggle;
      write_addr <= header[6:0];
      write_data <= {shift_in, spi_mosi};
    end
  end

endmodule
