module sram_2p256x32 #(
  parameter int COLLAR_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_req,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_bmask,
  input  logic [18:0] bist_bus,
  output logic        bist_fail
);

  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;

  // test port
  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write;
  logic        bist_read;
  logic        bist_port_b_read;
  logic [7:0]  bist_addr;
  logic [31:0] bist_wdata;

  // port a reads, port b writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_req),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_req),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        (b_bmask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_port_b_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk) begin
    a_rdata <= macro_dout_a;
  end

  mbist_collar #(
    .COLLAR_ID  (COLLAR_ID),
    .DATA_WIDTH (32),
    .TWO_PORT   (1'b1)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_bus      (bist_bus),
    .read_data_a   (a_rdata),
    .macro_dout_b  (macro_dout_b),
    .bist_enable   (bist_enable),
    .port_a_enable (bist_mem_enable),
    .port_a_write  (bist_write),
    .port_a_read   (bist_read),
    .port_b_read   (bist_port_b_read),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_fail     (bist_fail)
  );

endmodule
