# ============================================================================
# padding.tcl : one site beside cells with many signal pins
# ============================================================================

# Masters with at least this many signal pins get one free site on each side.
# A signal pin is any pin that is neither power nor ground, clock pins
# included, so SDFH (D, SE, SI, CLK and QN) has five and is padded.
set padding_pin_count 5

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[signal_pin_count $master] >= $::padding_pin_count} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

proc pad_wide_cells {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "padding: [llength $masters] masters get one site each side"
  return $masters
}
