{
 "top": "rx_bank",
 "files": [
  "rtl/rx_pkg.sv",
  "rtl/rx_bank.sv",
  "rtl/rx_bank_chunk_pipe.sv",
  "rtl/rx_bank_hdr_pipe.sv",
  "rtl/rx_bank_lane_fifo.sv",
  "rtl/rx_bank_out.sv",
  "rtl/rx_bank_read.sv",
  "rtl/rx_bank_returns.sv",
  "rtl/rx_bank_write.sv",
  "rtl/rx_clock_gate.sv",
  "rtl/rx_reset_sync.sv",
  "rtl/rx_secded_dec.sv",
  "rtl/rx_secded_enc.sv",
  "rtl/rx_sram_128x64.sv",
  "rtl/rx_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_link",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_core",
   "period_ns": 0.74074,
   "target_ns": 0.74074
  }
 ],
 "reset": {
  "port": "rst_link_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_core_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rx_steer_tb",
  "files": [
   "rtl/rx_pkg.sv",
   "rtl/rx_core_ctl.sv",
   "rtl/rx_credit_return.sv",
   "rtl/rx_flit_in.sv",
   "rtl/rx_io_path.sv",
   "rtl/rx_io_read.sv",
   "rtl/rx_io_write.sv",
   "rtl/rx_regs.sv",
   "rtl/rx_steer.sv",
   "rtl/rx_steer_dispatch.sv",
   "rtl/rx_unpack.sv",
   "tb/models/AND2x2_ASAP7_75t_R.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/rx_steer_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_bank0",
  "plusargs": [
   "+test=workload +then=marked_pairs",
   "+test=order_channel",
   "+test=order_io",
   "+test=backpressure +then=ready_extremes",
   "+test=link_reset +then=stall_link_reset",
   "+test=core_reset +then=stall_core_reset",
   "+test=axi_reset +then=axi_reset_count",
   "+test=errors +then=held_parity",
   "+test=malformed +then=discard_rate",
   "+test=wrap",
   "+test=error_latched +then=inject_kinds",
   "+test=write_data_first +then=inject_phases"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rx_steer_model.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rx_bank.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}