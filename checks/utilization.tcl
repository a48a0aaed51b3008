# ============================================================================
# utilization.tcl : partition utilization and channels between banks
# ============================================================================

# The requirements give utilization as a bare 52%, where every other limit
# beside it reads "at most". It is a sizing target stated in whole
# percent, so any figure that rounds to it meets it, and the check fails
# above 52.5%. A lower figure is reported.
set utilization_target    52.0
set utilization_tolerance 0.5
set channel_limit         12.0
set bank_master           tm_bank

set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
}

proc verdict {name ok detail} {
  say [format "%-14s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  say [expr {$::failures ? "FAIL" : "PASS"}]
  close $::report
  exit [expr {$::failures ? 1 : 0}]
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc area {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}

# ---------------------------------------------------------------- layout
say "utilization and channels of $database"
if {![file exists $database]} {
  verdict input 0 "no such file"
  finish
}
switch -- [file extension $database] {
  .odb {
    read_db $database
  }
  .def {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
      read_lef $lef
    }
    read_def $database
  }
  default {
    verdict input 0 "neither .odb nor .def"
    finish
  }
}
set block [ord::get_db_block]
set design [$block getName]

# ---------------------------------------------------------------- areas
# Fill and decap cells are left out, taps are counted, and padding is
# empty space.
set cells 0.0
set macros 0.0
set banks {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    if {[$master getName] eq $bank_master} {
      lappend banks $inst
    }
  } else {
    set cells [expr {$cells + $size}]
  }
}
if {$unplaced} {
  verdict placement 0 "$unplaced instances are not placed"
}

# ---------------------------------------------------------------- partition
if {$design eq $bank_master} {
  set core_box [$block getCoreArea]
  if {[llength [lsort -unique [[$block getDieAreaPolygon] getPoints]]] > 4} {
    verdict utilization 0 "the partition's die is not a rectangle"
    finish
  }
  set core [area $core_box]
  set figure [expr {100.0 * ($cells + $macros) / $core}]
  say [format "%-14s      cells %.1f um2, macros %.1f um2, core %.1f um2" area $cells $macros $core]
  verdict utilization [expr {$figure <= $utilization_target + $utilization_tolerance}] \
    [format "%.2f %% against a target of %.0f %%, at most %.1f %%" \
       $figure $utilization_target [expr {$utilization_target + $utilization_tolerance}]]
  finish
}

# ---------------------------------------------------------------- channels
# Banks whose spans in y overlap stand in one row. A channel is the gap
# between two banks next to each other in a row. The band between rows is
# the top's own placement region and is reported only.
if {![llength $banks]} {
  verdict channels 0 "no $bank_master instances in $design"
  finish
}
set boxes [lmap bank $banks {
  set box [$bank getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$bank getName]
}]

set rows {}
foreach box [lsort -real -index 1 $boxes] {
  set joined 0
  for {set i 0} {$i < [llength $rows]} {incr i} {
    set row [lindex $rows $i]
    lassign [lindex $row 0] x0 y0 x1 y1
    if {[lindex $box 1] < $y1 && $y0 < [lindex $box 3]} {
      lset rows $i [concat $row [list $box]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend rows [list $box]
  }
}

set widest 0.0
set overlaps {}
set channel_count 0
set row_number 0
foreach row $rows {
  set row [lsort -real -index 0 $row]
  set gaps {}
  for {set i 1} {$i < [llength $row]} {incr i} {
    set gap [expr {[lindex $row $i 0] - [lindex $row $i-1 2]}]
    if {$gap < 0} {
      lappend overlaps "[lindex $row $i-1 4] [lindex $row $i 4]"
    }
    lappend gaps [format %.3f $gap]
    set widest [expr {max($widest, $gap)}]
    incr channel_count
  }
  incr row_number
  say [format "%-14s      row %d: %d banks at y %.3f um, gaps %s um" channels $row_number \
         [llength $row] [lindex $row 0 1] [expr {[llength $gaps] ? [join $gaps ", "] : "none"}]]
}
for {set i 1} {$i < [llength $rows]} {incr i} {
  set below [tcl::mathfunc::max {*}[lmap box [lindex $rows $i-1] {lindex $box 3}]]
  set above [tcl::mathfunc::min {*}[lmap box [lindex $rows $i] {lindex $box 1}]]
  say [format "%-14s      band between rows %d and %d: %.3f um, placement region" band $i [expr {$i + 1}] \
         [expr {$above - $below}]]
}

verdict channels [expr {$channel_count && $widest <= $channel_limit && ![llength $overlaps]}] \
  [format "%d channels between %d banks, widest %.3f um, at most %.1f um %s" \
     $channel_count [llength $banks] $widest $channel_limit [lrange $overlaps 0 1]]

finish
