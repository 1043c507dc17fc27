{
 "top": "atyrau_fdeq",
 "files": [
  "rtl/atyrau_fdeq.sv",
  "rtl/bin_cmult.sv",
  "rtl/bin_pipeline.sv",
  "rtl/bin_recip_rom.sv",
  "rtl/bin_unit.sv",
  "rtl/cap_ddr_input.sv",
  "rtl/cap_fifo.sv",
  "rtl/cap_framing.sv",
  "rtl/cap_ring_writer.sv",
  "rtl/clk_div8.sv",
  "rtl/clk_gate.sv",
  "rtl/clk_mux.sv",
  "rtl/fdeq_core.sv",
  "rtl/fft_addr_gen.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_complex_mult.sv",
  "rtl/fft_engine.sv",
  "rtl/fft_soft_port.sv",
  "rtl/fft_tail_store.sv",
  "rtl/fft_twiddle_mult.sv",
  "rtl/fft_twiddle_rom.sv",
  "rtl/llr_formatter.sv",
  "rtl/mbist.sv",
  "rtl/mbist_collar.sv",
  "rtl/pass_sequencer.sv",
  "rtl/reset_control.sv",
  "rtl/rst_mux.sv",
  "rtl/rst_sync.sv",
  "rtl/siso_acs.sv",
  "rtl/siso_alpha_store.sv",
  "rtl/siso_costs.sv",
  "rtl/siso_decoder.sv",
  "rtl/siso_llr.sv",
  "rtl/siso_mapper.sv",
  "rtl/siso_soft_arbiter.sv",
  "rtl/siso_span.sv",
  "rtl/siso_tanh_rom.sv",
  "rtl/siso_write_fifo.sv",
  "rtl/siso_z_store.sv",
  "rtl/spi_regs.sv",
  "rtl/spi_slave.sv",
  "rtl/sram_1p256x32.sv",
  "rtl/sram_1p256x64.sv",
  "rtl/sram_2p256x32.sv",
  "rtl/sym_capture.sv",
  "rtl/sync_2ff.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  },
  {
   "port": "sym_clk",
   "period_ns": 92.9,
   "target_ns": 92.9
  },
  {
   "port": "spi_sck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "atyrau_fdeq_tb",
  "files": [
   "build/flow/bench/src/tb/atyrau_fdeq_tb.sv"
  ],
  "inc": [
   "build/flow/bench/src/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload,short_streams,short_gaps,multi_block +passes=2",
   "+test=reset_chip +passes=2",
   "+test=reset_capture +passes=2",
   "+test=reset_datapath +passes=2",
   "+test=reset_spi +passes=2",
   "+test=overrun +passes=2",
   "+test=gap,sync +passes=2",
   "+test=overwrite +passes=2",
   "+test=regs +passes=2",
   "+test=mbist +passes=2",
   "+test=reset_mbist +passes=2",
   "+test=phase +passes=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/run_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
