# ============================================================================
# floorplan.tcl : laypnr end checks after the floorplan
# ============================================================================

# Cells are not placed yet, so the run ends on the grid, clocks and timed
# endpoints alone.
check_run {power_grid clocked timed}
