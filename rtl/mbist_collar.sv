module mbist_collar #(
  parameter int COLLAR_ID = 0,
  parameter int DATA_WIDTH = 64,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [18:0]           bist_bus,
  input  logic [DATA_WIDTH-1:0] read_data_a,
  input  logic [DATA_WIDTH-1:0] macro_dout_b,
  output logic                  bist_enable,
  output logic                  port_a_enable,
  output logic                  port_a_write,
  output logic                  port_a_read,
  output logic                  port_b_read,
  output logic [7:0]            bist_addr,
  output logic [DATA_WIDTH-1:0] bist_wdata,
  output logic                  bist_fail
);

  // bus fields
  logic       bus_active;
  logic       bus_write;
  logic       bus_read;
  logic       bus_port_b;
  logic [7:0] bus_addr;
  logic       bus_data_one;
  logic       bus_compare;
  logic       bus_invert_enable;
  logic [3:0] bus_invert_select;

  assign bus_active = bist_bus[0];
  assign bus_write = bist_bus[1];
  assign bus_read = bist_bus[2];
  // a single-port macro answers the port b pass from port a
  assign bus_port_b = TWO_PORT & bist_bus[3];
  assign bus_addr = bist_bus[11:4];
  assign bus_data_one = bist_bus[12];
  assign bus_compare = bist_bus[13];
  assign bus_invert_enable = bist_bus[14];
  assign bus_invert_select = bist_bus[18:15];

  // local bus stage
  logic data_one;
  logic compare;
  logic invert;
  logic run_start;

  assign run_start = bus_active & ~bist_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      port_a_enable <= 1'b0;
      port_a_write <= 1'b0;
      port_a_read <= 1'b0;
      port_b_read <= 1'b0;
      bist_addr <= 8'd0;
      data_one <= 1'b0;
      compare <= 1'b0;
      invert <= 1'b0;
    end else begin
      bist_enable <= bus_active;
      port_a_enable <= bus_active & (bus_write | bus_read) & ~bus_port_b;
      port_a_write <= bus_active & bus_write & ~bus_port_b;
      port_a_read <= bus_active & bus_read & ~bus_port_b;
      port_b_read <= bus_active & bus_read & bus_port_b;
      bist_addr <= bus_addr;
      data_one <= bus_data_one;
      compare <= bus_active & bus_compare;
      invert <= bus_invert_enable & (bus_invert_select == 4'(COLLAR_ID));
    end
  end

  assign bist_wdata = {(DATA_WIDTH / 2){data_one, ~data_one}};

  // expected data follows the read through the macro and the data flop
  logic [1:0] data_one_delay;
  logic [1:0] port_b_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_one_delay <= 2'b00;
      port_b_delay <= 2'b00;
    end else begin
      data_one_delay <= {data_one_delay[0], data_one};
      port_b_delay <= {port_b_delay[0], port_b_read};
    end
  end

  // port b read data, only for the test
  logic [DATA_WIDTH-1:0] read_data_b;

  generate
    if (TWO_PORT) begin : g_port_b
      always_ff @(posedge clk) begin
        read_data_b <= macro_dout_b;
      end
    end else begin : g_no_port_b
      assign read_data_b = macro_dout_b;
    end
  endgenerate

  // compare
  logic                  expected_one;
  logic [DATA_WIDTH-1:0] expected;
  logic [DATA_WIDTH-1:0] observed;
  logic                  mismatch;

  assign expected_one = data_one_delay[1] ^ invert;
  assign expected = {(DATA_WIDTH / 2){expected_one, ~expected_one}};
  assign observed = port_b_delay[1] ? read_data_b : read_data_a;
  assign mismatch = compare & (|(observed ^ expected));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (run_start) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
