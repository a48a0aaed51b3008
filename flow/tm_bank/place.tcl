# ============================================================================
# place.tcl : bank global placement, scan stitching and route estimate
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage $::env(LEVEL_DIR)/floorplan.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- padding
pad_wide_cells

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------- scan chains
stitch_scan_chains $lockup_latch $stitch_band
buffer_scan_enable scan_en $scan_enable_buffer $scan_enable_fanout $stitch_band $scan_enable_span

# ---------------------------------------------------------------- port buffers
# The link return leaves through logic and the access enables reach the
# clock gate's logic, so every port that switches gets a cell of its own.
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
global_connect

# ---------------------------------------------------------------- repair and legalization
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------- timing and congestion
estimate_parasitics -placement
report_stage place

set congestion $::env(LEVEL_DIR)/reports/place.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage place_groute $congestion

save_stage place
check_stage_rules
run_hook place
