# ============================================================================
# cts.tcl : laypnr end checks after the clock tree and repair
# ============================================================================

set reports $::env(LEVEL_DIR)/reports
report_failing_paths -format tsv -max_count 500 -file $reports/cts.failing.tsv

check_run {placement power_grid clocked timed setup hold limits}
