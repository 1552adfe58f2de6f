{
 "top": "sailor_rxv",
 "files": [
  "rtl/rxv_pkg.sv",
  "rtl/rxv_conn_state_pkg.sv",
  "rtl/rxv_sram_256x128.sv",
  "rtl/rxv_clock_gate.sv",
  "rtl/rxv_sync.sv",
  "rtl/rxv_west_in.sv",
  "rtl/rxv_conn_store.sv",
  "rtl/rxv_lane_scan.sv",
  "rtl/rxv_pdu_marks.sv",
  "rtl/rxv_parse.sv",
  "rtl/rxv_ingress.sv",
  "rtl/rxv_digest.sv",
  "rtl/rxv_credit_lane.sv",
  "rtl/rxv_admit.sv",
  "rtl/rxv_stage_pages.sv",
  "rtl/rxv_stage_write.sv",
  "rtl/rxv_stage_banks.sv",
  "rtl/rxv_stage_plan.sv",
  "rtl/rxv_stage_seq.sv",
  "rtl/rxv_stage_out.sv",
  "rtl/rxv_stage.sv",
  "rtl/rxv_tracker_decisions.sv",
  "rtl/rxv_tracker.sv",
  "rtl/rxv_regs_pkg.sv",
  "rtl/rxv_apb_slave.sv",
  "rtl/rxv_core_regs.sv",
  "rtl/rxv_conn_flags.sv",
  "rtl/rxv_event_queue.sv",
  "rtl/rxv_regs.sv",
  "rtl/rxv_sweep.sv",
  "rtl/sailor_rxv.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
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
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sailor_rxv_tb",
  "files": [
   "tb/rxv_pdu_pkg.sv",
   "tb/rxv_stream_pkg.sv",
   "tb/rxv_ref_model.sv",
   "tb/sailor_rxv_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=teardown",
   "+test=errors",
   "+test=backpressure",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=resume",
   "+test=banks",
   "+test=overflow",
   "+test=config",
   "+test=capsule",
   "+test=random +seed=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": null,
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": null,
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}