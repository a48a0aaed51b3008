# ============================================================================
# floorplan.tcl : bank die, macros, pins, rows and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_netlist $::env(NETLIST) $design
read_constraints $sdc_func

# ---------------------------------------------------------------- die
# The core is as wide as two macro pairs and the stack need. Its height
# gives the utilization target for the routed cells, scan twins and the
# expected growth included, and macros.
set twin_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set master [[ord::get_db] findMaster $twin]
  set growth [expr {[um [$master getWidth]] - [um [[$inst getMaster] getWidth]]}]
  set twin_growth [expr {$twin_growth + $growth * [um [$master getHeight]]}]
}
lassign [cell_areas] cell_area macro_area
set cell_area [expr {$cell_area + $twin_growth}]

# The height is rounded up to a whole step on which the 0.27 um rows and the
# 0.048 um M4 tracks meet.
set core_height [expr {($cell_area * $cell_growth + $macro_area) / $utilization / $core_width}]
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
        $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- macros
# Data macros stand in two facing pairs, west and east, with the check and
# link stack between them. The west macro of each pair is mirrored so that
# both pin edges face the pair's channel, where that pair's codecs sit. The
# stack faces a narrower channel of its own, so every lane's check bits
# travel about 35 um to reach it. The pair channels take the width that the
# stack channel leaves, because their mouths carry about twice its wires.
# The strip under the macros gives every channel a second mouth and a way
# under the macros to the check macro.
set data_macros [macros_of fakeram_256x128]
set stack_macros [macros_of fakeram_256x64]
if {[llength $data_macros] != 4 || [llength $stack_macros] != 2} {
  error "expected four 256x128 and two 256x64 macros"
}
set data_width [um [[[lindex $data_macros 0] getMaster] getWidth]]
set stack_width [um [[[lindex $stack_macros 0] getMaster] getWidth]]
set channel [expr {($core_width - 4 * $data_width - $stack_width - $stack_channel) / 2}]
puts [format "floorplan: pair channels %.3f um, stack channel %.3f um" $channel $stack_channel]

set west_pair $margin_x
set macro_y [expr {$margin_y + $bottom_strip}]
set stack_x [expr {$west_pair + 2 * $data_width + $channel + $stack_channel}]
set east_pair [expr {$stack_x + $stack_width}]
set lane_columns [list \
  [list $west_pair MY] \
  [list [expr {$west_pair + $data_width + $channel}] R0] \
  [list $east_pair MY] \
  [list [expr {$east_pair + $data_width + $channel}] R0]]

foreach macro $data_macros column $lane_columns {
  lassign $column x orient
  place_macro -macro_name [$macro getName] -location [list $x $macro_y] -orientation $orient -exact
}

# The link macro is the one whose read port drives lk_data. It goes on top of
# the stack, next to the logic band and the pin edge.
set link_macro ""
foreach cell [get_fanin -to [get_ports lk_data*] -flat -only_cells] {
  if {[get_property $cell ref_name] eq "fakeram_256x64"} {
    set link_macro [sta::sta_to_db_inst $cell]
  }
}
if {$link_macro eq ""} {
  error "no 256x64 macro drives lk_data"
}
# A gap is left between the two, because the link macro's lowest pin lies
# too near the check macro's top edge for the router to reach it clean.
set check_macro [lindex [lsearch -all -inline -not -exact $stack_macros $link_macro] 0]
set stack_height [um [[$check_macro getMaster] getHeight]]
place_macro -macro_name [$check_macro getName] -location [list $stack_x $macro_y] -exact
place_macro -macro_name [$link_macro getName] \
  -location [list $stack_x [expr {$macro_y + $stack_height + $stack_gap}]] -exact

# Beyond the pin edge the gap is blocked up to M4, so that routes do not
# take it as a channel across the stack.
set gap_box [list [dbu [expr {$stack_x + $stack_gap_open}]] [dbu [expr {$macro_y + $stack_height}]] \
                  [dbu [expr {$stack_x + $stack_width}]] [dbu [expr {$macro_y + $stack_height + $stack_gap}]]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] {*}$gap_box
}

foreach macro [concat $data_macros $stack_macros] {
  $macro setPlacementStatus FIRM
}

# ---------------------------------------------------------------- rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- pins
# Every pin is on the north edge, which faces the spine. Each lane's data pins
# lie over its own macro and half its channel, the rest over the stack.
set lane_span [expr {$data_width + $channel / 2.0}]
set lane_edges [list \
  [list $west_pair [expr {$west_pair + $lane_span}]] \
  [list [expr {$west_pair + $lane_span}] [expr {$west_pair + 2 * $lane_span}]] \
  [list $east_pair [expr {$east_pair + $lane_span}]] \
  [list [expr {$east_pair + $lane_span}] [expr {$east_pair + 2 * $lane_span}]]]

set lane_ports {}
foreach edges $lane_edges lane {0 1 2 3} {
  set names {}
  foreach bus {s0_data s1_data rd_data} {
    for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  lassign $edges from to
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $pin_edge $from $to]
  lappend lane_ports {*}$names
}

set other_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $lane_ports} {
    lappend other_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $other_ports \
  -region [format "%s:%.3f-%.3f" $pin_edge [expr {$west_pair + 2 * $lane_span}] $east_pair]

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# ---------------------------------------------------------------- routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
[ord::get_db_block] setMinRoutingLayer [[$tech findLayer $lowest] getRoutingLevel]
[ord::get_db_block] setMaxRoutingLayer [[$tech findLayer $highest] getRoutingLevel]

# ---------------------------------------------------------------- scan flops
swap_scan_flops scan_en

lassign [cell_areas] cell_area macro_area
set sized [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / [core_area]}]
odb::dbDoubleProperty_create [ord::get_db_block] sized_utilization $sized

# ---------------------------------------------------------------- power grid
source [file dirname [info script]]/pdn.tcl

save_stage floorplan
report_stage floorplan
run_hook floorplan
