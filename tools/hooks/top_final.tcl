# ============================================================================
# top_final.tcl : laypnr end checks of the filled and extracted top
# ============================================================================

set reports $::env(LEVEL_DIR)/reports
report_failing_paths -format tsv -max_count 500 -file $reports/final.failing.tsv

# Setup and hold are reported by scene and judged at sign-off.
check_run {placement power_grid routed route_violations clocked timed}
