# ============================================================================
# floorplan.tcl : L-shaped die, bank rows, keep-outs, pins and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_netlist $::env(NETLIST) $design
read_constraints $sdc_func

proc box_of {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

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
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f) um" \
        $die_width $die_height $notch_x $notch_y]
puts [format "floorplan: banks %.3f x %.3f um, columns every %.3f um, channels %.3f um" \
        $bank_width $bank_height $column_step $channel]
puts [format "floorplan: band y %.3f to %.3f um (%.3f um), strip under the notch %.3f um" \
        $band_bottom $band_top $band_height $strip_height]

set banks [macros_of $bank_master]
if {[llength $banks] != [llength $lower_banks] + [llength $upper_banks]} {
  error "[llength $banks] banks for [llength $lower_banks] + [llength $upper_banks] places"
}
set block [ord::get_db_block]
foreach names [list $lower_banks $upper_banks] columns [list $lower_column $upper_column] \
        y [list $lower_row_y $upper_row_y] orient {R0 MX} {
  foreach name $names x $columns {
    set bank [$block findInst $name]
    if {$bank eq "NULL" || [[$bank getMaster] getName] ne $bank_master} {
      error "no bank $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $bank setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- reserved tracks
# A routing blockage covers every fourth track of the reserved layer over
# the whole die, as the manufacturability rules ask.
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
  -halo_width_x $macro_halo -halo_width_y $pin_edge_halo

# ---------------------------------------------------------------- keep-outs
# Top cells stay in the band, the strip under the notch, the column between
# the upper row and the notch, and the channel mouths. The strips along the die's edges and the far ends of the channels
# hold no logic, so a cell there would only stretch wires. The channel at
# the foot of the clock and AXI4-Lite pins stays open along its length.
set lower_east [expr {[lindex $lower_column end] + $bank_width}]
set upper_north [expr {$upper_row_y + $bank_height}]
set keep_outs [list \
  [list $m $m [expr {$die_width - $m}] $lower_row_y] \
  [list $m $upper_north [expr {$notch_x - $m}] [expr {$die_height - $m}]] \
  [list $m $lower_row_y [lindex $lower_column 0] $band_bottom] \
  [list $m $upper_row_y [lindex $upper_column 0] $upper_north] \
  [list $lower_east $lower_row_y [expr {$die_width - $m}] $band_bottom]]

for {set c 0} {$c < $lower_count - 1} {incr c} {
  if {$c in $open_channels} continue
  set x0 [expr {[lindex $lower_column $c] + $bank_width}]
  set x1 [lindex $lower_column [expr {$c + 1}]]
  lappend keep_outs [list $x0 $lower_row_y $x1 [expr {$band_bottom - $channel_mouth}]]
}
for {set c 0} {$c < $upper_count - 1} {incr c} {
  set x0 [expr {[lindex $upper_column $c] + $bank_width}]
  set x1 [lindex $upper_column [expr {$c + 1}]]
  lappend keep_outs [list $x0 [expr {$band_top + $channel_mouth}] $x1 $upper_north]
}

# Rows, taps and end caps inside a keep-out go, since the detailed placer
# refuses fixed cells under a blockage. Every keep-out ends on row edges.
proc inside_keep_out {box keep_outs} {
  lassign $box x0 y0 x1 y1
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x0 >= $kx0 - 0.001 && $y0 >= $ky0 - 0.001 && $x1 <= $kx1 + 0.001 && $y1 <= $ky1 + 0.001} {
      return 1
    }
  }
  return 0
}

set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  if {[inside_keep_out [box_of [$inst getBBox]] $keep_outs]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[inside_keep_out [box_of [$row getBBox]] $keep_outs]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
foreach box $keep_outs {
  create_blockage -region $box
}
puts "floorplan: [llength $keep_outs] placement blockages, $removed_rows rows and $removed_cells taps removed"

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
proc place_notch_row {names layers edge gap from to} {
  set block [ord::get_db_block]
  set count [llength $names]
  set share [llength $layers]
  foreach layer $layers offset [lsearch -all $layers *] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set vertical_edge [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set tracks {}
    foreach track [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}] {
      if {$track >= [dbu $from] && $track <= [dbu $to]} {
        lappend tracks $track
      }
    }
    set layer_names {}
    for {set i $offset} {$i < $count} {incr i $share} {
      lappend layer_names [lindex $names $i]
    }
    set step [expr {double([llength $tracks]) / [llength $layer_names]}]
    if {$step < 2} {
      error "[llength $layer_names] pins on [llength $tracks] $layer tracks"
    }
    set depth 0.084
    set width [um [$tech_layer getWidth]]
    set inner [expr {$edge - $gap - $depth / 2}]
    for {set i 0} {$i < [llength $layer_names]} {incr i} {
      set along [um [lindex $tracks [expr {int(($i + 0.5) * $step)}]]]
      if {$vertical_edge} {
        set location [list $inner $along]
        set size [list $depth $width]
      } else {
        set location [list $along $inner]
        set size [list $width $depth]
      }
      place_pin -pin_name [lindex $layer_names $i] -layer $layer -location $location -pin_size $size
    }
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

# Port 1 starts a few um from the notch's corner, whose gcells lie mostly
# in the notch and have almost no tracks.
place_notch_row [bus_order $egress_1] $egress_layers $notch_x $notch_pin_gap [lindex $notch_west_1 1] [lindex $notch_west_1 3]
place_notch_row [bus_order $egress_0] $egress_layers $notch_x $notch_pin_gap [lindex $notch_west_0 1] [lindex $notch_west_0 3]

set_io_pin_constraint -pin_names $ingress -region [format "left:%.3f-%.3f" [lindex $west_ingress 1] [lindex $west_ingress 3]]

# Each bank's scan chains enter and leave on the south edge under its own
# column, so that a chain's ports lie within a bank's height of its pins
# and not across the die at the foot of the open channel.
foreach names [list $lower_banks $upper_banks] columns [list $lower_column $upper_column] {
  foreach name $names x $columns {
    regexp {u_bank_([0-9]+)} $name -> bank
    set first [expr {$scan_top + $scan_per_bank * $bank}]
    set chain_pins {}
    for {set i $first} {$i < $first + $scan_per_bank} {incr i} {
      foreach port [list "scan_in\[$i\]" "scan_out\[$i\]"] {
        if {[$block findBTerm $port] ne "NULL"} {
          lappend chain_pins $port
        }
      }
    }
    set rest {}
    foreach pin $other {
      if {$pin ni $chain_pins} {
        lappend rest $pin
      }
    }
    set other $rest
    set_io_pin_constraint -pin_names $chain_pins \
      -region [format "bottom:%.3f-%.3f" [expr {$x + $scan_pin_inset}] [expr {$x + $bank_width - $scan_pin_inset}]]
  }
}

# The clock pin stands on the free M7 track nearest the foot's middle, so
# that the root net leaves it on the tree's own layers.
set clock_layer_db [[ord::get_db_tech] findLayer $clock_pin_layer]
set clock_tracks [[$block findTrackGrid $clock_layer_db] getGridX]
set clock_x ""
for {set i 0} {$i < [llength $clock_tracks]} {incr i} {
  if {$clock_pin_layer eq $reserved_layer && $i % $reserved_every == 0} continue
  set x [um [lindex $clock_tracks $i]]
  if {$clock_x eq "" || abs($x - $foot_middle) < abs($clock_x - $foot_middle)} {
    set clock_x $x
  }
}
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0.042] \
  -pin_size [list [um [$clock_layer_db getWidth]] 0.084]
set other [lsearch -all -inline -exact -not $other clk]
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

# Rows left open by the keep-outs, which do not overlap one another.
set open_area 0.0
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $keep_outs {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set dy [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - $dx * $dy}]
    }
  }
  set open_area [expr {$open_area + $area}]
}
lassign [cell_areas] cell_area macro_area
puts [format "floorplan: top cells %.1f um2 in %.1f um2 of open rows (%.1f %%)" \
        $cell_area $open_area [expr {100.0 * $cell_area / $open_area}]]

# ---------------------------------------------------------------- power grid
source [file dirname [info script]]/pdn.tcl

save_stage floorplan
report_stage floorplan
run_hook floorplan
