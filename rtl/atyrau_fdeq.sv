module atyrau_fdeq #(
  parameter int NUM_MULT = 2
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       sym_clk,
  input  wire       sym_valid,
  input  wire       sym_sync,
  input  wire [9:0] sym_data,
  output wire       llr_clk,
  output wire       llr_valid,
  output wire [9:0] llr_data,
  input  wire       spi_sck,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  wire       clk_core;
  wire       rst_n_core;
  wire       sym_clk_core;
  wire       sym_valid_core;
  wire       sym_sync_core;
  wire [9:0] sym_data_core;
  wire       llr_clk_core;
  wire       llr_valid_core;
  wire [9:0] llr_data_core;
  wire       spi_sck_core;
  wire       spi_csn_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       irq_core;
  wire       test_mode_core;
  wire       scan_en_core;
  // verilator lint_off UNUSEDSIGNAL
  wire [3:0] scan_in_core;
  // verilator lint_on UNUSEDSIGNAL
  wire [3:0] scan_out_core;

  // pad ring
  // the supply pins are left open for the floorplan to connect
  // verilator lint_off PINMISSING
  sg13g2_IOPadIn                  u_pad_w01 (.pad (sym_clk), .p2c (sym_clk_core));
  sg13g2_IOPadIn                  u_pad_w02 (.pad (sym_valid), .p2c (sym_valid_core));
  sg13g2_IOPadIn                  u_pad_w03 (.pad (sym_sync), .p2c (sym_sync_core));
  sg13g2_IOPadIn                  u_pad_w04 (.pad (sym_data[0]), .p2c (sym_data_core[0]));
  sg13g2_IOPadIn                  u_pad_w05 (.pad (sym_data[1]), .p2c (sym_data_core[1]));
  sg13g2_IOPadIn                  u_pad_w06 (.pad (sym_data[2]), .p2c (sym_data_core[2]));
  sg13g2_IOPadIn                  u_pad_w07 (.pad (sym_data[3]), .p2c (sym_data_core[3]));
  sg13g2_IOPadIn                  u_pad_w08 (.pad (sym_data[4]), .p2c (sym_data_core[4]));
  sg13g2_IOPadIn                  u_pad_w09 (.pad (sym_data[5]), .p2c (sym_data_core[5]));
  sg13g2_IOPadIn                  u_pad_w10 (.pad (sym_data[6]), .p2c (sym_data_core[6]));
  sg13g2_IOPadIn                  u_pad_w11 (.pad (sym_data[7]), .p2c (sym_data_core[7]));
  sg13g2_IOPadIn                  u_pad_w12 (.pad (sym_data[8]), .p2c (sym_data_core[8]));
  sg13g2_IOPadIn                  u_pad_w13 (.pad (sym_data[9]), .p2c (sym_data_core[9]));
  (* keep *) sg13g2_IOPadVdd      u_pad_w14 ();
  (* keep *) sg13g2_IOPadVss      u_pad_w15 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_w16 ();

  (* keep *) sg13g2_IOPadVss      u_pad_e01 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_e02 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_e03 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_e04 ();
  sg13g2_IOPadOut16mA             u_pad_e05 (.pad (llr_clk), .c2p (llr_clk_core));
  sg13g2_IOPadOut16mA             u_pad_e06 (.pad (llr_valid), .c2p (llr_valid_core));
  sg13g2_IOPadOut16mA             u_pad_e07 (.pad (llr_data[0]), .c2p (llr_data_core[0]));
  sg13g2_IOPadOut16mA             u_pad_e08 (.pad (llr_data[1]), .c2p (llr_data_core[1]));
  sg13g2_IOPadOut16mA             u_pad_e09 (.pad (llr_data[2]), .c2p (llr_data_core[2]));
  sg13g2_IOPadOut16mA             u_pad_e10 (.pad (llr_data[3]), .c2p (llr_data_core[3]));
  sg13g2_IOPadOut16mA             u_pad_e11 (.pad (llr_data[4]), .c2p (llr_data_core[4]));
  sg13g2_IOPadOut16mA             u_pad_e12 (.pad (llr_data[5]), .c2p (llr_data_core[5]));
  sg13g2_IOPadOut16mA             u_pad_e13 (.pad (llr_data[6]), .c2p (llr_data_core[6]));
  sg13g2_IOPadOut16mA             u_pad_e14 (.pad (llr_data[7]), .c2p (llr_data_core[7]));
  sg13g2_IOPadOut16mA             u_pad_e15 (.pad (llr_data[8]), .c2p (llr_data_core[8]));
  sg13g2_IOPadOut16mA             u_pad_e16 (.pad (llr_data[9]), .c2p (llr_data_core[9]));

  (* keep *) sg13g2_IOPadIOVss    u_pad_n01 ();
  (* keep *) sg13g2_IOPadVdd      u_pad_n02 ();
  sg13g2_IOPadIn                  u_pad_n03 (.pad (clk), .p2c (clk_core));
  sg13g2_IOPadIn                  u_pad_n04 (.pad (rst_n), .p2c (rst_n_core));
  (* keep *) sg13g2_IOPadIOVdd    u_pad_n05 ();
  (* keep *) sg13g2_IOPadVss      u_pad_n06 ();
  sg13g2_IOPadIn                  u_pad_n07 (.pad (spi_sck), .p2c (spi_sck_core));
  sg13g2_IOPadIn                  u_pad_n08 (.pad (spi_csn), .p2c (spi_csn_core));
  (* keep *) sg13g2_IOPadIOVss    u_pad_n09 ();
  sg13g2_IOPadIn                  u_pad_n10 (.pad (spi_mosi), .p2c (spi_mosi_core));
  sg13g2_IOPadOut16mA             u_pad_n11 (.pad (spi_miso), .c2p (spi_miso_core));
  (* keep *) sg13g2_IOPadVdd      u_pad_n12 ();
  sg13g2_IOPadOut16mA             u_pad_n13 (.pad (irq), .c2p (irq_core));
  (* keep *) sg13g2_IOPadVss      u_pad_n14 ();
  (* keep *) sg13g2_IOPadIOVdd    u_pad_n15 ();
  (* keep *) sg13g2_IOPadIOVss    u_pad_n16 ();

  (* keep *) sg13g2_IOPadIOVdd    u_pad_s01 ();
  sg13g2_IOPadIn                  u_pad_s02 (.pad (test_mode), .p2c (test_mode_core));
  sg13g2_IOPadIn                  u_pad_s03 (.pad (scan_en), .p2c (scan_en_core));
  (* keep *) sg13g2_IOPadVdd      u_pad_s04 ();
  (* keep *) sg13g2_IOPadIn       u_pad_s05 (.pad (scan_in[0]), .p2c (scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn       u_pad_s06 (.pad (scan_in[1]), .p2c (scan_in_core[1]));
  (* keep *) sg13g2_IOPadIOVss    u_pad_s07 ();
  (* keep *) sg13g2_IOPadIn       u_pad_s08 (.pad (scan_in[2]), .p2c (scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn       u_pad_s09 (.pad (scan_in[3]), .p2c (scan_in_core[3]));
  (* keep *) sg13g2_IOPadIOVdd    u_pad_s10 ();
  (* keep *) sg13g2_IOPadVss      u_pad_s11 ();
  sg13g2_IOPadOut16mA             u_pad_s12 (.pad (scan_out[0]), .c2p (scan_out_core[0]));
  sg13g2_IOPadOut16mA             u_pad_s13 (.pad (scan_out[1]), .c2p (scan_out_core[1]));
  (* keep *) sg13g2_IOPadIOVss    u_pad_s14 ();
  sg13g2_IOPadOut16mA             u_pad_s15 (.pad (scan_out[2]), .c2p (scan_out_core[2]));
  sg13g2_IOPadOut16mA             u_pad_s16 (.pad (scan_out[3]), .c2p (scan_out_core[3]));
  // verilator lint_on PINMISSING

  // test clocks for the symbol and SPI domains
  wire sym_clk_muxed;
  wire spi_clk_muxed;

  clk_mux u_sym_clk_mux (
    .clk_func (sym_clk_core),
    .clk_test (clk_core),
    .select   (test_mode_core),
    .clk_out  (sym_clk_muxed)
  );

  clk_mux u_spi_clk_mux (
    .clk_func (spi_sck_core),
    .clk_test (clk_core),
    .select   (test_mode_core),
    .clk_out  (spi_clk_muxed)
  );

  // scan outputs
  // the chain tails stay tied low until the chains are stitched
  wire [3:0] scan_chain_tail;

  assign scan_chain_tail = 4'b0000;

  sg13g2_and2_1 u_scan_out_gate0 (
    .X (scan_out_core[0]),
    .A (test_mode_core),
    .B (scan_chain_tail[0])
  );

  sg13g2_and2_1 u_scan_out_gate1 (
    .X (scan_out_core[1]),
    .A (test_mode_core),
    .B (scan_chain_tail[1])
  );

  sg13g2_and2_1 u_scan_out_gate2 (
    .X (scan_out_core[2]),
    .A (test_mode_core),
    .B (scan_chain_tail[2])
  );

  sg13g2_and2_1 u_scan_out_gate3 (
    .X (scan_out_core[3]),
    .A (test_mode_core),
    .B (scan_chain_tail[3])
  );

  fdeq_core #(
    .NUM_MULT (NUM_MULT)
  ) u_core (
    .clk       (clk_core),
    .sym_clk   (sym_clk_muxed),
    .spi_clk   (spi_clk_muxed),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .sym_valid (sym_valid_core),
    .sym_sync  (sym_sync_core),
    .sym_data  (sym_data_core),
    .llr_clk   (llr_clk_core),
    .llr_valid (llr_valid_core),
    .llr_data  (llr_data_core),
    .spi_csn   (spi_csn_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core)
  );

endmodule
