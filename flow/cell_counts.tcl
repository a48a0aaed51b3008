# ============================================================================
# cell_counts.tcl : cells by threshold flavour in a netlist
# ============================================================================

lassign $argv netlist estimate slvt_limit

set text [read [open $netlist]]
set counts [dict create cells 0 SL 0 L 0 R 0 flops 0 gates 0 macros 0]

foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $text] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts cells
    dict incr counts $flavour
    if {[regexp {^(DFF|SDF)} $master]} {
      dict incr counts flops
    }
    if {[regexp {^ICG} $master]} {
      dict incr counts gates
    }
  } elseif {$master ne "module"} {
    dict incr counts macros
  }
}

set cells [dict get $counts cells]
proc share {part total} {
  expr {$total ? 100.0 * $part / $total : 0.0}
}

puts [format "%-24s %8d" "cells" $cells]
puts [format "%-24s %8d" "estimate" $estimate]
puts [format "%-24s %8.2f" "over estimate" [expr {double($cells) / $estimate}]]
puts [format "%-24s %8d" "flip-flops" [dict get $counts flops]]
puts [format "%-24s %8d" "clock gates" [dict get $counts gates]]
puts [format "%-24s %8d" "macros and blocks" [dict get $counts macros]]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts [format "%-24s %8d %6.1f %%" $name [dict get $counts $flavour] [share [dict get $counts $flavour] $cells]]
}

set slvt [share [dict get $counts SL] $cells]
if {$slvt > $slvt_limit} {
  puts "SLVT at [format %.1f $slvt] % of cells is over the limit of $slvt_limit %"
  exit 1
}
