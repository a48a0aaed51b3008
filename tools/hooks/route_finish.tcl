# ============================================================================
# route_finish.tcl : laypnr finishing pass after detailed routing
# ============================================================================

set left [finish_route]
puts "route: $left violations left after the finishing pass"
detailed_route -check_only -output_drc $::env(LEVEL_DIR)/reports/route.drc.rpt
