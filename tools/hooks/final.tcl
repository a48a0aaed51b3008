# ============================================================================
# final.tcl : laypnr end checks on the filled and extracted bank
# ============================================================================

set reports $::env(LEVEL_DIR)/reports
report_failing_paths -format tsv -max_count 500 -file $reports/final.failing.tsv

check_run {placement power_grid routed route_violations clocked timed setup hold limits}
