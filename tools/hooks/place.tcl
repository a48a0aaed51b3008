# ============================================================================
# place.tcl : laypnr routability, failing paths and end checks
# ============================================================================

set reports $::env(LEVEL_DIR)/reports

# The router's own estimate of what detailed routing can fill, beside the
# flow's global route. It reports and does not stop the stage.
set routable [check_routability -report_file $reports/place.routability.rpt]
puts "routability: [expr {$routable ? "likely to route" : "not likely to route"}]"

# Each failing register or port with the share of logic, wire and skew in
# its worst path, for the RTL and floorplan owners.
report_failing_paths -format tsv -max_count 500 -file $reports/place.failing.tsv

# Hold, limits and setup wait for the clock tree and repair.
check_run {placement power_grid clocked timed}
