# ============================================================================
# top_cts.tcl : laypnr end checks of the top after the clock tree
# ============================================================================

set reports $::env(LEVEL_DIR)/reports
report_failing_paths -format tsv -max_count 500 -file $reports/cts.failing.tsv

# Setup and hold are reported by scene and judged at sign-off, so that a
# database that misses them stays for the next stage's repair.
check_run {placement power_grid clocked timed}
