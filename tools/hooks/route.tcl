# ============================================================================
# route.tcl : laypnr end checks after detailed routing
# ============================================================================

set reports $::env(LEVEL_DIR)/reports
report_failing_paths -format tsv -max_count 500 -file $reports/route.failing.tsv

check_run {placement power_grid routed route_violations clocked timed setup hold limits}
