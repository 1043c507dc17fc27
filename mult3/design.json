{
 "top": "atyrau_fdeq",
 "files": [
  "build/flow/atyrau_fdeq_mult3/src/rtl/atyrau_fdeq.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/bin_cmult.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/bin_pipeline.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/bin_recip_rom.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/bin_unit.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/cap_ddr_input.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/cap_fifo.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/cap_framing.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/cap_ring_writer.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/clk_div8.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/clk_gate.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/clk_mux.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fdeq_core.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_addr_gen.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_butterfly.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_complex_mult.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_engine.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_soft_port.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_tail_store.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_twiddle_mult.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/fft_twiddle_rom.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/llr_formatter.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/mbist.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/mbist_collar.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/pass_sequencer.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/reset_control.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/rst_mux.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/rst_sync.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_acs.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_alpha_store.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_costs.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_decoder.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_llr.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_mapper.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_soft_arbiter.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_span.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_tanh_rom.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_write_fifo.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/siso_z_store.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/spi_regs.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/spi_slave.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/sram_1p256x32.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/sram_1p256x64.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/sram_2p256x32.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/sym_capture.sv",
  "build/flow/atyrau_fdeq_mult3/src/rtl/sync_2ff.sv"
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
   "build/flow/atyrau_fdeq_mult3/src/tb/atyrau_fdeq_tb.sv"
  ],
  "inc": [
   "build/flow/atyrau_fdeq_mult3/src/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload,short_streams,short_gaps,multi_block,follow_edge +passes=3",
   "+test=reset_chip,tail_follow,stop_follow +passes=3",
   "+test=reset_capture,reset_capture_accepted +passes=3",
   "+test=reset_datapath,reset_datapath_sweep +passes=3",
   "+test=reset_spi +passes=3",
   "+test=overrun +passes=3",
   "+test=gap,sync,overwrite,overwrite_long,slot_wait +passes=3",
   "+test=regs +passes=3",
   "+test=mbist +passes=3",
   "+test=reset_mbist +passes=3",
   "+test=phase +passes=3",
   "+test=irq_low_regs,irq_low_sources,irq_low_reset_chip,irq_low_reset_soft +passes=3"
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
