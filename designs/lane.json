{
 "top": "lmf_lane",
 "files": [
  "rtl/lmf_align.sv",
  "rtl/lmf_bitpack.sv",
  "rtl/lmf_build_pkg.sv",
  "rtl/lmf_clock_gate.sv",
  "rtl/lmf_compact.sv",
  "rtl/lmf_decode.sv",
  "rtl/lmf_hash.sv",
  "rtl/lmf_lane.sv",
  "rtl/lmf_pack.sv",
  "rtl/lmf_page_in.sv",
  "rtl/lmf_pass_table.sv",
  "rtl/lmf_pidx_check.sv",
  "rtl/lmf_probe_out.sv",
  "rtl/lmf_release.sv",
  "rtl/lmf_run_expand.sv",
  "rtl/lmf_skid_buffer.sv",
  "rtl/lmf_stream_out.sv",
  "rtl/lmf_sv_ram.sv",
  "rtl/lmf_sv_read.sv",
  "rtl/lmf_sv_store.sv",
  "rtl/lmf_unpack.sv"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lmf_slice_tb",
  "files": [
   "rtl/lmf_bank_queue.sv",
   "rtl/lmf_broadcast.sv",
   "rtl/lmf_event_counter.sv",
   "rtl/lmf_filter_bank.sv",
   "rtl/lmf_filter_loader.sv",
   "rtl/lmf_filter_ram.sv",
   "rtl/lmf_output_stage.sv",
   "rtl/lmf_probe_crossbar.sv",
   "rtl/lmf_register_file.sv",
   "rtl/lmf_reorder_buffer.sv",
   "rtl/lmf_reset_sync.sv",
   "rtl/lmf_ring_node.sv",
   "rtl/lmf_scan_end.sv",
   "rtl/lmf_slice.sv",
   "rtl/lmf_sync.sv",
   "rtl/lmf_window_hold.sv",
   "tb/lmf_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases",
   "tb/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=lane64",
   "+test=keys",
   "+test=windows",
   "+test=dictkey",
   "+test=rle",
   "+test=filter",
   "+test=ring",
   "+test=resets",
   "+test=edges",
   "+test=reserved",
   "+test=rates"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [
  "fakeram_256x64"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/lane.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/interface.rst",
 "model": "model/lmf_model.py",
 "platform": "asap7",
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Analysis and design of FPGA-based hardware accelerators oriented to security applications in IoT"
  ]
 }
}
