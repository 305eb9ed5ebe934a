{
 "top": "atb_tile",
 "files": [
  "rtl/atb_pkg.sv",
  "rtl/atb_prefix_adder.sv",
  "rtl/atb_lzc.sv",
  "rtl/atb_fp32_add.sv",
  "rtl/atb_bf16_mul.sv",
  "rtl/atb_bf16_mul_fp32.sv",
  "rtl/atb_dot_exact.sv",
  "rtl/atb_dot_unit.sv",
  "rtl/atb_delay_line.sv",
  "rtl/atb_fma_lane.sv",
  "rtl/atb_update_unit.sv",
  "rtl/atb_flush_reg.sv",
  "rtl/atb_clock_gate.sv",
  "rtl/atb_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0416,
   "target_ns": 1.0416
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sanya_atb_tb",
  "files": [
   "rtl/atb_band_store.sv",
   "rtl/atb_exp2.sv",
   "rtl/atb_exp2_table.sv",
   "rtl/atb_fp32_mul.sv",
   "rtl/atb_psum_bank.sv",
   "rtl/atb_psum_buffer.sv",
   "rtl/atb_query_stager.sv",
   "rtl/atb_reg_port.sv",
   "rtl/atb_regs.sv",
   "rtl/atb_reset_sync.sv",
   "rtl/atb_resets.sv",
   "rtl/atb_retire_out.sv",
   "rtl/atb_sequencer.sv",
   "rtl/atb_softmax_grad.sv",
   "rtl/atb_sram_256x256.sv",
   "rtl/atb_sram_64x256.sv",
   "rtl/atb_stall.sv",
   "rtl/atb_stream_in.sv",
   "rtl/atb_sync.sv",
   "rtl/sanya_atb.sv",
   "tb/atb_stream_check.sv",
   "tb/atb_csr_check.sv",
   "tb/atb_stall_check_pkg.sv",
   "tb/atb_retire_waits_pkg.sv",
   "tb/sanya_atb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.u_tile0",
  "seconds": 28,
  "plusargs": [
   "+test=registers",
   "+test=lengths",
   "+test=sustained_workload",
   "+test=seeded",
   "+test=backpressure +case=win40 +seed=1",
   "+test=backpressure +case=pad20 +seed=2",
   "+test=starve",
   "+test=stall_boundary",
   "+test=arithmetic",
   "+test=reset_core",
   "+test=reset_writes",
   "+test=reset_csr"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/atb_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/atb_tile_func.sdc"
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