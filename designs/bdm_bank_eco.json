{
 "top": "bdm_bank",
 "files": [
  "build/eco/src/rtl/skid_buffer.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/sram_256x48.sv",
  "build/eco/src/rtl/sram_256x16.sv",
  "build/eco/src/rtl/preamble_estimator.sv",
  "build/eco/src/rtl/bist_collar.sv",
  "build/eco/src/rtl/farrow_interpolator.sv",
  "build/eco/src/rtl/loop_filter.sv",
  "build/eco/src/rtl/nco_rotator.sv",
  "build/eco/src/rtl/soft_demapper.sv",
  "build/eco/src/rtl/timing_detector.sv",
  "build/eco/src/rtl/demod_datapath.sv",
  "build/eco/src/rtl/burst_loader.sv",
  "build/eco/src/rtl/pass_sequencer.sv",
  "build/eco/src/rtl/llr_drain.sv",
  "build/eco/src/rtl/bdm_channel.sv",
  "build/eco/src/rtl/sync_2ff.sv",
  "build/eco/src/rtl/sram_256x32.sv",
  "build/eco/src/rtl/descriptor_queue.sv",
  "build/eco/src/rtl/burst_steering.sv",
  "build/eco/src/rtl/llr_merge.sv",
  "build/eco/src/rtl/llr_queue.sv",
  "build/eco/src/rtl/ahb_regs.sv",
  "build/eco/src/rtl/mbist_ctrl.sv",
  "build/eco/src/rtl/cdc.sv",
  "build/eco/src/rtl/bdm_bank.sv"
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
