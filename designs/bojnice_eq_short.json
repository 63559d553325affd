{
 "top": "bojnice_eq",
 "files": [
  "build/eco/rtl/eq_pkg.sv",
  "build/eco/rtl/eq_clock_gate.sv",
  "build/eco/rtl/eq_sram.sv",
  "build/eco/rtl/eq_lane_position.sv",
  "build/eco/rtl/eq_slicer.sv",
  "build/eco/rtl/eq_lane.sv",
  "build/eco/rtl/eq_train_regs.sv",
  "build/eco/rtl/eq_lms_leak.sv",
  "build/eco/rtl/eq_lms_round.sv",
  "build/eco/rtl/eq_lms_field.sv",
  "build/eco/rtl/eq_train.sv",
  "build/eco/rtl/eq_reset_sync.sv",
  "build/eco/rtl/eq_align.sv",
  "build/eco/rtl/eq_soft_out.sv",
  "build/eco/rtl/eq_stats.sv",
  "build/eco/rtl/eq_axi_slave.sv",
  "build/eco/rtl/eq_regs.sv",
  "build/eco/rtl/bojnice_eq.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9475,
   "target_ns": 0.9475
  },
  {
   "port": "aclk",
   "period_ns": 1.895,
   "target_ns": 1.895
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bojnice_eq_tb",
  "files": [
   "build/eco/tb/eq_model_pkg.sv",
   "build/eco/tb/bojnice_eq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=train_waits +seed=1",
   "+test=host_collide +seed=1",
   "+test=saturation +seed=1",
   "+test=leak_mirror +seed=1",
   "+test=resweep +seed=1",
   "+test=axi_corners +seed=1",
   "+test=reset_clk +seed=1",
   "+test=reset_axi +seed=1",
   "+test=reset_min +seed=1",
   "+test=reset_broadcast +seed=1",
   "+test=statistics +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/tb/eq_model_pkg.sv",
 "macros": [
  "fakeregfile_64x64",
  "eq_lane",
  "eq_train"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bojnice_eq.cfg.tcl",
  "sdc": [
   "constraints/bojnice_eq_short.func.sdc"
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
