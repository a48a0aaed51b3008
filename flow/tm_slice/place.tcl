# ============================================================================
# place.tcl : top global placement, scan stitching and route estimate
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage $::env(LEVEL_DIR)/floorplan.odb
read_constraints $sdc_func
forecast_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- padding
pad_wide_cells

# ---------------------------------------------------------------- side regions
# Each side's relaunch registers drive the stream buses into its banks, and
# its merge registers take those banks' read data. Where these registers
# stand between the skid buffers or the egress registers and the banks does
# not change the length of their nets, so the placer would leave them at
# either end of the band. During global placement each is held in a thin
# region that spans its banks' columns at a share of the band's or the
# strip's height, so that every bit's register lies among its own pins and
# the buses fan out along the pin edges rather than from one spot. The
# merge regions span the column nearest the egress, where the read-return
# steps end, and the egress registers sit in the column beside the notch,
# at the middle of their pins. The regions are dropped before legalization,
# so that repair buffers and the clock tree can use the place around them.
set block [ord::get_db_block]
set groups {}
foreach {name patterns anchor} $side_regions {
  set cells [get_cells $patterns]
  set area 0.0
  foreach cell $cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set height $side_height
  set width [expr {$area / (0.9 * $place_density) / $height}]
  lassign $anchor kind
  if {$kind eq "corner"} {
    set x [expr {$notch_x - $core_margin - $width / 2}]
    set y $egress_split
  } elseif {$kind eq "span"} {
    lassign $anchor kind share banks
    set x0 $die_width
    set x1 0.0
    foreach bank $banks {
      set box [[$block findInst $bank] getBBox]
      set x0 [expr {min($x0, [um [$box xMin]] + $span_inset)}]
      set x1 [expr {max($x1, [um [$box xMax]] - $span_inset)}]
    }
    set x [expr {($x0 + $x1) / 2}]
    set width [expr {$x1 - $x0}]
    set height [expr {max($span_height_min, $area / (0.9 * $place_density) / $width)}]
    set top [expr {$x > $notch_x ? $notch_y : $band_top}]
    set y [expr {$band_bottom + $share * ($top - $band_bottom)}]
  } else {
    error "region $name: anchor '$anchor' is neither corner nor span"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [dbu [expr {$x - $width / 2}]] [dbu [expr {$y - $height / 2}]] \
    [dbu [expr {$x + $width / 2}]] [dbu [expr {$y + $height / 2}]]
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  lappend groups $group $region
  puts [format "place: %d registers of %s in %.1f x %.1f um around (%.1f, %.1f) um" \
          [llength $cells] $name $width $height $x $y]
}

# ---------------------------------------------------------------- notch corner
# The blockage is soft, so that the taps already in it stay legal, and is
# removed after global placement, which alone fills the corner.
set corner_blockage [odb::dbBlockage_create $block \
  [dbu [expr {$notch_x - $corner_keep_x}]] [dbu [expr {$notch_y - $corner_keep_below}]] \
  [dbu [expr {$notch_x + $corner_keep_x}]] [dbu $notch_y]]
$corner_blockage setSoft

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
odb::dbBlockage_destroy $corner_blockage

foreach {group region} $groups {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------- scan chains
stitch_scan_chains $lockup_latch $stitch_band
# When the second level came to exactly 32 buffers, the port itself drove
# them over 2,037 um of wire, and every scan flop's enable pin saw a slew of
# up to 5.2 ns: the tree now always ends in one root buffer.
buffer_scan_enable scan_en $scan_enable_buffer $scan_enable_fanout $stitch_band $scan_enable_span 1
# Above the first level the enable's buffers drive spans of 40 um and more
# (164 um of wire under one buffer in run 032 a, whose input slew was 402 ps
# at SS): they take a stronger buffer, and no repair resizes any of them.
set trunk_master [[ord::get_db] findMaster $scan_enable_trunk_buffer]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_enable_([0-9]+)_[0-9]+$} [$inst getName] -> level]} {
    if {$level >= 1} {
      $inst swapMaster $trunk_master
    }
    $inst setDoNotTouch 1
  }
}
global_connect

# ---------------------------------------------------------------- input buffers
# Every input port drives one buffer at the edge, so that no port meets
# logic directly, the AXI4-Lite and reset inputs included.
buffer_ports -inputs

# ---------------------------------------------------------------- scan_out buffers
# A chain of the top ends at its last flop's output, and a bank's chain at
# the bank's scan_out pin; either then drove its scan_out port with no
# buffer between (17 of 36 ports on runs/041, where repair had buffered the
# rest). Each scan_out port whose net has another driver than a buffer of
# its own gets one, placed at the port and kept from repair's removal.
proc buffer_scan_outputs {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "$name has no net"
    }
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1} {
      error "$name has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    # The port's net keeps the port's name, as after buffer_ports.
    $bterm disconnect
    if {[$net getName] eq $name} {
      $net rename [$block makeNewNetName]
    }
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set driven [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $driven
    $bterm connect $driven
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
  }
  puts "place: $count scan_out ports given a buffer"
}
buffer_scan_outputs $scan_port_buffer
global_connect

# ---------------------------------------------------------------- repair and legalization
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
repair_timing -setup -setup_margin $setup_margin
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
