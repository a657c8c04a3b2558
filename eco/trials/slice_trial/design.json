{
 "top": "tsi_slice",
 "files": [
  "build/eco/slice_trial/rtl/common/tsi_clock_gate.v",
  "build/eco/slice_trial/rtl/common/tsi_sram_256x32.v",
  "build/eco/slice_trial/rtl/common/tsi_sram_256x64.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_candidate_buffer.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_dot_product.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_drain.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_key_store.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_pass_control.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_refine_read.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_result.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_sample_store.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_score_array.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_score_issue.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_select.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_skid_fifo.v",
  "build/eco/slice_trial/rtl/slice/tsi_slice_write_queue.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tsi_slice_tb",
  "files": [
   "tb/tsi_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=early_decide +seed=1",
   "+test=early_decide +seed=2",
   "+test=final_drain",
   "+test=short_reset",
   "+test=ties",
   "+test=corner_count",
   "+test=backpressure",
   "+test=sample_timing"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/tsi_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/eco.mk",
  "sdc": [
   "constraints/slice_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
