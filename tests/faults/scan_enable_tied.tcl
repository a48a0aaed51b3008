# deliberate test bug: one scan flop has its scan enable tied low
# ============================================================================
# scan_enable_tied.tcl : a netlist copy with one SE pin at 0
# ============================================================================

lassign $argv source target
set in [open $source]
set lines [split [read $in] \n]
close $in

set flop ""
set tied ""
set index 0
foreach line $lines {
  if {$flop eq "" && [regexp {^\s*SDFH\S+\s+(\S+)} $line -> name]} {
    set flop $name
  }
  if {$flop ne "" && $tied eq "" && [regsub {\.SE\([^)]*\)} $line {.SE(1'b0)} line]} {
    lset lines $index $line
    set tied $flop
  }
  incr index
}
if {$tied eq ""} {
  puts "no SE pin found"
  exit 1
}
set out [open $target w]
puts -nonewline $out [join $lines \n]
close $out
puts "fault: SE of $tied tied to 0 in $target"
