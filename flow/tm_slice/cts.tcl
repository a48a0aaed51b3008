# ============================================================================
# cts.tcl : top clock tree, timing repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_scenes $::env(LEVEL_DIR)/place.odb $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_layer

pad_wide_cells

# ---------------------------------------------------------------- clock tree
# The clock enters at the foot of the open channel, so the root reaches the
# band up that channel. The banks' clock pins are sinks with the insertion
# delay that their views give, and the AXI4-Lite gate is a branch point.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew
report_cts -out_file $::env(LEVEL_DIR)/reports/cts.tree.rpt

set layer_range $trunk_layers
set layer_nets [clock_trunk_nets]
run_hook net_layers
set trunk $layer_nets
puts "cts: [llength $trunk] clock nets above the leaves kept to $trunk_layers"

# Port delays count from the mean arrival at the registers, so the
# constraints are read again against the built tree.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes cts_tree

# ---------------------------------------------------------------- scan pass-through
# The banks' chains and scan enables run between the south ports and the
# banks' pin edges, up to 500 um, and the chains' ports have budgets in both
# modes. Their nets take the fastest layers, and repair's buffers on them
# follow.
set pass_names {}
foreach pin [concat [get_pins -of_objects [get_cells [concat $lower_banks $upper_banks]] -filter "name =~ scan_*"] \
                    [get_ports {scan_in* scan_out*}]] {
  foreach net [get_nets -quiet -of_objects $pin] {
    lappend pass_names [get_full_name $net]
  }
}
set pass_names [lsort -unique $pass_names]
set layer_nets [get_nets $pass_names]
run_hook net_layers
puts "cts: [llength $pass_names] scan pass-through nets kept to $trunk_layers"

# ---------------------------------------------------------------- repair
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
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
