module siso_soft_arbiter (
  input  logic            clk,
  input  logic            fs_req,
  input  logic            fs_slot,
  input  logic [7:0]      fs_addr,
  output logic            fs_gnt,
  output logic [31:0]     fs_rdata,
  input  logic            es_req,
  input  logic            es_we,
  input  logic            es_slot,
  input  logic [7:0]      es_addr,
  input  logic [31:0]     es_wdata,
  input  logic [31:0]     es_bmask,
  output logic            es_gnt,
  output logic [31:0]     es_rdata,
  input  logic            siso_req,
  input  logic            siso_we,
  input  logic            siso_slot,
  input  logic [7:0]      siso_addr,
  input  logic [31:0]     siso_wdata,
  input  logic [31:0]     siso_bmask,
  output logic            siso_gnt,
  output logic [31:0]     siso_rdata,
  output logic [1:0]      mem_req,
  output logic [1:0]      mem_we,
  output logic [1:0][7:0] mem_addr,
  output logic [1:0][31:0] mem_wdata,
  output logic [1:0][31:0] mem_bmask,
  input  logic [1:0][31:0] mem_rdata
);

  // formatter first, then the engine, then the decoder
  logic [1:0] formatter_hit;
  logic [1:0] engine_hit;
  logic [1:0] decoder_hit;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      formatter_hit[slot] = fs_req & (fs_slot == slot[0]);
      engine_hit[slot] = es_req & (es_slot == slot[0]) & ~formatter_hit[slot];
      decoder_hit[slot] = siso_req & (siso_slot == slot[0]) & ~formatter_hit[slot] & ~engine_hit[slot];
    end
  end

  assign fs_gnt = fs_req;
  assign es_gnt = |engine_hit;
  assign siso_gnt = |decoder_hit;

  // the macros take the winner's fields straight from its port registers, so that read data
  // returns two cycles after the grant as from a macro of the unit's own
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      mem_req[slot] = formatter_hit[slot] | engine_hit[slot] | decoder_hit[slot];
      mem_we[slot] = (engine_hit[slot] & es_we) | (decoder_hit[slot] & siso_we);
      if (formatter_hit[slot]) begin
        mem_addr[slot] = fs_addr;
      end else if (engine_hit[slot]) begin
        mem_addr[slot] = es_addr;
      end else begin
        mem_addr[slot] = siso_addr;
      end
      mem_wdata[slot] = engine_hit[slot] ? es_wdata : siso_wdata;
      mem_bmask[slot] = engine_hit[slot] ? es_bmask : siso_bmask;
    end
  end

  // read data of the slot each port used two cycles before
  logic [1:0] formatter_slot_delay;
  logic [1:0] engine_slot_delay;
  logic [1:0] decoder_slot_delay;

  always_ff @(posedge clk) begin
    formatter_slot_delay <= {formatter_slot_delay[0], fs_slot};
    engine_slot_delay <= {engine_slot_delay[0], es_slot};
    decoder_slot_delay <= {decoder_slot_delay[0], siso_slot};
  end

  assign fs_rdata = mem_rdata[formatter_slot_delay[1]];
  assign es_rdata = mem_rdata[engine_slot_delay[1]];
  assign siso_rdata = mem_rdata[decoder_slot_delay[1]];

endmodule
