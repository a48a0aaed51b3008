# deliberate test bug: a padded cell is pushed against its left neighbour
# ============================================================================
# padding_squeeze.tcl : one padded cell without its free site
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set left [lindex $cells $i-1 1]
    if {[signal_pins [$inst getMaster]] >= 5 && $x0 - $left >= $site} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - ($x0 - $left)}] $y
      puts "fault: [$inst getName] moved [expr {$x0 - $left}] dbu left, against [[lindex $cells $i-1 2] getName]"
      write_db $::env(FAULT_DB)
      exit 0
    }
  }
}
error "no padded cell with room to its left"
