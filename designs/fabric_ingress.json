{
 "top": "fabric_ingress",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/bank_ram.sv",
  "rtl/link_ram.sv",
  "rtl/slice_admission.sv",
  "rtl/slice_allocator.sv",
  "rtl/slice_cap_count.sv",
  "rtl/slice_completion.sv",
  "rtl/slice_decision.sv",
  "rtl/slice_last_cell.sv",
  "rtl/slice_queue_table.sv",
  "rtl/slice_read_scheduler.sv",
  "rtl/slice_registers.sv",
  "rtl/slice_rotator.sv",
  "rtl/slice_select_hold.sv",
  "rtl/slice_selector.sv",
  "rtl/slice_take.sv",
  "rtl/slice_write_buffer.sv",
  "rtl/slice_writer.sv",
  "rtl/link_slice.sv",
  "rtl/fabric_ingress.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/top_broadcast.sv",
  "rtl/top_config_registers.sv",
  "rtl/top_config_unit.sv",
  "rtl/top_door.sv",
  "rtl/top_pass_stage.sv",
  "rtl/top_pipe_framer.sv",
  "rtl/top_skid_buffer.sv",
  "rtl/top_slice_arbiter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "fabric_ingress_tb",
  "files": [
   "tb/fabric_ingress_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mix",
   "+test=latency",
   "+test=config",
   "+test=resets",
   "+test=errors",
   "+test=credit",
   "+test=backpressure",
   "+test=cells",
   "+test=stress",
   "+test=merges",
   "+test=refill"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/reference/fabric_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "link_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fabric_ingress/config.mk",
  "sdc": [
   "constraints/fabric_ingress.func.sdc"
  ]
 },
 "goal": {
  "figure": "fabric_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
