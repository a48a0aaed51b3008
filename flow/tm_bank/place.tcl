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

# ---------------------------------------------------------------- pair channel mouths
# Each pair channel's mouth turns a lane's wires towards its pins over the
# macro, and the router ran one track short at its corners. Global placement
# holds cells there to a lower density. The blockages are soft, so that taps
# and legalization may stand in them, and are removed after global
# placement, since a DEF reader refuses a soft blockage with a density.
set data_boxes [lsort -integer -index 0 [lmap macro [macros_of fakeram_256x128] {
  set box [$macro getBBox]
  list [$box xMin] [$box xMax] [$box yMax]
}]]
set mouths {}
foreach {west east} $data_boxes {
  set top [lindex $west 2]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [lindex $west 1] [expr {$top - [dbu $mouth_depth]}] \
    [lindex $east 0] [expr {$top + [dbu $mouth_height]}]]
  $blockage setMaxDensity $mouth_density
  $blockage setSoft
  lappend mouths $blockage
}

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach blockage $mouths {
  odb::dbBlockage_destroy $blockage
}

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
