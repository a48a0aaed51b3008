# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level_dir $::env(LEVEL_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_db $level_dir/$stage.odb
set block [ord::get_db_block]
set design [$block getName]
source $flow_dir/$design/setup.tcl

set failures 0
proc verdict {name ok detail} {
  puts [format "check %-18s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ---------------------------------------------------------------- utilization
# A partition was sized for its target with scan flops, macros and the
# expected growth of its cells counted, and padding left out. Placement
# may add more buffers than expected. The top has
# no target of its own, and its cells must fit beside the banks.
lassign [cell_areas] cells macro_area
if {$utilization ne ""} {
  set property [odb::dbDoubleProperty_find $block sized_utilization]
  if {$property eq "NULL"} {
    verdict utilization 0 "the floorplan did not record its sizing"
  } else {
    set sized [$property getValue]
    verdict utilization [expr {abs($sized - 100.0 * $utilization) <= 1.0}] \
      [format "sized at %.2f %% for a target of %.0f %%" $sized [expr {100.0 * $utilization}]]
  }
  set placed [expr {100.0 * ($cells + $macro_area) / [core_area]}]
  verdict placed_density [expr {$placed <= 100.0 * $utilization + $placed_growth}] \
    [format "%.2f %% after placement, at most %.0f %% over the target" $placed $placed_growth]
} else {
  set free [expr {100.0 * $cells / ([core_area] - $macro_area)}]
  verdict utilization [expr {$free <= 100.0 * $free_density_max}] \
    [format "top cells fill %.2f %% of the core beside the banks, at most %.0f %%" \
      $free [expr {100.0 * $free_density_max}]]
}

# ---------------------------------------------------------------- keep-outs
set intruders {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
                 [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[overlaps $halo [box_um [$inst getBBox]]]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keep_outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# ---------------------------------------------------------------- pin sides
proc edge_segment {edge} {
  lassign [box_um [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
  switch -- $edge {
    top    { list $x0 $y1 $x1 $y1 }
    bottom { list $x0 $y0 $x1 $y0 }
    left   { list $x0 $y0 $x0 $y1 }
    right  { list $x1 $y0 $x1 $y1 }
    default { return $edge }
  }
}

proc on_segment {box segment} {
  lassign $box x0 y0 x1 y1
  lassign $segment sx0 sy0 sx1 sy1
  set tolerance 0.5
  if {$sx0 == $sx1} {
    expr {abs($x0 - $sx0) <= $tolerance || abs($x1 - $sx0) <= $tolerance
          ? $y0 >= $sy0 - $tolerance && $y1 <= $sy1 + $tolerance : 0}
  } else {
    expr {abs($y0 - $sy0) <= $tolerance || abs($y1 - $sy0) <= $tolerance
          ? $x0 >= $sx0 - $tolerance && $x1 <= $sx1 + $tolerance : 0}
  }
}

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set segment ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set segment [edge_segment $edge]
      break
    }
  }
  set box [box_um [$bterm getBBox]]
  if {$segment eq "" || ![on_segment $box $segment]} {
    lappend misplaced $name
  }
  incr counted
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] of $counted pins off their edge [lrange $misplaced 0 3]"

# ---------------------------------------------------------------- macro orientation
# The side of a master that holds its signal pins, turned by the instance.
proc pin_side {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box xMin] == 0} { dict incr sides west }
    if {[$box xMax] == $width} { dict incr sides east }
    if {[$box yMin] == 0} { dict incr sides south }
    if {[$box yMax] == $height} { dict incr sides north }
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
  set turns {
    R0 {} MX {north south south north} MY {east west west east} R180 {north south south north east west west east}
  }
  foreach {from to} [dict get $turns [$inst getOrient]] {
    if {$side eq $from} {
      return $to
    }
  }
  return $side
}

# The strip of the given depth in front of a macro's pin side.
proc front {inst depth} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch -- [pin_side $inst] {
    west  { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
    east  { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
    south { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
    north { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
  }
}

set blocked {}
foreach macro $macros {
  set strip [front $macro [expr {$pin_channel - 0.01}]]
  lassign $strip sx0 sy0 sx1 sy1
  lassign [box_um [$block getDieArea]] dx0 dy0 dx1 dy1
  if {$sx0 < $dx0 - 0.01 || $sy0 < $dy0 - 0.01 || $sx1 > $dx1 + 0.01 || $sy1 > $dy1 + 0.01} {
    lappend blocked "[$macro getName] faces the die edge"
    continue
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $strip [box_um [$other getBBox]]]} {
      lappend blocked "[$macro getName] faces [$other getName]"
    }
  }
}
verdict macro_pins [expr {![llength $blocked]}] \
  "[llength $blocked] macros whose pins face less than $pin_channel um [lrange $blocked 0 1]"

# Bank: the data macros face each other in pairs across a channel, and the
# link macro sits on the check macro. Top: every bank faces the spine.
proc check_macro_arrangement {design macros} {
  set faults {}
  switch -- $design {
    tm_bank {
      set data [lsearch -all -inline -regexp [lmap m $macros {list [[$m getMaster] getName] $m}] {^fakeram_256x128 }]
      foreach entry $data {
        set macro [lindex $entry 1]
        set partner ""
        lassign $::pair_channel least most
        foreach other [lmap e $data {lindex $e 1}] {
          if {$other ne $macro && [overlaps [front $macro $most] [box_um [$other getBBox]]]} {
            set partner $other
          }
        }
        if {$partner eq "" || ![overlaps [front $partner $most] [box_um [$macro getBBox]]]} {
          lappend faults "[$macro getName] has no facing partner within $most um"
        } elseif {[overlaps [front $macro $least] [box_um [$partner getBBox]]]} {
          lappend faults "[$macro getName] faces its partner across less than $least um"
        }
      }
      set link ""
      foreach cell [get_fanin -to [get_ports lk_data*] -flat -only_cells] {
        if {[get_property $cell ref_name] eq "fakeram_256x64"} {
          set link [sta::sta_to_db_inst $cell]
        }
      }
      foreach macro $macros {
        if {[[$macro getMaster] getName] ne "fakeram_256x64" || $macro eq $link} continue
        if {$link eq "" || [[$link getBBox] yMin] < [[$macro getBBox] yMax]} {
          lappend faults "the link macro is not above [$macro getName]"
        }
      }
    }
    tm_slice {
      foreach macro $macros {
        set below [expr {[um [[$macro getBBox] yMax]] <= $::spine_bottom + 0.01}]
        set side [pin_side $macro]
        if {($below && $side ne "north") || (!$below && $side ne "south")} {
          lappend faults "[$macro getName] has its pins $side, away from the spine"
        }
      }
    }
  }
  return $faults
}

set orientation_faults [check_macro_arrangement $design $macros]
verdict macro_orientation [expr {![llength $orientation_faults]}] \
  "[llength $orientation_faults] faults [lrange $orientation_faults 0 1]"

# ---------------------------------------------------------------- routing layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
set top_level [[$tech findLayer $highest] getRoutingLevel]
set layer_ok [expr {[$block getMaxRoutingLayer] == $top_level
                    && [$block getMinRoutingLayer] == [[$tech findLayer $lowest] getRoutingLevel]}]
set high_pins {}
set supply_faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni $supply_pin_layers} {
          lappend supply_faults "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr {$layer_ok && ![llength $high_pins]}] \
  "signals $signal_layers, [llength $high_pins] pins above $highest"
verdict supply_pins [expr {![llength $supply_faults] && [$block findNet VDD] ne "NULL" && [$block findNet VSS] ne "NULL"}] \
  "supply pins on $supply_pin_layers [lrange $supply_faults 0 1]"

# Every fourth track of the reserved layer carries a blockage from the die's
# foot to its top edge at that track.
if {[info exists reserved_layer]} {
  set layer [$tech findLayer $reserved_layer]
  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [[$block getDieArea] yMin]} {
      dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]
    }
  }
  set tracks [[$block findTrackGrid $layer] getGridX]
  set open 0
  for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
    set x [lindex $tracks $i]
    set height [expr {$x < [dbu $notch_x] ? [dbu $die_height] : [dbu $notch_y]}]
    if {![dict exists $covered $x] || [dict get $covered $x] < $height} {
      incr open
    }
  }
  verdict reserved_tracks [expr {!$open}] \
    "[dict size $covered] $reserved_layer blockages, $open reserved tracks left open"
}

# ---------------------------------------------------------------- scan flops
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
verdict scan_swap [expr {![llength $plain] && [llength $flops]}] \
  "[llength $flops] SDFH flops, [llength $plain] flops without scan"

# A net's loads behind buffers and inverters, which repair may have added.
proc loads_behind_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

set enable_loads {}
foreach load [loads_behind_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match "*ITerm*" $load]} {
    lappend enable_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}
set unconnected 0
foreach flop $flops {
  if {"[$flop getName]/SE" ni $enable_loads} {
    incr unconnected
  }
}
verdict scan_enable [expr {!$unconnected}] "$unconnected scan flops whose SE is not scan_en"

# ---------------------------------------------------------------- scan chains
# Each chain is followed from its scan_in port through SI pins and lockup
# latches to the scan_out port of the same index.
set visited [dict create]
set chain_faults {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] drives nothing"
    continue
  }
  set length 0
  set end ""
  while {1} {
    set next {}
    foreach load [loads_behind_buffers $net] {
      if {[string match "*BTerm*" $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend next $load
      } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend next $load
      } elseif {[[$inst getMaster] getName] eq $lockup_latch && $pin eq "D"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set end "[llength $next] successors after $length flops"
      break
    }
    set item [lindex $next 0]
    if {[string match "*BTerm*" $item]} {
      set end [$item getName]
      break
    }
    set inst [$item getInst]
    if {[[$inst getMaster] isBlock]} {
      set end "block"
      break
    }
    if {[is_scan_flop $inst]} {
      if {[dict exists $visited [$inst getName]]} {
        set end "loop at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      set end "open output"
      break
    }
  }
  if {$end eq "block"} continue
  incr chains
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "scan_in\[$index\] ends at $end"
  }
}
set missing [expr {[llength $flops] - [dict size $visited]}]
verdict scan_chains [expr {$chains > 0 && ![llength $chain_faults] && !$missing}] \
  "$chains chains, [dict size $visited] flops on them, $missing left out [lrange $chain_faults 0 1]"

# ---------------------------------------------------------------- padding
set padded [padded_masters]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.3f $y0] [list $x0 $x1 [expr {[[$inst getMaster] getName] in $padded}] [$inst getName]]
}
set tight {}
set checked 0
dict for {y cells} $rows {
  set cells [lsort -real -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 pad name
    if {!$pad} continue
    incr checked
    if {$i > 0 && $x0 - [lindex $cells $i-1 1] < $site_width - 0.001} {
      lappend tight $name
    } elseif {$i < [llength $cells] - 1 && [lindex $cells $i+1 0] - $x1 < $site_width - 0.001} {
      lappend tight $name
    }
  }
}
verdict padding [expr {![llength $tight]}] \
  "[llength $tight] of $checked padded cells without a free site each side [lrange $tight 0 2]"

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "CHECK FAIL: $failures checks failed for $design"
  exit 1
}
puts "CHECK PASS: $design"
