# ============================================================================
# rules.tcl : manufacturability rule report of one layout
# ============================================================================

# The rules are the requirements' own and are kept here, apart from the
# flow's settings, so that a wrong setting in the flow shows as a fault.
set clock_layers   {tm_slice {M6 M7} tm_bank {M4 M5}}
set clock_ports    {clk}
set tree_cells     {^(BUF|INV|CKINV|HB|ICG)}
set reserved_layer M7
set reserved_every 4
set padding_pins   5

# A clock piece on another layer that stays within this distance (um) of
# one of its net's own pins is the way down to that pin, which the router
# must take on the lower layers. Trunks run tens of um between pins.
set pin_access 3.0

set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set want_routed [expr {[info exists ::env(RULES_ROUTED)] && $::env(RULES_ROUTED)}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
}

proc verdict {name ok detail} {
  say [format "%-16s %-11s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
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

# ---------------------------------------------------------------- layout
say "rules of $database"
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
set tech [ord::get_db_tech]
set design [$block getName]
if {![dict exists $clock_layers $design]} {
  verdict input 0 "no rules for a design named $design"
  finish
}

# ---------------------------------------------------------------- signal pins from the LEF
# Pins are counted from the cell LEF text, not from the database, and the
# two counts must agree. A signal pin is any pin that is neither power nor
# ground (clock pins count); a pin without USE is a signal pin, as LEF has it.
set lef_signal_pins [dict create]
set unparsed {}
foreach lef $::env(CELL_LEF) {
  set file [open $lef]
  set macro ""
  set pin ""
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        dict set lef_signal_pins $macro 0
      }
      PIN {
        if {$macro eq ""} {
          lappend unparsed "$lef:$number"
        }
        set pin [lindex $words 1]
        set use SIGNAL
      }
      USE {
        if {$pin eq ""} continue
        set use [lindex $words 1]
        if {$use ni {SIGNAL CLOCK POWER GROUND ANALOG SCAN TIEOFF RESET}} {
          lappend unparsed "$lef:$number"
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$use ni {POWER GROUND}} {
            dict incr lef_signal_pins $macro
          }
          set pin ""
        } elseif {$macro ne "" && [lindex $words 1] eq $macro} {
          set macro ""
        }
      }
    }
  }
  close $file
  if {$macro ne "" || $pin ne ""} {
    lappend unparsed "$lef:end of file inside $macro $pin"
  }
}
if {[llength $unparsed]} {
  verdict lef 0 "lines not understood: [lrange $unparsed 0 2]"
  finish
}

# ---------------------------------------------------------------- padding
set padded [dict create]
set disagree {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set name [$master getName]
  if {![dict exists $lef_signal_pins $name]} {
    lappend disagree "$name is in no cell LEF"
    continue
  }
  set count [dict get $lef_signal_pins $name]
  set in_database 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr in_database
    }
  }
  if {$count != $in_database} {
    lappend disagree "$name has $count signal pins in its LEF, $in_database in the layout"
  }
  if {$count >= $padding_pins} {
    dict lappend padded $name $inst
  }
}
if {[llength [lsort -unique $disagree]]} {
  verdict lef 0 [lrange [lsort -unique $disagree] 0 2]
  finish
}

# Each row keeps its cells in x order. Fill and decap cells are empty space
# here, and a macro or the row's end takes the place of a neighbour.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tight {}
set instance_count 0
set masters_table {}
foreach master [lsort [dict keys $padded]] {
  set instances [dict get $padded $master]
  lappend masters_table [format "  %-28s %3d pins %7d instances" $master [dict get $lef_signal_pins $master] [llength $instances]]
  incr instance_count [llength $instances]
}
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set spans [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
  set last [expr {[llength $cells] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    if {![dict exists $padded [[$inst getMaster] getName]]} continue
    set left [expr {$x0 - $site_width}]
    set right [expr {$x1 + $site_width}]
    set in_row 0
    foreach span $spans {
      lassign $span row_x0 row_x1
      if {$left >= $row_x0 && $right <= $row_x1} {
        set in_row 1
      }
    }
    set free [expr {$in_row
                    && ($i == 0 || [lindex $cells $i-1 1] <= $left)
                    && ($i == $last || [lindex $cells $i+1 0] >= $right)}]
    if {!$free} {
      lappend tight [$inst getName]
    }
  }
}

say "masters with $padding_pins or more signal pins:"
foreach line $masters_table {
  say $line
}
verdict padding [expr {!$unplaced && ![llength $tight]}] \
  "[dict size $padded] masters, $instance_count instances, [llength $tight] without a free site each side, $unplaced unplaced [lrange $tight 0 2]"

# ---------------------------------------------------------------- routing state
set wired 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
set routed [expr {$wired > 0}]
if {$want_routed && !$routed} {
  verdict routing 0 "a routed layout was asked for, and no signal net has wires"
}
if {$routed} {
  say [format "%-16s %-11s %s" routing "" "$wired nets with wires, $open_nets with none"]
}

# ---------------------------------------------------------------- reserved tracks
# Positions come from the track pattern of the layer itself: every fourth
# track from the first, across the die wherever the die reaches.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
set tracks {}
if {$grid ne "NULL"} {
  set patterns [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set i 0} {$i < $patterns} {incr i} {
    lassign [expr {$vertical ? [$grid getGridPatternX $i] : [$grid getGridPatternY $i]}] origin count step
    for {set k 0} {$k < $count} {incr k} {
      lappend tracks [expr {$origin + $k * $step}]
    }
  }
}
set tracks [lsort -integer -unique $tracks]
set reserved {}
for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
  lappend reserved [lindex $tracks $i]
}
set half [expr {[$layer getWidth] / 2}]

# A shape is on a reserved track where it comes within half a wire width of
# the track's centre line. Tracks are sorted, so a bisection finds the first.
proc on_reserved {low high} {
  set low [expr {$low - $::half}]
  set high [expr {$high + $::half}]
  set first 0
  set last [llength $::reserved]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $::reserved $middle] <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  expr {$first < [llength $::reserved] && [lindex $::reserved $first] < $high}
}

proc across {box} {
  if {$::vertical} {
    list [$box xMin] [$box xMax]
  } else {
    list [$box yMin] [$box yMax]
  }
}

# Via shapes are split into their layers by the via's own boxes. Most vias
# never reach the layer, which is noted once for each via.
set via_reaches [dict create]
proc via_boxes_on {shape layer} {
  set via [$shape getTechVia]
  set name [$via getName]
  if {![dict exists $::via_reaches $name]} {
    dict set ::via_reaches $name [expr {$layer in [list [$via getTopLayer] [$via getBottomLayer]]}]
  }
  if {![dict get $::via_reaches $name]} {
    return {}
  }
  set outline [$via getBBox]
  set dx [expr {[$shape xMin] - [$outline xMin]}]
  set dy [expr {[$shape yMin] - [$outline yMin]}]
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend found [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $found
}

set hits [dict create signal 0 supply 0 pins 0 blocks 0]
set examples {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        foreach box [via_boxes_on $shape $layer] {
          lassign $box x0 y0 x1 y1
          if {[on_reserved {*}[expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}]]} {
            dict incr hits $kind
            lappend examples [$net getName]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer && [on_reserved {*}[across $shape]]} {
        dict incr hits $kind
        lappend examples [$net getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[$part getTechLayer] eq $layer && [on_reserved {*}[across $part]]} {
            dict incr hits $kind
            lappend examples [$net getName]
          }
        }
      } elseif {[$box getTechLayer] eq $layer && [on_reserved {*}[across $box]]} {
        dict incr hits $kind
        lappend examples [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [on_reserved {*}[across $box]]} {
        dict incr hits pins
        lappend examples [$bterm getName]
      }
    }
  }
}

# Obstructions and pins of a hardened block, placed by its transform.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set transform [$inst getTransform]
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} continue
    set rect [$box getBox]
    $transform apply $rect
    if {[on_reserved {*}[across $rect]]} {
      dict incr hits blocks
      lappend examples [$inst getName]
    }
  }
}

set fixed [expr {[dict get $hits supply] + [dict get $hits pins] + [dict get $hits blocks]}]
set pitch [expr {[llength $tracks] > 1 ? [lindex $tracks 1] - [lindex $tracks 0] : 0}]
set placement [format "%d of %d %s tracks, first at %.3f um, every %.3f um" [llength $reserved] \
  [llength $tracks] $reserved_layer [um [lindex $reserved 0]] [um [expr {$pitch * $reserved_every}]]]
if {![llength $reserved]} {
  verdict reserved 0 "no $reserved_layer track grid"
} elseif {$routed} {
  verdict reserved [expr {![dict get $hits signal] && !$fixed}] \
    "$placement: [dict get $hits signal] signal, [dict get $hits supply] supply, [dict get $hits pins] pin and [dict get $hits blocks] block shapes on them [lrange [lsort -unique $examples] 0 2]"
} else {
  verdict reserved [expr {!$fixed}] \
    "$placement: [dict get $hits supply] supply, [dict get $hits pins] pin and [dict get $hits blocks] block shapes on them, signal wiring not judged (not routed) [lrange [lsort -unique $examples] 0 2]"
}

# ---------------------------------------------------------------- clock layers
# The tree is traced from the clock port through buffers, inverters and
# clock gates. A net that reaches a register, latch or macro clock pin is a
# leaf. The others lie above leaf level and keep to the level's layers.
set allowed [dict get $clock_layers $design]
set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict clock_layers 0 "no clock port $port"
    finish
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
set trunks {}
set leaves 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set endpoints 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $tree_cells $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr endpoints
    }
  }
  if {$endpoints} {
    incr leaves
  } else {
    lappend trunks $net
  }
}

if {!$routed} {
  say [format "%-16s %-11s %s" clock_layers "not judged" \
    "[llength $trunks] nets above leaf level and $leaves leaf nets, no wiring to judge yet"]
} else {
  set access [expr {round($pin_access * [$tech getDbUnitsPerMicron])}]
  set off_layer 0
  set unwired 0
  set examples {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unwired
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] in $allowed} continue
      set near 0
      foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] - $access && [$shape xMax] <= [$pin xMax] + $access
            && [$shape yMin] >= [$pin yMin] - $access && [$shape yMax] <= [$pin yMax] + $access} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr off_layer
        lappend examples "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  verdict clock_layers [expr {!$off_layer && !$unwired && [llength $trunks]}] \
    "[llength $trunks] nets above leaf level on [join $allowed -]: $off_layer segments off their layers, $unwired nets without wires, $leaves leaf nets [lrange $examples 0 2]"
}

finish
