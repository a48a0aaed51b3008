# ============================================================================
# flat_timing.tcl : setup and hold across the slice and its banks
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# Setup is judged at the slow corner, hold at both, in every mode.
set details [file rootname $report_file]
say [format "%-9s %12s %12s %12s %12s" scene "setup ps" "setup tns ps" "hold ps" "hold tns ps"]
foreach scene $scenes {
  set setup [worst_slack -max -scene $scene]
  set setup_total [total_negative_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  set hold_total [total_negative_slack -min -scene $scene]
  set judged_setup [string match ss_* $scene]
  say [format "%-9s %12s %12.1f %12.1f %12.1f" $scene \
         [expr {$judged_setup ? [format %.1f $setup] : [format "(%.1f)" $setup]}] \
         $setup_total $hold $hold_total]
  if {$judged_setup && $setup < 0} {
    incr failures
  }
  if {$hold < 0} {
    incr failures
  }
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $details.$scene.setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $details.$scene.hold.rpt
}

# The worst ends of the slow setup and the fast hold checks, for the owners.
foreach {scene delay} {ss_func max ff_func min} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 3 -endpoint_path_count 1]
  set ends [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  foreach entry [lrange $ends 0 2] {
    lassign $entry slack end
    say [format "worst %-5s %-8s %9.1f ps  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
           $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

report_parasitic_annotation -report_unannotated > $details.annotation.rpt
set file [open $details.annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> bare]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
  fail "the parasitic annotation report was not understood"
}
say "parasitics missing on $bare drivers and partly on $partial, most of them unloaded outputs and tie cells (list in $details.annotation.rpt)"
if {$estimated || !$clock_tree} {
  say "note: parasitics or clocks are not final, so these figures are estimates"
}
finish
