{
 "top": "tm_slice",
 "files": [
  "rtl/tm_pkg.sv",
  "rtl/tm_bank_secded_pkg.sv",
  "rtl/tm_write_pkg.sv",
  "rtl/tm_admission.sv",
  "rtl/tm_allocator.sv",
  "rtl/tm_axi_regs.sv",
  "rtl/tm_bank.sv",
  "rtl/tm_bank_arbiter.sv",
  "rtl/tm_bank_bitmap.sv",
  "rtl/tm_bank_link_store.sv",
  "rtl/tm_bank_read.sv",
  "rtl/tm_bank_secded_decode.sv",
  "rtl/tm_bank_secded_encode.sv",
  "rtl/tm_bank_steer.sv",
  "rtl/tm_bank_write.sv",
  "rtl/tm_clock_gate.sv",
  "rtl/tm_egress.sv",
  "rtl/tm_ingress.sv",
  "rtl/tm_link_check.sv",
  "rtl/tm_link_writer.sv",
  "rtl/tm_packet_builder.sv",
  "rtl/tm_queue_manager.sv",
  "rtl/tm_read_engine.sv",
  "rtl/tm_read_path.sv",
  "rtl/tm_read_merge.sv",
  "rtl/tm_release_walker.sv",
  "rtl/tm_scheduler.sv",
  "rtl/tm_slice.sv",
  "rtl/tm_sram_256x128.sv",
  "rtl/tm_sram_256x64.sv",
  "rtl/tm_write_path.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "spec": "doc/specification.rst",
 "model": "model/tm_reference_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "tm_bank"
 ],
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tm_slice_tb",
  "files": [
   "tb/models/tm_sram_model_pkg.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/models/fakeram_256x64.sv",
   "model/tm_reference_model.sv",
   "tb/tm_slice_tb_pkg.sv",
   "tb/tm_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=trim",
   "+test=full",
   "+test=core_reset",
   "+test=axi_reset",
   "+test=ecc_data",
   "+test=ecc_link",
   "+test=alternate",
   "+test=nearly_full",
   "+test=trickle",
   "+test=registers",
   "+test=collision"
  ]
 },
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tm_slice_func.sdc"
  ]
 }
}
