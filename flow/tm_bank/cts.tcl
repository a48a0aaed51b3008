# ============================================================================
# cts.tcl : bank clock tree, timing repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_scenes $::env(LEVEL_DIR)/place.odb $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_layer

pad_wide_cells

# ---------------------------------------------------------------- clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew
report_cts -out_file $::env(LEVEL_DIR)/reports/cts.tree.rpt

# Port delays count from the mean arrival at the registers, so the
# constraints are read again against the built tree.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes cts_tree

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_stage cts
report_scenes cts
report_clock_skew > $::env(LEVEL_DIR)/reports/cts.skew.rpt
report_clock_latency > $::env(LEVEL_DIR)/reports/cts.latency.rpt

save_stage cts
check_stage_rules
run_hook cts
