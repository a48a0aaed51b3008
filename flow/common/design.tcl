# ============================================================================
# design.tcl : reading, timing and saving the design between stages
# ============================================================================

proc read_libraries {} {
  foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
    read_liberty $lib
  }
}

proc read_netlist {netlist top} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $top
}

proc read_stage {odb} {
  read_libraries
  read_db $odb
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# ---------------------------------------------------------------- scenes
# From the clock tree on, each mode is timed at the slow and the fast corner
# in one session. modes is a list of mode names and constraint files. The
# macros have one view, which serves both corners.
set scene_corners {ss LIB_SS ff LIB_FF}

proc read_scenes {odb modes} {
  foreach {corner libs} $::scene_corners {
    foreach lib $::env($libs) {
      read_liberty $lib
    }
  }
  foreach lib $::env(MACRO_LIB) {
    read_liberty $lib
  }
  read_db $odb
  set ::scene_modes $modes
  read_mode_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  foreach {mode sdc} $modes {
    foreach {corner libs} $::scene_corners {
      define_scene ${corner}_$mode -mode $mode -liberty [concat $::env($libs) $::env(MACRO_LIB)]
    }
  }
}

# Read again once the tree is built, so that port delays follow it.
proc read_mode_constraints {} {
  foreach {mode sdc} $::scene_modes {
    read_sdc -mode $mode $sdc
  }
}

proc scene_names {} {
  set names {}
  foreach {mode sdc} $::scene_modes {
    foreach {corner libs} $::scene_corners {
      lappend names ${corner}_$mode
    }
  }
  return $names
}

proc report_scenes {name} {
  set file [open $::env(LEVEL_DIR)/reports/$name.scenes w]
  puts $file [format "%-12s %10s %10s %10s %10s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach scene [scene_names] {
    puts $file [format "%-12s %10.1f %10.1f %10.1f %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $file
}

proc save_stage {name} {
  set dir $::env(LEVEL_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

# A stage ends with the tool's own checks where the flow names a hook for it.
proc run_hook {stage} {
  if {[info exists ::env(STAGE_HOOKS)] && $::env(STAGE_HOOKS) ne ""} {
    source $::env(STAGE_HOOKS)/$stage.tcl
  }
}

# ---------------------------------------------------------------- queries
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------- areas
# Fillers are empty space and count neither as cells nor in the Vt shares.
proc cell_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The core box, or for a rectilinear die the die polygon with the core's
# margin taken off all round: area less margin times perimeter, plus four
# margin squares, since a rectilinear outline has four more outer corners
# than inner ones.
proc core_area {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { um $value } }]
  if {[llength [lsort -unique $points]] <= 4} {
    return [expr {[um [$box dx]] * [um [$box dy]]}]
  }
  set margin [expr {[um [$box xMin]] - [um [[$block getDieArea] xMin]]}]
  set twice 0.0
  set perimeter 0.0
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $a xa ya
    lassign $b xb yb
    set twice [expr {$twice + $xa * $yb - $xb * $ya}]
    set perimeter [expr {$perimeter + abs($xb - $xa) + abs($yb - $ya)}]
  }
  expr {abs($twice) / 2 - $margin * $perimeter + 4 * $margin * $margin}
}

# Overflow summed over the congested gcell edges of a global route report.
# The router lists at most 20,000 edges, so a full list is a lower bound. It
# writes no report for a route without congestion.
proc route_overflow {report} {
  set overflow 0
  set edges 0
  if {![file exists $report]} {
    return [list 0 0]
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> count]} {
      incr overflow $count
      incr edges
    }
  }
  close $file
  return [list $overflow $edges]
}

proc report_stage {name {congestion ""}} {
  set dir $::env(LEVEL_DIR)/reports
  file mkdir $dir

  lassign [cell_areas] cells macros
  set core [core_area]
  set utilization [expr {100.0 * ($cells + $macros) / $core}]

  set counted 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
      incr counted
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }

  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]

  set summary [open $dir/$name.summary w]
  puts $summary [format "%-22s %12.1f" "cell area (um2)" $cells]
  puts $summary [format "%-22s %12.1f" "macro area (um2)" $macros]
  puts $summary [format "%-22s %12.1f" "core area (um2)" $core]
  puts $summary [format "%-22s %12.2f" "utilization (%)" $utilization]
  puts $summary [format "%-22s %12d" "instances" [llength [[ord::get_db_block] getInsts]]]
  puts $summary [format "%-22s %12.1f" "SLVT cells (%)" [expr {100.0 * $slvt / max($counted, 1)}]]
  puts $summary [format "%-22s %12.1f" "setup wns (ps)" $wns]
  puts $summary [format "%-22s %12.1f" "setup tns (ps)" $tns]
  puts $summary [format "%-22s %12.1f" "hold wns (ps)" $hold]
  if {$congestion ne ""} {
    lassign [route_overflow $congestion] overflow edges
    puts $summary [format "%-22s %12d" "route overflow" $overflow]
    puts $summary [format "%-22s %12d" "congested edges" $edges]
    if {$edges >= 20000} {
      puts $summary "the router's list is full, so the overflow is a lower bound"
    }
  }
  close $summary

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.drv.rpt
  report_design_area > $dir/$name.area.rpt
}
