{
 "top": "ldr_top",
 "files": [
  "rtl/ldr_slice_pkg.sv",
  "rtl/ldr_sync.sv",
  "rtl/ldr_test_mux.sv",
  "rtl/ldr_reset_sync.sv",
  "rtl/ldr_clock_gate.sv",
  "rtl/ldr_regfile_128x64.sv",
  "rtl/ldr_reg_bridge.sv",
  "rtl/ldr_reg_port.sv",
  "rtl/ldr_init_sweep.sv",
  "rtl/ldr_send_writer.sv",
  "rtl/ldr_event_input.sv",
  "rtl/ldr_match_lane.sv",
  "rtl/ldr_state_bypass.sv",
  "rtl/ldr_filter.sv",
  "rtl/ldr_discriminator.sv",
  "rtl/ldr_request_fifo.sv",
  "rtl/ldr_slice.sv",
  "rtl/ldr_ram_256x64.sv",
  "rtl/ldr_ram_2048x39.sv",
  "rtl/ldr_reg_hub.sv",
  "rtl/ldr_top_regs.sv",
  "rtl/ldr_merge_buffer.sv",
  "rtl/ldr_merge.sv",
  "rtl/ldr_replay_queue.sv",
  "rtl/ldr_conn_lookup.sv",
  "rtl/ldr_request_out.sv",
  "rtl/ldr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ldr_tb",
  "files": [
   "tb/ldr_ref_pkg.sv",
   "tb/ldr_traffic_pkg.sv",
   "tb/ldr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=latency +seed=2",
   "+test=losses +seed=3",
   "+test=distances +seed=4",
   "+test=credits +seed=5",
   "+test=registers +seed=6",
   "+test=reset_main +seed=7",
   "+test=reset_reg +seed=8",
   "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
   "+test=random +seed=11",
   "+test=random +seed=12",
   "+test=random +seed=13"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/ldr_ref.py",
 "macros": [
  "ldr_slice",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/top.mk",
  "sdc": [
   "sdc/ldr_top_fast_func.sdc",
   "sdc/ldr_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_events_per_kcycle",
  "claimed": 1000
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
