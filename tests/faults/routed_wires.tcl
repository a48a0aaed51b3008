# deliberate test bug: wires on a reserved M7 track and a clock trunk on M3
# ============================================================================
# routed_wires.tcl : misplaced signal and clock wiring on a routed level
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)

# A net above leaf level: a clock net whose loads are all buffers.
proc trunk_net {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set buffers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } else {
        incr others
      }
    }
    if {$buffers && !$others} {
      return $net
    }
  }
  error "no clock trunk net with wires"
}

# A routed signal net.
proc signal_net {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return $net
    }
  }
  error "no routed signal net"
}

# A path added to a net's wiring, from (x, y) to (x, y + length), in dbu.
proc add_path {net layer x y length} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y + $length}]
  $encoder end
}

switch -- $fault {
  clock {
    set net [trunk_net]
    set pin [[lindex [$net getITerms] 0] getBBox]
    add_path $net M3 [expr {[$pin xMin] + 10000}] [expr {[$pin yMin] - 15000}] 30000
    puts "fault: [$net getName] gets 30 um of M3 10 um beside its pin"
  }
  reserved {
    set net [signal_net]
    set layer [$tech findLayer M7]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set x [expr {$origin + 80 * $step}]
    add_path $net M7 $x 20000 20000
    puts "fault: [$net getName] gets 20 um of M7 on the track at x = [expr {$x / 1000.0}] um"
  }
  default {
    error "no fault named $fault"
  }
}
write_db $::env(FAULT_DB)
