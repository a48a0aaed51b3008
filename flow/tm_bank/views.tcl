# ============================================================================
# views.tcl : bank abstract and timing view of one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage  $::env(SOURCE_STAGE)
foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/$stage.odb

# The view leaves out the port driver, so that the top's own drivers are
# not counted twice, and the driver's delay does not enter every arc.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_constraints $sdc_func

set parasitics $::env(LEVEL_DIR)/${stage}_$corner.spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set dir $::env(LEVEL_DIR)/views
file mkdir $dir
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $dir/tm_bank.lef
}
write_timing_model -library_name tm_bank_$corner $dir/tm_bank_$corner.lib

run_hook views
