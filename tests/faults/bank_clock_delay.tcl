# deliberate test bug: the clock of u_bank_5 runs through twelve more buffers
# ============================================================================
# bank_clock_delay.tcl : a top netlist copy with one bank's clock late
# ============================================================================

lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set start [string first " tm_bank u_bank_5 " $text]
if {$start < 0 || ![regexp -start $start -indices {\.clk\(([^)]*)\)} $text -> span]} {
  puts "no clock pin of u_bank_5 found"
  exit 1
}
lassign $span first last
set clock [string trim [string range $text $first $last]]
set text [string replace $text $first $last skew_fault_11]

set buffers ""
set previous $clock
for {set i 0} {$i < 12} {incr i} {
  append buffers " wire skew_fault_$i;\n BUFx2_ASAP7_75t_R skew_fault_buffer_$i (.A($previous), .Y(skew_fault_$i));\n"
  set previous skew_fault_$i
}
set end [string last "endmodule" $text]
set text [string replace $text $end $end+8 "$buffers\nendmodule"]

set out [open $target w]
puts -nonewline $out $text
close $out
puts "fault: u_bank_5/clk moved from $clock behind 12 buffers in $target"
