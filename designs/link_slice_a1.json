{
 "top": "link_slice",
 "files": [
  "build/eco/a1/rtl/clock_gate.sv",
  "build/eco/a1/rtl/bank_ram.sv",
  "build/eco/a1/rtl/link_ram.sv",
  "build/eco/a1/rtl/slice_admission.sv",
  "build/eco/a1/rtl/slice_allocator.sv",
  "build/eco/a1/rtl/slice_cap_count.sv",
  "build/eco/a1/rtl/slice_completion.sv",
  "build/eco/a1/rtl/slice_decision.sv",
  "build/eco/a1/rtl/slice_last_cell.sv",
  "build/eco/a1/rtl/slice_queue_table.sv",
  "build/eco/a1/rtl/slice_read_scheduler.sv",
  "build/eco/a1/rtl/slice_registers.sv",
  "build/eco/a1/rtl/slice_rotator.sv",
  "build/eco/a1/rtl/slice_select_hold.sv",
  "build/eco/a1/rtl/slice_selector.sv",
  "build/eco/a1/rtl/slice_take.sv",
  "build/eco/a1/rtl/slice_write_buffer.sv",
  "build/eco/a1/rtl/slice_writer.sv",
  "build/eco/a1/rtl/link_slice.sv"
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
  "sync": true
 },
 "bench": {
  "top": "fabric_ingress_tb",
  "files": [
   "rtl/fabric_ingress.sv",
   "rtl/reset_synchronizer.sv",
   "rtl/top_broadcast.sv",
   "rtl/top_config_registers.sv",
   "rtl/top_config_unit.sv",
   "rtl/top_door.sv",
   "rtl/top_pass_stage.sv",
   "rtl/top_pipe_framer.sv",
   "rtl/top_skid_buffer.sv",
   "rtl/top_slice_arbiter.sv",
   "tb/fabric_ingress_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=a1/cells",
   "+test=a1/credit",
   "+test=a1/workload",
   "+test=a1/latency",
   "+test=a1/sticky"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/reference/fabric_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/link_slice/config.mk",
  "sdc": [
   "constraints/link_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "credit_to_beat_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
