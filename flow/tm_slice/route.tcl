# ============================================================================
# route.tcl : top global and detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_scenes $::env(LEVEL_DIR)/cts.odb $modes
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set corner_region [list [expr {$notch_x - $corner_route_x}] [expr {$notch_y - $corner_route_below}] \
                       [expr {$notch_x + $corner_route_x}] [expr {$notch_y + $corner_route_above}]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment $corner_region -layer $layer -adjustment $corner_route_cut
}
set_wire_rc -clock -layer $clock_layer
set layer_range $trunk_layers
set layer_nets [clock_trunk_nets]
run_hook net_layers

pad_wide_cells

# ---------------------------------------------------------------- global route
# Unlike the bank's, this stage does not stop on an overflow that the router
# leaves: detailed routing goes on, and its violations stop the stage below.
# The overflow count stands in the pending list.
set reports $::env(LEVEL_DIR)/reports
set congestion $reports/route.congestion.rpt
global_route -verbose -congestion_iterations $route_iterations -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage route_groute $congestion
report_scenes route_groute

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/route.drc.rpt -droute_time_limit $route_time_limit

# A route stopped at its time limit leaves its markers mid-round, which a
# finishing pass on the wires as they stand mends where it can.
run_hook route_finish

# The router's result is kept apart from the stage's database, which make
# removes if the repair below stops on violations that the router left.
write_db $::env(LEVEL_DIR)/route_raw.odb

# ---------------------------------------------------------------- repair on extracted wires
# The top keeps 20 ps in hand on its own extracted wires, in place of the
# stage setting's 0: timed flat across the banks, the routed top of run 027
# read 6.5 ps less than with the banks' views, and it met by 0.8 ps.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set routed_setup_margin 20
run_hook routed

save_stage route

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $rules -for_timing
report_stage route
report_scenes route

check_stage_rules
run_hook top_route
