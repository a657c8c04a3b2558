{
 "top": "tsi_indexer",
 "files": [
  "build/eco/query_cycles/rtl/common/tsi_clock_gate.v",
  "build/eco/query_cycles/rtl/common/tsi_reset_sync.v",
  "build/eco/query_cycles/rtl/common/tsi_sram_256x32.v",
  "build/eco/query_cycles/rtl/common/tsi_sram_256x64.v",
  "build/eco/query_cycles/rtl/common/tsi_sync_bit.v",
  "rtl/slice/tsi_slice.v",
  "rtl/slice/tsi_slice_candidate_buffer.v",
  "rtl/slice/tsi_slice_dot_product.v",
  "rtl/slice/tsi_slice_drain.v",
  "rtl/slice/tsi_slice_key_store.v",
  "rtl/slice/tsi_slice_pass_control.v",
  "rtl/slice/tsi_slice_refine_read.v",
  "rtl/slice/tsi_slice_result.v",
  "rtl/slice/tsi_slice_sample_store.v",
  "rtl/slice/tsi_slice_score_array.v",
  "rtl/slice/tsi_slice_score_issue.v",
  "rtl/slice/tsi_slice_select.v",
  "rtl/slice/tsi_slice_skid_fifo.v",
  "rtl/slice/tsi_slice_write_queue.v",
  "build/eco/query_cycles/rtl/top/tsi_apb_registers.v",
  "build/eco/query_cycles/rtl/top/tsi_broadcast_column.v",
  "build/eco/query_cycles/rtl/top/tsi_decision.v",
  "build/eco/query_cycles/rtl/top/tsi_drain_arbiter.v",
  "build/eco/query_cycles/rtl/top/tsi_index_port.v",
  "build/eco/query_cycles/rtl/top/tsi_indexer.v",
  "build/eco/query_cycles/rtl/top/tsi_key_path.v",
  "build/eco/query_cycles/rtl/top/tsi_pivot_chooser.v",
  "build/eco/query_cycles/rtl/top/tsi_query_port.v",
  "build/eco/query_cycles/rtl/top/tsi_register_bridge.v",
  "build/eco/query_cycles/rtl/top/tsi_reset_control.v",
  "build/eco/query_cycles/rtl/top/tsi_sequencer.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tsi_indexer_tb",
  "files": [
   "build/eco/query_cycles/tb/tsi_indexer_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=ties +next=pivot_samples",
   "+test=key_stream +next=back_to_back",
   "+test=release_phase +next=corner_k",
   "+test=reset_read +next=reset_core",
   "+test=apb_phase +next=reset_apb",
   "+test=reset_key_stream +next=key_order",
   "+test=apb_regs",
   "+test=status_output +next=backpressure",
   "+test=single_slice",
   "+test=sample_timing",
   "+test=query_time"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/tsi_model.py",
 "macros": [
  "tsi_slice",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/eco.mk",
  "sdc": [
   "constraints/indexer_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_query_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
