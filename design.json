{
 "top": "ssp",
 "files": [
  "rtl/ssp.sv",
  "rtl/ssp_back.sv",
  "rtl/ssp_clock_gate.sv",
  "rtl/ssp_coef_ram.sv",
  "rtl/ssp_envelope.sv",
  "rtl/ssp_fe_if.sv",
  "rtl/ssp_history.sv",
  "rtl/ssp_host_if.sv",
  "rtl/ssp_level.sv",
  "rtl/ssp_level_ram.sv",
  "rtl/ssp_mac_lane.sv",
  "rtl/ssp_normalizer.sv",
  "rtl/ssp_out_fifo.sv",
  "rtl/ssp_out_ram.sv",
  "rtl/ssp_rank.sv",
  "rtl/ssp_reset_sync.sv",
  "rtl/ssp_sequencer.sv",
  "rtl/ssp_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "clk_fab",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ssp_tb",
  "files": [
   "tb/ssp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=lower",
   "+test=even",
   "+test=upper",
   "+test=lengths_long",
   "+test=rules",
   "+test=backpressure",
   "+test=overflow",
   "+test=resets",
   "+test=resets_fab",
   "+test=resets_both"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ssp_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/ssp_func.sdc"
  ]
 },
 "goal": {
  "figure": "output_period_ratio",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
