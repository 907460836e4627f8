{
 "top": "linnet_txs",
 "files": [
  "rtl/txs_sram_128x64.sv",
  "rtl/txs_rf_64x64.sv",
  "rtl/txs_lane_walk.sv",
  "rtl/txs_lane_quant.sv",
  "rtl/txs_lane_context.sv",
  "rtl/txs_lane_rate.sv",
  "rtl/txs_lane_dist.sv",
  "rtl/txs_lane.sv",
  "rtl/txs_sync.sv",
  "rtl/txs_reset_sync.sv",
  "rtl/txs_clock_gate.sv",
  "rtl/txs_sram_256x128.sv",
  "rtl/txs_regport.sv",
  "rtl/txs_bridge_core.sv",
  "rtl/txs_regfile.sv",
  "rtl/txs_ingress.sv",
  "rtl/txs_read_seq.sv",
  "rtl/txs_decision_costs.sv",
  "rtl/txs_decision.sv",
  "rtl/linnet_txs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "cfg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "linnet_txs_tb",
  "files": [
   "tb/txs_ref_pkg.sv",
   "tb/linnet_txs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mixed",
   "+test=stall",
   "+test=tables",
   "+test=extremes",
   "+test=reset_alone",
   "+test=cross_reset",
   "+test=reset_min",
   "+test=case +case=mixed",
   "+test=case +case=sustained",
   "+test=case +case=extremes",
   "+test=case +case=worked"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/txs_model.c",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeregfile_64x64",
  "txs_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/linnet_txs/config.mk",
  "sdc": [
   "constraints/linnet_txs_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_block_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
