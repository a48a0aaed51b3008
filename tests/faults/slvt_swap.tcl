# deliberate test bug: every RVT cell of a layout is swapped for its SLVT twin
# ============================================================================
# slvt_swap.tcl : a DEF copy with SLVT in place of RVT
# ============================================================================

lassign $argv source target
set in [open $source]
set lines [split [read $in] \n]
close $in

set inside 0
set swapped 0
set index 0
foreach line $lines {
  if {[regexp {^COMPONENTS } $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set inside 0
  }
  if {$inside && [regsub {^(\s*-\s+\S+\s+(?!TAPCELL)\S+_ASAP7_75t_)R(\s)} $line {\1SL\2} line]} {
    lset lines $index $line
    incr swapped
  }
  incr index
}
set out [open $target w]
puts -nonewline $out [join $lines \n]
close $out
puts "fault: $swapped RVT cells made SLVT in $target"
