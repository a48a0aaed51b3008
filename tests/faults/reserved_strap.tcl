# deliberate test bug: a supply strap is drawn on a reserved M7 track
# ============================================================================
# reserved_strap.tcl : a VDD strap on the tenth reserved M7 track
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set x [expr {$origin + 40 * $step}]
set half [expr {[$layer getWidth] / 2}]

set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer [expr {$x - $half}] 10000 [expr {$x + $half}] 50000 STRIPE
puts "fault: VDD strap on M7 at x = [expr {$x / 1000.0}] um"
write_db $::env(FAULT_DB)
