# ============================================================================
# route.tcl : bank global and detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_scenes $::env(LEVEL_DIR)/cts.odb $modes
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_layer

pad_wide_cells

# ---------------------------------------------------------------- global route
# The router accepts a small overflow where the tracks beyond its adjusted
# capacity are free, and its early end can leave one. The full count of
# rounds clears it, and any overflow left stops the stage here.
set reports $::env(LEVEL_DIR)/reports
set congestion $reports/route.congestion.rpt
file delete -force $congestion
global_route -verbose -congestion_iterations $route_iterations -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage route_groute $congestion
report_scenes route_groute

lassign [route_overflow $congestion] overflow edges
if {$overflow} {
  error "global route: $overflow tracks of overflow on $edges gcell edges (see $congestion)"
}

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $reports/route.drc.rpt -droute_time_limit $route_time_limit

# ---------------------------------------------------------------- repair on extracted wires
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
run_hook routed

save_stage route

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $rules -for_timing
report_stage route
report_scenes route

check_stage_rules
run_hook route
