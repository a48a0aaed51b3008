# ============================================================================
# eco.tcl : top clock trunk repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_top_scenes $::env(LEVEL_DIR)/route.odb $modes
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer $clock_layer
set layer_range $trunk_layers
set layer_nets [clock_trunk_nets]
run_hook net_layers

pad_wide_cells
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------- router violations
# Beside the notch's corner, where both ports' buses turn into the column,
# detailed routing can reach its time limit with a few spacing markers left.
# A further call of the router goes on from the wires as they stand, for up
# to three rounds. Routing again the nets within 1 um of each marker was
# tried instead, and left more markers (18 before, 33 after one round).
proc read_markers {file} {
  set markers {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(violation type|srcs):} $line]} {
      error "eco: line not understood in $file: $line"
    }
  }
  close $channel
  return $markers
}

set marker_report $::env(LEVEL_DIR)/reports/eco.markers.rpt
set marker_rounds 3
set marker_time_limit 900      ;# s for each round
for {set round 1} {1} {incr round} {
  file delete -force $marker_report
  run_hook route_markers
  if {![file exists $marker_report]} {
    error "eco: the router wrote no marker report"
  }
  set markers [read_markers $marker_report]
  puts "eco: round $round, [llength $markers] router markers [lrange $markers 0 2]"
  if {![llength $markers] || $round > $marker_rounds} break
  detailed_route -droute_time_limit $marker_time_limit
}
if {[llength $markers]} {
  error "eco: [llength $markers] router markers left after $marker_rounds rounds"
}

# ---------------------------------------------------------------- clock trunk layers
# The router may step a trunk net down to M4 or M5 for a few tenths of a um
# to pass signal wires on M6, away from any pin (run 034: 18 such segments
# in the band's crowded rows). Each such step is cleared by routing again
# the trunk net and every net with wire on M6 or M7 within 0.5 um of it,
# so that the trunk finds its track among them.
proc off_layer_steps {nets layers reach} {
  set steps {}
  set shape [odb::dbShape]
  foreach net [lmap net $nets {[ord::get_db_block] findNet [get_full_name $net]}] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} continue
      set near 0
      foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach
            && [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend steps [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $steps
}

proc nets_near {boxes margin} {
  set found [dict create]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::trunk_layer_names} continue
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] >= $x1 - $margin && [$shape xMin] <= $x2 + $margin
            && [$shape yMax] >= $y1 - $margin && [$shape yMin] <= $y2 + $margin} {
          dict set found [$net getName] $net
          break
        }
      }
    }
  }
  return [dict values $found]
}

set trunk_reroutes 3
set trunk_layer_names [split $trunk_layers -]
set pin_reach [dbu 3.0]
set clear_margin [dbu 0.5]
for {set round 1} {$round <= $trunk_reroutes} {incr round} {
  set steps [off_layer_steps $layer_nets $trunk_layer_names $pin_reach]
  set trunks [lsort -unique [lmap step $steps {[lindex $step 0] getName}]]
  puts "eco: round $round, [llength $steps] trunk segments off $trunk_layers on [llength $trunks] nets: $trunks"
  if {![llength $steps]} break
  set cleared [nets_near [lmap step $steps {lrange $step 1 4}] $clear_margin]
  puts "eco: routing [llength $cleared] nets again around them"
  global_route -start_incremental
  foreach net $cleared {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
}
if {[llength [off_layer_steps $layer_nets $trunk_layer_names $pin_reach]]} {
  error "eco: trunk nets still leave $trunk_layers"
}

# ---------------------------------------------------------------- timing repair
# The nets routed again can lose a few ps (run 036: one end at -6.1 ps).
# The repair keeps the route stage's margins and works on extracted wires,
# routing what it changes and taking back a round that does not pay, as the
# route stage's does. A repair on the incremental global route's estimate,
# followed by one detailed route, changed 15,069 cells of run 040 and left
# 981 router violations and 56 opens.
# ---------------------------------------------------------------- input ports
# Every input port drives buffers only. The placement's timing repair can
# replace a port's input buffer and leave a gate on the port's net beside
# the new buffer (rst_n and an OA21 of the AXI4-Lite block on runs/042).
# Such a gate moves to the output of a non-inverting buffer on the same
# net, which carries the same value one buffer later, and both nets are
# routed again. A port with gates and no such buffer stops the stage.
proc buffered_port_loads {} {
  set moved {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      } else {
        lappend gates $iterm
      }
    }
    if {![llength $gates]} continue
    if {![llength $buffers]} {
      error "eco: [$bterm getName] meets [llength $gates] gates and no buffer"
    }
    set output [[[lindex $buffers 0] findITerm Y] getNet]
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $output
      puts "eco: [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [[lindex $buffers 0] getName]"
    }
    lappend moved $net $output
  }
  return $moved
}
set port_nets [buffered_port_loads]
if {[llength $port_nets]} {
  global_route -start_incremental
  foreach net $port_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
}

# ---------------------------------------------------------------- scan_out buffers
# The place stage sets each scan_out port's buffer at its port, kept from
# repair. A port that lies under a bank, or beside cells that fill the die's
# edge, has its buffer legalized into the nearest free rows instead: on
# runs/042 c, 20 of the 24 buffers stood 68 to 180 um of wire from their
# ports, and scan_out_buffer_33 (a BUFx2 at 177 um) reached 326 ps at SS
# against the 320 ps limit. Each buffer farther than scan_out_reach from its
# port takes the stronger master, is legalized with every other cell locked,
# and its two nets are routed again. It stays kept from repair.
set scan_out_reach  20.0                  ;# um, buffer to port, Manhattan
set scan_out_strong BUFx4f_ASAP7_75t_R
proc strengthen_scan_out_buffers {master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set swapped {}
  foreach inst [$block getInsts] {
    if {![string match scan_out_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set bterms [$output getBTerms]
    if {[llength $bterms] != 1} {
      error "eco: [$inst getName] drives [llength $bterms] ports"
    }
    set port [[lindex $bterms 0] getBBox]
    set cell [$inst getBBox]
    set distance [expr {abs(([$port xMin] + [$port xMax]) - ([$cell xMin] + [$cell xMax])) / 2
                      + abs(([$port yMin] + [$port yMax]) - ([$cell yMin] + [$cell yMax])) / 2}]
    set distance [expr {double($distance) / [$block getDbUnitsPerMicron]}]
    if {$distance <= $reach || [[$inst getMaster] getName] eq $master_name} continue
    puts [format "eco: %s %.1f um from %s: %s to %s" [$inst getName] $distance \
            [[lindex $bterms 0] getName] [[$inst getMaster] getName] $master_name]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    lappend swapped $inst
  }
  if {![llength $swapped]} {
    return {}
  }
  # Only the swapped buffers move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $swapped || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set nets {}
  foreach inst $swapped {
    lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
  return $nets
}
set scan_out_nets [strengthen_scan_out_buffers $scan_out_strong $scan_out_reach]
if {[llength $scan_out_nets]} {
  global_route -start_incremental
  foreach net $scan_out_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -droute_time_limit $route_time_limit
}
puts "eco: [expr {[llength $scan_out_nets] / 2}] scan_out buffers strengthened"

extract_parasitics -ext_model_file $rules -for_timing
set eco_setup_margin 20        ;# ps, as routed_setup_margin in route.tcl
set eco_hold_margin  $hold_margin
# Slews are repaired with 15% of each limit in hand: the sign-off's own
# extraction read up to 360 ps on runs/042 on six pins that the route stage's
# repair had left within 320 ps.
set eco_slew_margin 15         ;# percent of each slew limit
set eco_cap_margin  10         ;# percent of each capacitance limit
# The repair therefore runs whatever the flow's own slews read.
puts "eco: [llength $port_nets] port nets routed again, [sta::max_slew_violation_count] pins over a slew limit"
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -design_args [list -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin] \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_time_limit $route_time_limit]

# ---------------------------------------------------------------- last slews
# The repair takes back a change whose wires do not route among their
# neighbours, and a pin can stay over its slew limit: on the layout of
# runs/043, rebuffer18315/A read 360 ps at sign-off against 320 ps, at the
# end of 165 um of M2 to M4 from a BUFx3, where the wire's own resistance
# sets the edge and a stronger driver would not help. Each pin still over a
# limit gets a buffer of its own halfway along from its driver, placed with
# every other cell locked, and the nets are routed again.
set last_slew_buffer BUFx4f_ASAP7_75t_R
proc slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc buffer_slew_violators {master_name pins} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added {}
  set nets {}
  foreach name $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set load [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
    if {$load eq "NULL" || ![$load isInputSignal]} {
      puts "eco: $name is over its slew limit and is no cell input; left as it is"
      continue
    }
    set net [$load getNet]
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      puts "eco: $name is over its slew limit on [$net getName], which has no single cell driver; left as it is"
      continue
    }
    lassign [box_centre [[lindex $drivers 0] getBBox]] x1 y1
    lassign [box_centre [$load getBBox]] x2 y2
    set x [expr {($x1 + $x2) / 2.0 / $units}]
    set y [expr {($y1 + $y2) / 2.0 / $units}]
    set buffer [insert_buffer -buffer_cell $master_name -load_pins [list $name] \
                  -location [list $x $y] -buffer_name last_slew -net_name last_slew]
    if {[catch {$buffer getName}]} {
      set buffer [sta::sta_to_db_inst $buffer]
    }
    $buffer setPlacementStatus PLACED
    puts [format "eco: %s over its slew limit: %s at (%.1f, %.1f) um" $name [$buffer getName] $x $y]
    lappend added $buffer
    lappend nets $net [[$buffer findITerm Y] getNet]
  }
  if {![llength $added]} {
    return {}
  }
  set names [lmap inst $added {$inst getName}]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $names} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return [lsort -unique $nets]
}

extract_parasitics -ext_model_file $rules -for_timing
set slew_pins [slew_violators]
set slew_nets {}
if {[llength $slew_pins]} {
  global_route -start_incremental
  set slew_nets [buffer_slew_violators $last_slew_buffer $slew_pins]
  global_connect
  foreach net $slew_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
if {[llength $slew_nets]} {
  detailed_route -droute_time_limit $route_time_limit
  for {set round 1} {1} {incr round} {
    file delete -force $marker_report
    run_hook route_markers
    set markers [read_markers $marker_report]
    puts "eco: slew buffers, round $round, [llength $markers] router markers"
    if {![llength $markers] || $round > $marker_rounds} break
    detailed_route -droute_time_limit $marker_time_limit
  }
  if {[llength $markers]} {
    error "eco: [llength $markers] router markers left after the slew buffers"
  }
  extract_parasitics -ext_model_file $rules -for_timing
}
puts "eco: [llength $slew_pins] pins over a slew limit, [llength $slew_nets] nets routed again, [sta::max_slew_violation_count] pins over after"
set faults [check_wiring]
if {$faults} {
  error "eco wiring: $faults opens, dead ends or rings after the timing repair"
}
if {[llength [off_layer_steps $layer_nets $trunk_layer_names $pin_reach]]} {
  error "eco: trunk nets leave $trunk_layers after the timing repair"
}

run_hook eco
save_stage eco

# ---------------------------------------------------------------- timing
extract_parasitics -ext_model_file $rules -for_timing
report_stage eco
report_scenes eco

check_stage_rules

run_hook top_eco
