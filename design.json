{
 "top": "rpe_top",
 "files": [
  "rtl/rpe_pkg.sv",
  "rtl/rpe_clock_gate.sv",
  "rtl/rpe_column.sv",
  "rtl/rpe_compactor.sv",
  "rtl/rpe_config_ctrl.sv",
  "rtl/rpe_egress.sv",
  "rtl/rpe_ingress.sv",
  "rtl/rpe_lane.sv",
  "rtl/rpe_lane_config.sv",
  "rtl/rpe_lane_egress.sv",
  "rtl/rpe_lane_fifo.sv",
  "rtl/rpe_mbist_engine.sv",
  "rtl/rpe_merge.sv",
  "rtl/rpe_predicate.sv",
  "rtl/rpe_record_fifo.sv",
  "rtl/rpe_reset_ctrl.sv",
  "rtl/rpe_reset_sync.sv",
  "rtl/rpe_ring.sv",
  "rtl/rpe_run_fifo.sv",
  "rtl/rpe_sel_fifo.sv",
  "rtl/rpe_sram_128x64.sv",
  "rtl/rpe_sram_256x64.sv",
  "rtl/rpe_sram_64x256.sv",
  "rtl/rpe_sync.sv",
  "rtl/rpe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "rpe_tb",
  "files": [
   "tb/rpe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 12,
  "plusargs": [
   "+test=workload",
   "+test=mbist",
   "+test=mbist_fault +stuck_macro=u_lane_gen[2].u_lane.u_sel_fifo.u_sram,u_lane_gen[0].u_lane.u_col_gen[3].u_column.u_sram,u_lane_gen[5].u_lane.u_run_fifo.u_sram,u_egress.u_stage_gen[1].u_sram +stuck_addr=127,0,255,63 +stuck_bit=5,63,0,255 +stuck_value=1,0,1,0 +transition_macro=u_lane_gen[3].u_lane.u_col_gen[1].u_column.u_sram,u_egress.u_stage_gen[0].u_sram +transition_addr=128,32 +transition_bit=31,200 +transition_dir=rise,fall",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=resets",
   "+test=ring",
   "+test=errors",
   "+test=batches",
   "+test=hot_column",
   "+test=egress",
   "+test=credit"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/rpe_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rpe_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}