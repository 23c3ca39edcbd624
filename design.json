{
 "top": "pcc",
 "files": [
  "rtl/pcc_pkg.sv",
  "rtl/pcc.sv",
  "rtl/pcc_above_store.sv",
  "rtl/pcc_accumulator.sv",
  "rtl/pcc_argmin.sv",
  "rtl/pcc_cache_hash.sv",
  "rtl/pcc_chunk_sequencer.sv",
  "rtl/pcc_clock_gate.sv",
  "rtl/pcc_coder.sv",
  "rtl/pcc_config_core.sv",
  "rtl/pcc_distance_unit.sv",
  "rtl/pcc_divider.sv",
  "rtl/pcc_engine.sv",
  "rtl/pcc_escape_coder.sv",
  "rtl/pcc_escape_emitter.sv",
  "rtl/pcc_escape_selector.sv",
  "rtl/pcc_group_sum.sv",
  "rtl/pcc_ingress.sv",
  "rtl/pcc_lane.sv",
  "rtl/pcc_output_fifo.sv",
  "rtl/pcc_packer.sv",
  "rtl/pcc_palette.sv",
  "rtl/pcc_palette_mapper.sv",
  "rtl/pcc_pixel_buffer.sv",
  "rtl/pcc_predictor.sv",
  "rtl/pcc_quantizer.sv",
  "rtl/pcc_regfile.sv",
  "rtl/pcc_reset_sync.sv",
  "rtl/pcc_result_buffer.sv",
  "rtl/pcc_run_coder.sv",
  "rtl/pcc_scheduler.sv",
  "rtl/pcc_seeder.sv",
  "rtl/pcc_sram_128x64.sv",
  "rtl/pcc_sram_256x128.sv",
  "rtl/pcc_sram_256x32.sv",
  "rtl/pcc_sram_64x256.sv",
  "rtl/pcc_sync.sv",
  "rtl/pcc_test_mux.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6061,
   "target_ns": 0.6061
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pcc_tb",
  "files": [
   "rtl/macros/fakeram7_64x256.sv",
   "rtl/macros/fakeram_256x128.sv",
   "rtl/macros/fakeram7_256x32.sv",
   "rtl/macros/fakeram7_128x64.sv",
   "model/pcc_model.sv",
   "tb/pcc_decoder.sv",
   "tb/pcc_scoreboard.sv",
   "tb/pcc_stimulus.sv",
   "tb/pcc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=partial",
   "+test=idle",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=config",
   "+test=backpressure",
   "+test=tiles",
   "+test=seed",
   "+test=cache",
   "+test=dropped"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/pcc_model.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_block",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
