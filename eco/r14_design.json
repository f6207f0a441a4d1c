{
 "top": "cangw",
 "files": [
  "build/r14/src/rtl/aon_clamp.sv",
  "build/r14/src/rtl/aon_regs.sv",
  "build/r14/src/rtl/aon_ring_node.sv",
  "build/r14/src/rtl/aon_seq.sv",
  "build/r14/src/rtl/aon_wake.sv",
  "build/r14/src/rtl/can_bittime.sv",
  "build/r14/src/rtl/can_copy.sv",
  "build/r14/src/rtl/can_engine.sv",
  "build/r14/src/rtl/can_filter.sv",
  "build/r14/src/rtl/can_host_in.sv",
  "build/r14/src/rtl/can_host_out.sv",
  "build/r14/src/rtl/can_prescaler.sv",
  "build/r14/src/rtl/can_regs.sv",
  "build/r14/src/rtl/can_slots.sv",
  "build/r14/src/rtl/can_sort.sv",
  "build/r14/src/rtl/can_store.sv",
  "build/r14/src/rtl/cangw.sv",
  "build/r14/src/rtl/cangw_aon.sv",
  "build/r14/src/rtl/cell_clamp_high.sv",
  "build/r14/src/rtl/cell_clamp_low.sv",
  "build/r14/src/rtl/cell_clock_gate.sv",
  "build/r14/src/rtl/cell_reset_sync.sv",
  "build/r14/src/rtl/cell_sync.sv",
  "build/r14/src/rtl/sram_256x48.sv",
  "build/r14/src/rtl/sram_256x64.sv",
  "build/r14/src/rtl/sram_64x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.5,
   "target_ns": 7.5
  },
  {
   "port": "ring_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cangw_tb",
  "files": [
   "build/r14/src/model/cangw_model_frame.sv",
   "build/r14/src/model/cangw_model.sv",
   "build/r14/src/tb/cangw_tb_pkg.sv",
   "build/r14/src/tb/can_line.sv",
   "build/r14/src/tb/host_source.sv",
   "build/r14/src/tb/host_sink.sv",
   "build/r14/src/tb/ring_master.sv",
   "build/r14/src/tb/cangw_tb.sv"
  ],
  "inc": [
   "build/r14/src/tb"
  ],
  "data": [],
  "seconds": 37,
  "plusargs": [
   "+test=workload",
   "+test=frames",
   "+test=errors",
   "+test=drops",
   "+test=resets",
   "+test=sequencer",
   "+test=decoder",
   "+test=timing",
   "+test=frames +seed=2 +short_nominal",
   "+test=overload",
   "+test=ring_resets",
   "+test=confinement"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/r14/src/model/cangw_model.sv",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_data_phase_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
