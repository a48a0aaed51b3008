# ============================================================================
# views.tcl : bank abstract and timing view for the top
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage $::env(LEVEL_DIR)/$::env(SOURCE_STAGE).odb

# The view leaves out the port driver, so that the top's own drivers are
# not counted twice.
set ::timing_view 1
read_constraints $sdc_func
estimate_parasitics -placement

set dir $::env(LEVEL_DIR)/views
file mkdir $dir
write_abstract_lef -bloat_occupied_layers $dir/tm_bank.lef
write_timing_model -library_name tm_bank_ss $dir/tm_bank_ss.lib

run_hook views
