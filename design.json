{
 "top": "bourne_avs",
 "files": [
  "rtl/avs_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/config_word.sv",
  "rtl/clock_hub.sv",
  "rtl/mon_input.sv",
  "rtl/threshold_bank.sv",
  "rtl/slack_calc.sv",
  "rtl/core_min.sv",
  "rtl/throttle.sv",
  "rtl/cluster_min.sv",
  "rtl/droop_filter.sv",
  "rtl/hist_ram.sv",
  "rtl/hist_bank.sv",
  "rtl/trace_ram.sv",
  "rtl/trace_unit.sv",
  "rtl/cal_ram.sv",
  "rtl/calibration.sv",
  "rtl/volt_loop.sv",
  "rtl/pmc_if.sv",
  "rtl/ring_if.sv",
  "rtl/reg_access.sv",
  "rtl/bourne_avs.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "mclk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "pmc_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "mclk_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pmc_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bourne_avs_tb",
  "files": [
   "tb/avs_model.sv",
   "tb/bourne_avs_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=wake",
   "+test=recal",
   "+test=throttle",
   "+test=droop",
   "+test=hist",
   "+test=trace",
   "+test=loop",
   "+test=reset_mclk",
   "+test=reset_pmc",
   "+test=reset_ring",
   "+test=ring"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/avs_model.sv",
 "macros": [
  "fakeregfile_32x46",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/bourne_avs_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_codes_per_cycle",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}