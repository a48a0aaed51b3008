# ============================================================================
# routed.tcl : laypnr repair on extracted wires and wiring check
# ============================================================================

repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rules] \
  -route_args [list -droute_time_limit $::route_time_limit]

set faults [check_wiring]
if {$faults} {
  error "wiring: $faults opens, dead ends or rings"
}
