# ============================================================================
# top_eco.tcl : laypnr end checks of the top after the routed ECO
# ============================================================================

set reports $::env(LEVEL_DIR)/reports
report_failing_paths -format tsv -max_count 500 -file $reports/eco.failing.tsv

# Setup and hold are reported by scene and judged at sign-off.
check_run {placement power_grid routed route_violations clocked timed}
