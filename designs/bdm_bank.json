{
 "top": "bdm_bank",
 "files": [
  "rtl/skid_buffer.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x48.sv",
  "rtl/sram_256x16.sv",
  "rtl/preamble_estimator.sv",
  "rtl/bist_collar.sv",
  "rtl/farrow_interpolator.sv",
  "rtl/loop_filter.sv",
  "rtl/nco_rotator.sv",
  "rtl/soft_demapper.sv",
  "rtl/timing_detector.sv",
  "rtl/demod_datapath.sv",
  "rtl/burst_loader.sv",
  "rtl/pass_sequencer.sv",
  "rtl/llr_drain.sv",
  "rtl/bdm_channel.sv",
  "rtl/sync_2ff.sv",
  "rtl/sram_256x32.sv",
  "rtl/descriptor_queue.sv",
  "rtl/burst_steering.sv",
  "rtl/llr_merge.sv",
  "rtl/llr_queue.sv",
  "rtl/ahb_regs.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/cdc.sv",
  "rtl/bdm_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.27,
   "target_ns": 7.27
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bdm_bank_tb",
  "files": [
   "tb/ahb_lite_master.sv",
   "tb/bdm_bank_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=mixed +seed=2",
   "+test=short +seed=3",
   "+test=backpressure +seed=4",
   "+test=ahb +seed=5",
   "+test=reset_core +seed=6",
   "+test=reset_ahb +seed=7",
   "+test=bist +seed=8",
   "+test=idle_abort +seed=9",
   "+test=stress +seed=10"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bdm_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist",
  "bdm_channel"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/bdm_bank/config.mk",
  "sdc": [
   "constraints/bdm_bank.sdc"
  ]
 },
 "goal": {
  "figure": "bench_burst_interval_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
