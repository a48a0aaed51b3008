// ============================================================================
// tm_slice_tb.f : file list of the top-level testbench
// ============================================================================

--timescale 1ns/1ps

// packages
rtl/tm_pkg.sv
rtl/tm_bank_secded_pkg.sv
rtl/tm_write_pkg.sv

// design
rtl/tm_clock_gate.sv
rtl/tm_sram_256x128.sv
rtl/tm_sram_256x64.sv
rtl/tm_bank_secded_encode.sv
rtl/tm_bank_secded_decode.sv
rtl/tm_bank_bitmap.sv
rtl/tm_bank_link_store.sv
rtl/tm_bank_write.sv
rtl/tm_bank_read.sv
rtl/tm_bank_steer.sv
rtl/tm_bank.sv
rtl/tm_ingress.sv
rtl/tm_admission.sv
rtl/tm_allocator.sv
rtl/tm_packet_builder.sv
rtl/tm_release_walker.sv
rtl/tm_write_path.sv
rtl/tm_queue_manager.sv
rtl/tm_scheduler.sv
rtl/tm_bank_arbiter.sv
rtl/tm_link_check.sv
rtl/tm_link_writer.sv
rtl/tm_read_engine.sv
rtl/tm_read_merge.sv
rtl/tm_egress.sv
rtl/tm_read_path.sv
rtl/tm_axi_regs.sv
rtl/tm_slice.sv

// memory and clock-gate models
tb/models/tm_sram_model_pkg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

// reference model and testbench
model/tm_reference_model.sv
tb/tm_slice_tb_pkg.sv
tb/tm_slice_tb.sv
