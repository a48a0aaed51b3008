# ============================================================================
# place.tcl : top global placement, scan stitching and route estimate
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage $::env(LEVEL_DIR)/floorplan.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------- padding
pad_wide_cells

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------- scan chains
stitch_scan_chains $lockup_latch $stitch_band
global_connect

# ---------------------------------------------------------------- repair and legalization
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------- timing and congestion
estimate_parasitics -placement
report_stage place

set congestion $::env(LEVEL_DIR)/reports/place.congestion.rpt
set guides $::env(LEVEL_DIR)/reports/place.guides
global_route -allow_congestion -verbose -congestion_report_file $congestion -guide_file $guides
estimate_parasitics -global_routing
report_stage place_groute $congestion

# ---------------------------------------------------------------- M6 cuts under the notch
# Nets whose global route crosses a vertical cut on M6 under the notch,
# against the M6 tracks between the die's foot and the notch.
proc cut_crossings {guides layer cuts} {
  set counts [dict create]
  foreach x $cuts {
    dict set counts $x 0
  }
  set file [open $guides]
  set crossed {}
  while {[gets $file line] >= 0} {
    if {$line eq "("} {
      set crossed {}
    } elseif {$line eq ")"} {
      foreach x $crossed {
        dict incr counts $x
      }
    } elseif {[llength $line] == 5 && [lindex $line 4] eq $layer} {
      lassign $line x0 y0 x1 y1
      foreach x $cuts {
        if {$x0 < [dbu $x] && [dbu $x] < $x1 && $x ni $crossed} {
          lappend crossed $x
        }
      }
    }
  }
  close $file
  return $counts
}

set pitch [um [[[ord::get_db_tech] findLayer M6] getPitch]]
set tracks [expr {int(($notch_y - $core_margin) / $pitch)}]
set report [open $::env(LEVEL_DIR)/reports/place.m6_cuts.rpt w]
puts $report [format "%-10s %8s %8s %8s" "cut x um" nets tracks "use %"]
dict for {x nets} [cut_crossings $guides M6 $m6_cuts] {
  puts $report [format "%-10.1f %8d %8d %8.1f" $x $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
close $report

save_stage place
check_stage_rules
run_hook place
