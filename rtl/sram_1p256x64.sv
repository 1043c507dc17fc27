module sram_1p256x64 #(
  parameter int COLLAR_ID = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bmask,
  output logic [63:0] rdata,
  input  logic [18:0] bist_bus,
  output logic        bist_fail
);

  logic [63:0] macro_dout;

  // test port
  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  mbist_collar #(
    .COLLAR_ID  (COLLAR_ID),
    .DATA_WIDTH (64),
    .TWO_PORT   (1'b0)
  ) u_collar (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_bus      (bist_bus),
    .read_data_a   (rdata),
    .macro_dout_b  ('0),
    .bist_enable   (bist_enable),
    .port_a_enable (bist_mem_enable),
    .port_a_write  (bist_write),
    .port_a_read   (bist_read),
    // verilator lint_off PINCONNECTEMPTY
    .port_b_read   (),
    // verilator lint_on PINCONNECTEMPTY
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_fail     (bist_fail)
  );

endmodule
