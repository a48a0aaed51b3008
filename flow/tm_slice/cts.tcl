# ============================================================================
# cts.tcl : top clock tree, timing repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_scenes $::env(LEVEL_DIR)/place.odb $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_wire_rc -clock -layer $clock_layer

pad_wide_cells

# ---------------------------------------------------------------- clock tree
# The clock enters at the foot of the open channel, so the root reaches the
# band up that channel. The banks' clock pins are sinks with the insertion
# delay that their views give, and the AXI4-Lite gate is a branch point.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew
report_cts -out_file $::env(LEVEL_DIR)/reports/cts.tree.rpt

set trunk [clock_trunk_nets]
set_net_routing -layers $trunk_layers $trunk
puts "cts: [llength $trunk] clock nets above the leaves kept to $trunk_layers"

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
run_hook top_cts
