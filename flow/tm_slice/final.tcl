# ============================================================================
# final.tcl : top fill, parasitics and hand-off files
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_scenes $::env(LEVEL_DIR)/eco.odb $modes
set ::clock_tree_built 1
read_mode_constraints

# ---------------------------------------------------------------- fill
filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------- layout files
# The database and DEF are written ahead of extraction, which drops the
# router's patches. The bank's layout comes from its own final stage.
set dir $::env(LEVEL_DIR)
write_db $dir/final.odb
write_def $dir/final.def
write_verilog -remove_cells $filler_cells $dir/final.v
set bank_gds $::env(FLOW_ROOT)/build/tm_bank/final.gds
if {![file exists $bank_gds]} {
  error "no layout of the bank at $bank_gds"
}
run_hook top_stream

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $dir/final_$corner.spef
}
read_spef $dir/final_ss.spef

# ---------------------------------------------------------------- timing
report_stage final
report_scenes final

check_stage_rules
run_hook top_final
