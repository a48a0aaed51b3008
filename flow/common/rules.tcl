# ============================================================================
# rules.tcl : stage checks that stop the flow
# ============================================================================

# Every endpoint timed, every clock pin clocked, no loop, and each generated
# clock tied to its master.
proc check_constraints {} {
  set report $::env(LEVEL_DIR)/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -line {^Warning: .*} $text line]} {
    error "constraints: $line (see $report)"
  }
}

# Every supply pin of every instance on its net, and each net's shapes joined.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "supply: $open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "supply: $net is not connected throughout"
    }
  }
}

# Macros lie inside the die, on the manufacturing grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$macro getName] leaves the die"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro [$macro getName] is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$macro getName] is not fixed"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
          && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        error "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
}

proc check_stage_rules {} {
  check_constraints
  check_supplies
  check_macros
  puts "rules: constraints, supplies and macros hold"
}
