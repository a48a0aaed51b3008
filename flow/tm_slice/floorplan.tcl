# ============================================================================
# floorplan.tcl : L-shaped die, banks, reserved tracks, pins and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_netlist $::env(NETLIST) $design
read_constraints $sdc_func

# ---------------------------------------------------------------- die
# The die is the L itself. Rows are made inside it, so the notch needs no
# blockage, and the core keeps a margin all round.
set m $core_margin
set core [list $m $m  [expr {$die_width - $m}] $m  [expr {$die_width - $m}] [expr {$notch_y - $m}] \
               [expr {$notch_x - $m}] [expr {$notch_y - $m}]  [expr {$notch_x - $m}] [expr {$die_height - $m}] \
               $m [expr {$die_height - $m}]]
initialize_floorplan -site $site -die_area $outline -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- banks
# Banks take the places in name order, the lower row first.
set banks [macros_of $bank_master]
set places {}
foreach x $lower_column {
  lappend places [list $x $lower_row_y R0]
}
foreach x $upper_column {
  lappend places [list $x $upper_row_y MX]
}
if {[llength $banks] > [llength $places]} {
  error "[llength $banks] banks for [llength $places] places"
}
foreach bank $banks place [lrange $places 0 [llength $banks]-1] {
  lassign $place x y orient
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
  $bank setPlacementStatus FIRM
}

# ---------------------------------------------------------------- reserved tracks
# A routing blockage covers every fourth track of the reserved layer over
# the whole die, as the manufacturability rules ask.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set half [expr {[$layer getWidth] / 2}]
set reserved 0
for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
  set x [lindex $tracks $i]
  set top [expr {$x < [dbu $notch_x] ? [dbu $die_height] : [dbu $notch_y]}]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] $top
  incr reserved
}
puts "floorplan: $reserved of [llength $tracks] $reserved_layer tracks reserved"

# ---------------------------------------------------------------- rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- pins
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set ingress [ports_like {in0_* in1_*}]
set egress_0 [ports_like {out0_*}]
set egress_1 [ports_like {out1_*}]
set other {}
foreach name [ports_like *] {
  if {$name ni [concat $ingress $egress_0 $egress_1]} {
    lappend other $name
  }
}

# The constraints of place_pins name the outline's box edges, so the two
# rows on the notch edges are placed here, evenly over the layer's tracks.
proc place_notch_row {names layer edge from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical_edge [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set tracks {}
  foreach track [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}] {
    if {$track >= [dbu $from] && $track <= [dbu $to]} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2} {
    error "$count pins on [llength $tracks] $layer tracks"
  }
  set depth 0.084
  for {set i 0} {$i < $count} {incr i} {
    set along [um [lindex $tracks [expr {int(($i + 0.5) * $step)}]]]
    if {$vertical_edge} {
      set location [list [expr {$edge - $depth / 2}] $along]
      set size [list $depth [um [[[ord::get_db_tech] findLayer $layer] getWidth]]]
    } else {
      set location [list $along [expr {$edge - $depth / 2}]]
      set size [list [um [[[ord::get_db_tech] findLayer $layer] getWidth]] $depth]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
}

proc bus_order {names} {
  lsort -command compare_bits $names
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

place_notch_row [bus_order $egress_0] M4 $notch_x [expr {$notch_y + $core_margin}] [expr {$die_height - $core_margin}]
place_notch_row [bus_order $egress_1] M5 $notch_y [expr {$notch_x + $core_margin}] [lindex $notch_south 2]

set_io_pin_constraint -pin_names $ingress -region [format "left:%.3f-%.3f" $lower_row_y $upper_row_y]
set_io_pin_constraint -pin_names $other -region [format "bottom:%.3f-%.3f" [lindex $south_foot 0] [lindex $south_foot 2]]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# ---------------------------------------------------------------- routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
$block setMinRoutingLayer [[$tech findLayer $lowest] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $highest] getRoutingLevel]

# ---------------------------------------------------------------- scan flops
swap_scan_flops scan_en

lassign [cell_areas] cell_area macro_area
puts [format "floorplan: top cells %.1f um2 in %.1f um2 beside the banks" \
        $cell_area [expr {[core_area] - $macro_area}]]

# ---------------------------------------------------------------- power grid
source [file dirname [info script]]/pdn.tcl

save_stage floorplan
report_stage floorplan
run_hook floorplan
