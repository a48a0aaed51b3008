# ============================================================================
# eco.tcl : laypnr wiring check after the routed ECO
# ============================================================================

set faults [check_wiring]
if {$faults} {
  error "wiring: $faults opens, dead ends or rings"
}
