{
 "top": "tau_top",
 "files": [
  "rtl/tau_pkg.sv",
  "rtl/tau_sync.sv",
  "rtl/tau_clock_gate.sv",
  "rtl/tau_bank_ram.sv",
  "rtl/tau_write_queue.sv",
  "rtl/tau_crossbar.sv",
  "rtl/tau_lane.sv",
  "rtl/tau_slice.sv",
  "rtl/tau_transform.sv",
  "rtl/tau_footprint.sv",
  "rtl/tau_tap_gen.sv",
  "rtl/tau_issue_arbiter.sv",
  "rtl/tau_issue_frame.sv",
  "rtl/tau_issue.sv",
  "rtl/tau_stream_in.sv",
  "rtl/tau_queue_ram.sv",
  "rtl/tau_feature_queue.sv",
  "rtl/tau_prefetch.sv",
  "rtl/tau_power_seq.sv",
  "rtl/tau_distribution.sv",
  "rtl/tau_clamp.sv",
  "rtl/tau_output.sv",
  "rtl/tau_top_frame.sv",
  "rtl/tau_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tau_tb",
  "files": [
   "rtl/tau_pkg.sv",
   "tb/tau_tb_pkg.sv",
   "tb/tau_tb_memory.sv",
   "tb/tau_tb_supply.sv",
   "tb/tau_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=zero_deg",
   "+test=stalls",
   "+test=bypass",
   "+test=power",
   "+test=reset +power_on_cycles=2 +verilator+rand+reset+2 +verilator+seed+42",
   "+test=fault",
   "+test=grids",
   "+test=identity",
   "+test=yaw_max",
   "+test=yaw_miss",
   "+test=axi_error"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/tau_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeregfile_128x64",
  "tau_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tau_top/config.mk",
  "sdc": [
   "constraints/tau_top_align.sdc",
   "constraints/tau_top_bypass.sdc",
   "constraints/tau_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "cells_per_kcycle_at_8_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}