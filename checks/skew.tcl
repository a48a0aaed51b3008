# ============================================================================
# skew.tcl : clock arrival spread over the slice and its banks
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set limit_ps 100.0

# The spread is taken over the clock pins of every register, latch and
# SRAM of the top and of all eight banks, in each scene. Before a tree is
# built every arrival is ideal and nothing is measured.
if {!$clock_tree} {
  fail "no clock tree in these netlists, so the spread of arrival is not measured"
}

set pins [all_registers -clock_pins]
set top_pins 0
foreach pin $pins {
  if {![string match u_bank_* [get_full_name $pin]]} {
    incr top_pins
  }
}
say [format "register clock pins: %d, %d of them in the top and %d in the banks" \
       [llength $pins] $top_pins [expr {[llength $pins] - $top_pins}]]

# Each pin's rising arrival from the rising clock edge, late and with the
# derates, as the timer reports it for one scene at a time.
say [format "%-9s %8s %8s %8s %8s %8s  %s" scene earliest latest spread setup hold "earliest and latest pins"]
foreach scene $scenes {
  sta::redirect_string_begin
  foreach pin $pins {
    puts "pin [get_full_name $pin]"
    report_arrival -scene $scene -digits 2 $pin
  }
  set text [sta::redirect_string_end]

  set earliest ""
  set latest ""
  set missing {}
  set name ""
  set arrival ""
  foreach line [concat [split $text \n] [list "pin"]] {
    if {[regexp {^pin (.*)$} $line -> next]} {
      if {$name ne ""} {
        if {$arrival eq ""} {
          lappend missing $name
        } else {
          if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
          }
          if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
          }
        }
      }
      set name $next
      set arrival ""
    } elseif {[regexp {^\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
      set arrival [expr {$arrival eq "" ? $late : max($arrival, $late)}]
    }
  }
  if {[llength $missing] || $earliest eq ""} {
    incr failures
    say "$scene: [llength $missing] register clock pins have no rising clock arrival [lrange $missing 0 1]"
    continue
  }
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  say [format "%-9s %8.1f %8.1f %8.1f %8.1f %8.1f  %s, %s" $scene [lindex $earliest 0] [lindex $latest 0] \
         $spread [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
         [lindex $earliest 1] [lindex $latest 1]]
  if {$spread > $limit_ps} {
    incr failures
  }
}
say [format "spread at most %.0f ps in every scene, times in ps, slack reported only" $limit_ps]
if {$estimated} {
  say "note: parasitics are estimated from placement, so the spread is an estimate"
}
finish
