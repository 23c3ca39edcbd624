{
 "top": "pcc",
 "files": [
  "release_1_1/rtl/pcc_pkg.sv",
  "release_1_1/rtl/pcc.sv",
  "release_1_1/rtl/pcc_above_store.sv",
  "release_1_1/rtl/pcc_accumulator.sv",
  "release_1_1/rtl/pcc_argmin.sv",
  "release_1_1/rtl/pcc_cache_hash.sv",
  "release_1_1/rtl/pcc_chunk_sequencer.sv",
  "release_1_1/rtl/pcc_clock_gate.sv",
  "release_1_1/rtl/pcc_coder.sv",
  "release_1_1/rtl/pcc_config_core.sv",
  "release_1_1/rtl/pcc_distance_unit.sv",
  "release_1_1/rtl/pcc_divider.sv",
  "release_1_1/rtl/pcc_engine.sv",
  "release_1_1/rtl/pcc_escape_coder.sv",
  "release_1_1/rtl/pcc_escape_emitter.sv",
  "release_1_1/rtl/pcc_escape_selector.sv",
  "release_1_1/rtl/pcc_group_sum.sv",
  "release_1_0/rtl/pcc_ingress.sv",
  "release_1_1/rtl/pcc_lane.sv",
  "release_1_1/rtl/pcc_output_fifo.sv",
  "release_1_1/rtl/pcc_packer.sv",
  "release_1_1/rtl/pcc_palette.sv",
  "release_1_1/rtl/pcc_palette_mapper.sv",
  "release_1_1/rtl/pcc_pixel_buffer.sv",
  "release_1_1/rtl/pcc_predictor.sv",
  "release_1_1/rtl/pcc_quantizer.sv",
  "release_1_0/rtl/pcc_regfile.sv",
  "release_1_1/rtl/pcc_reset_sync.sv",
  "release_1_1/rtl/pcc_result_buffer.sv",
  "release_1_1/rtl/pcc_run_coder.sv",
  "release_1_1/rtl/pcc_scheduler.sv",
  "release_1_1/rtl/pcc_seeder.sv",
  "release_1_1/rtl/pcc_sram_128x64.sv",
  "release_1_1/rtl/pcc_sram_256x128.sv",
  "release_1_1/rtl/pcc_sram_256x32.sv",
  "release_1_1/rtl/pcc_sram_64x256.sv",
  "release_1_1/rtl/pcc_sync.sv",
  "release_1_1/rtl/pcc_test_mux.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6667,
   "target_ns": 0.6667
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
   "release_1_1/rtl/macros/fakeram7_64x256.sv",
   "release_1_1/rtl/macros/fakeram_256x128.sv",
   "release_1_1/rtl/macros/fakeram7_256x32.sv",
   "release_1_1/rtl/macros/fakeram7_128x64.sv",
   "model/pcc_model.sv",
   "release_1_0/tb/pcc_decoder.sv",
   "release_1_0/tb/pcc_scoreboard.sv",
   "release_1_0/tb/pcc_stimulus.sv",
   "release_1_0/tb/pcc_tb.sv"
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
   "+test=framing"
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
  "config": "release_1_1/flow/settings.tcl",
  "sdc": [
   "release_1_1/constraints/func.sdc"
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
