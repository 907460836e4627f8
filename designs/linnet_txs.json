{
 "top": "linnet_txs",
 "files": [
  "rtl/txs_sram_128x64.sv",
  "rtl/txs_rf_64x64.sv",
  "rtl/txs_lane_walk.sv",
  "rtl/txs_lane_quant.sv",
  "rtl/txs_lane_context.sv",
  "rtl/txs_lane_clear.sv",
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
   "+test=workload +seed=1",
   "+test=mixed +seed=2",
   "+test=stall +seed=3",
   "+test=tables +seed=4",
   "+test=extremes +seed=5",
   "+test=reset_alone +seed=6",
   "+test=cross_reset +seed=7",
   "+test=reset_min +seed=8",
   "+test=case +case=mixed +seed=9",
   "+test=case +case=sustained +seed=10",
   "+test=case +case=extremes +seed=11",
   "+test=case +case=worked +seed=12"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/txs_model.c",
 "macros": [
  "fakeram_256x64",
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
