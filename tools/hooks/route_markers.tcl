# ============================================================================
# route_markers.tcl : laypnr check of the routed wires into a marker report
# ============================================================================

detailed_route -check_only -output_drc $::marker_report
