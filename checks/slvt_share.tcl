# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells in netlists
# ============================================================================

# A level that another one given instantiates is counted once for each
# of its instances.
set limit_pct 25.0

set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
}

proc finish {} {
  say [expr {$::failures ? "FAIL" : "PASS"}]
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

proc fail {text} {
  say $text
  incr ::failures
  finish
}

# Masters by instance count in one Verilog netlist. Every statement must be
# a declaration, an assignment or an instance.
proc read_verilog_counts {path} {
  set file [open $path]
  set design ""
  set masters [dict create]
  set statement ""
  set comment 0
  while {[gets $file line] >= 0} {
    if {$comment} {
      if {[set end [string first "*/" $line]] < 0} continue
      set line [string range $line $end+2 end]
      set comment 0
    }
    regsub -all {/\*.*?\*/} $line {} line
    if {[set start [string first "/*" $line]] >= 0} {
      set line [string range $line 0 $start-1]
      set comment 1
    }
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq "endmodule"} continue
    append statement " " $line
    if {[string index $line end] ne ";"} continue

    set statement [string trim $statement]
    set first [lindex [regexp -inline {^\S+} $statement] 0]
    switch -- $first {
      module {
        if {$design ne ""} {
          close $file
          error "$path holds more than one module"
        }
        regexp {^module\s+([^\s(]+)} $statement -> design
      }
      input - output - inout - wire - assign - supply0 - supply1 {}
      default {
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master]} {
          close $file
          error "$path: not understood: [string range $statement 0 80]"
        }
        dict incr masters $master
      }
    }
    set statement ""
  }
  close $file
  if {[string trim $statement] ne ""} {
    error "$path: not understood at its end: [string range [string trim $statement] 0 80]"
  }
  if {$design eq ""} {
    error "$path holds no module"
  }
  return [list $design $masters]
}

# Masters by instance count in the COMPONENTS section of a DEF, whose
# header gives the count that must be found.
proc read_def_counts {path} {
  set file [open $path]
  set design ""
  set expected -1
  set masters [dict create]
  set found 0
  set inside 0
  set statement ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design
      if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> expected]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} break
    append statement " " $line
    if {[string index [string trim $line] end] ne ";"} continue
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $statement -> master]} {
      close $file
      error "$path: not understood: [string range [string trim $statement] 0 80]"
    }
    dict incr masters $master
    incr found
    set statement ""
  }
  close $file
  if {$design eq "" || $expected < 0} {
    error "$path has no DESIGN line or no COMPONENTS section"
  }
  if {$found != $expected} {
    error "$path: $found components read, $expected declared"
  }
  return [list $design $masters]
}

# ---------------------------------------------------------------- read
if {![llength $argv]} {
  fail "no netlist given"
}
set levels [dict create]
foreach path $argv {
  if {![file exists $path]} {
    fail "$path: no such file"
  }
  set reader [dict get {.v read_verilog_counts .def read_def_counts} [file extension $path]]
  if {[catch {$reader $path} result]} {
    fail $result
  }
  lassign $result design masters
  dict set levels $design [dict create path $path masters $masters copies 0]
}

# A level instantiated by no other given level is counted once.
set changed 1
while {$changed} {
  set changed 0
  dict for {design level} $levels {
    set copies 0
    set parents 0
    dict for {other parent} $levels {
      if {[dict exists $parent masters $design]} {
        incr parents
        set copies [expr {$copies + [dict get $parent copies] * [dict get $parent masters $design]}]
      }
    }
    if {!$parents} {
      set copies 1
    }
    if {$copies != [dict get $level copies]} {
      dict set levels $design copies $copies
      set changed 1
    }
  }
}

# ---------------------------------------------------------------- count
# Taps, fill and decap cells have no logic and are left out, as are macros
# and hardened levels.
set total [dict create cells 0 SL 0 L 0 R 0 other 0]
say [format "%-10s %6s %9s %9s %9s %9s %8s  %s" level copies cells RVT LVT SLVT "SLVT %" file]
dict for {design level} $levels {
  set counts [dict create cells 0 SL 0 L 0 R 0 other 0]
  dict for {master count} [dict get $level masters] {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts cells $count
    dict incr counts [expr {$flavour in {SL L R} ? $flavour : "other"}] $count
  }
  set copies [dict get $level copies]
  foreach key [dict keys $counts] {
    dict incr total $key [expr {$copies * [dict get $counts $key]}]
  }
  set cells [dict get $counts cells]
  say [format "%-10s %6d %9d %9d %9d %9d %8.2f  %s" $design $copies $cells [dict get $counts R] \
         [dict get $counts L] [dict get $counts SL] [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}] \
         [dict get $level path]]
}

set cells [dict get $total cells]
if {!$cells} {
  fail "no standard cells found"
}
set share [expr {100.0 * [dict get $total SL] / $cells}]
say [format "%-10s %6s %9d %9d %9d %9d %8.2f" total "" $cells [dict get $total R] [dict get $total L] \
       [dict get $total SL] $share]
if {[dict get $total other]} {
  say "[dict get $total other] cells of another flavour are counted as not SLVT"
}
if {$share > $limit_pct} {
  say [format "SLVT at %.2f %% of %d cells is over the limit of %.0f %%" $share $cells $limit_pct]
  incr failures
} else {
  say [format "SLVT at %.2f %% of %d cells, at most %.0f %%" $share $cells $limit_pct]
}
finish
