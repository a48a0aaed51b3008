# deliberate test bug: one bank is moved 1 um to the east
# ============================================================================
# channel_shift.tcl : u_bank_1 one micron off its column
# ============================================================================

read_db $::env(CHECK_DB)
set bank [[ord::get_db_block] findInst u_bank_1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 1000}] $y
$bank setPlacementStatus FIRM
puts "fault: u_bank_1 moved from x = [expr {$x / 1000.0}] to [expr {($x + 1000) / 1000.0}] um"
write_db $::env(FAULT_DB)
