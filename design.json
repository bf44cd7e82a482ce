{
 "top": "taberg_ce",
 "files": [
  "rtl/tce_pkg.sv",
  "rtl/tce_clock_gate.sv",
  "rtl/tce_reset_sync.sv",
  "rtl/tce_clock_ctrl.sv",
  "rtl/tce_sram_staging.sv",
  "rtl/tce_sram_kernel.sv",
  "rtl/tce_sram_weights.sv",
  "rtl/tce_sram_reorder.sv",
  "rtl/tce_ingress.sv",
  "rtl/tce_covsynth.sv",
  "rtl/tce_recip.sv",
  "rtl/tce_mac_lane.sv",
  "rtl/tce_lane_sched.sv",
  "rtl/tce_solver.sv",
  "rtl/tce_filter.sv",
  "rtl/tce_egress.sv",
  "rtl/taberg_ce.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "taberg_ce_tb",
  "files": [
   "tb/taberg_ce_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=load68 +seed=2",
   "+test=idle +seed=3",
   "+test=resets +seed=4",
   "+test=backpressure +seed=5",
   "+test=config +seed=6",
   "+test=errors +seed=7",
   "+test=slots +seed=8",
   "+test=rank +seed=9",
   "+test=directed +seed=11",
   "+test=mixed1 +seed=10",
   "+test=mixed3 +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/taberg_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "flow/constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_prb_symbol",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
