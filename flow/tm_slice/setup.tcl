# ============================================================================
# setup.tcl : slice top-level settings for every stage
# ============================================================================

foreach script [glob [file dirname [info script]]/../common/*.tcl] {
  source $script
}

set design   tm_slice
set sdc_func $::env(FLOW_ROOT)/constraints/tm_slice_func.sdc
set_thread_count $::env(THREADS)

proc snap_down {value step} {
  format %.3f [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  format %.3f [expr {ceil($value / $step - 1e-6) * $step}]
}

# The bank's outline as its abstract gives it, read before any database.
proc lef_macro_size {lef_files name} {
  foreach lef $lef_files {
    set file [open $lef]
    set text [read $file]
    close $file
    if {[regexp "MACRO $name\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> width height]} {
      return [list $width $height]
    }
  }
  error "no macro $name in $lef_files"
}

# ---------------------------------------------------------------- banks
# Five banks in the lower row, three in the upper row, mirrored about the
# x axis so that both rows face the logic band between them. Columns step
# on 0.144 um, where the banks' M3 and M5 pins meet the top's tracks, so the
# channel is the widest one under 12 um on that step.
set bank_master tm_bank
lassign [lef_macro_size $::env(MACRO_LEF) $bank_master] bank_width bank_height
set column_grid   0.144
set channel_limit 12.0
set column_step   [snap_down [expr {$bank_width + $channel_limit}] $column_grid]
set channel       [format %.3f [expr {$column_step - $bank_width}]]
set lower_count   5
set upper_count   3
set row_width     [expr {$lower_count * $bank_width + ($lower_count - 1) * $channel}]
set macro_halo    1.0
# Each bank's 1,816 signal pins fill every M3 and M5 track of its pin edge,
# and the router needs the band's first rows for the vias that turn them.
# At 1 um the route's last violations lay along that edge (runs/025).
set pin_edge_halo 3.24

# Banks by place, each row from west to east. The stream buses and the
# read-return merge are split by side: banks 0 to 5 take the three columns
# along the band, in both rows, and banks 6 and 7 the lower row under the
# notch. Each side has its own relaunch copy and its own registered merge,
# whose steps follow these columns (WEST_MERGE and EAST_MERGE in the RTL's
# package), so that one trunk each way, not every bank's data, crosses the
# notch's corner.
set lower_banks {u_bank_3 u_bank_4 u_bank_0 u_bank_6 u_bank_7}
set upper_banks {u_bank_5 u_bank_1 u_bank_2}

# ---------------------------------------------------------------- outline
# A 2:1 rectangle without its northeast corner (40% of the width, 50% of the
# height), which the packet editor takes. The height is set by the logic
# band between the bank rows, which must hold the top's wiring: at 102.6 um
# the band's global route overflowed by 276,000 tracks with the lower
# layers full along its length. The width is twice that, rounded up to
# 2.16 um, so that the half height and the notch corner fall on rows. The
# rows start at the west edge, so the extra width opens a column between
# the upper row and the notch, beside the egress pins.
set site          asap7sc7p5t
set core_margin   1.08
set edge_margin   8.0
set row_margin    2.16          ;# between a bank row and the north or south edge
set band_min      128.0         ;# um between the bank rows
set die_width     [snap_up [expr {max($row_width + 2 * $edge_margin, \
                                      2 * (2 * $row_margin + 2 * $bank_height + $band_min))}] 2.16]
set die_height    [format %.3f [expr {$die_width / 2}]]
set notch_x       [format %.3f [expr {0.6 * $die_width}]]
set notch_y       [format %.3f [expr {$die_height / 2}]]
set outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                  $notch_x $die_height  0 $die_height]

set first_column [snap_down $edge_margin $column_grid]
set lower_column {}
for {set c 0} {$c < $lower_count} {incr c} {
  lappend lower_column [format %.3f [expr {$first_column + $c * $column_step}]]
}
set upper_column [lrange $lower_column 0 [expr {$upper_count - 1}]]
set lower_row_y  $row_margin
set upper_row_y  [format %.3f [expr {$die_height - $row_margin - $bank_height}]]

set upper_east [expr {[lindex $upper_column end] + $bank_width}]
if {$upper_east > $notch_x - $core_margin} {
  error "the upper row ends at $upper_east um, past the notch at $notch_x um"
}

# ---------------------------------------------------------------- band
# The top's logic sits in the band between the rows, in the strip between
# the lower row and the notch, and in the mouths of the channels. Every
# bank's pin edge faces the band or the strip.
set band_bottom  [format %.3f [expr {$lower_row_y + $bank_height}]]
set band_top     $upper_row_y
set band_height  [format %.3f [expr {$band_top - $band_bottom}]]
set strip_height [format %.3f [expr {$notch_y - $band_bottom}]]
set spine_bottom $band_bottom   ;# the floorplan check's name for it
set pin_channel  $band_height
set channel_mouth 27.0          ;# um of a channel open to top cells, from the band
set open_channels {1}           ;# lower-row channels open full length, counted from 0

# ---------------------------------------------------------------- pins
# Ingress on the west edge beside the band and the lower row, both egress
# ports on the notch's west edge, port 1 in its lower half beside the
# corner and port 0 above it, each bank's scan chains on the south edge
# under its column, and the rest at the foot of the channel between
# lower-row columns 1 and 2. Both ports' output registers then sit in the
# column beside the notch, and the strip under the notch carries only the
# buses of the two banks below it.
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M7}
set egress_layers {M6 M4}        ;# alternate bits, so each layer holds every second pin
# The router counts the notch as a wide obstruction, so a pin that touches
# its edge, or ends within the wide-metal spacing of 0.072 um on M4 and M6,
# breaks a rule with no wire to mend it (runs/025, runs/027). The egress
# pins end 0.1 um short of the edge.
set notch_pin_gap 0.100
# The clock enters on M7, the tree's upper layer, at the foot.
set clock_pin_layer M7
set corner_clearance 5.0        ;# um from the notch's corner to the first egress pin
set foot_channel   [expr {[lindex $open_channels 0] + 1}]
set foot_middle    [expr {[lindex $lower_column $foot_channel] - $channel / 2}]
set foot_reach     12.0         ;# um each side of the channel's middle
set egress_split   [expr {($notch_y + $corner_clearance + $die_height - $core_margin) / 2}]
set west_ingress  [list 0 $lower_row_y 0 $band_top]
set notch_west_1  [list $notch_x [expr {$notch_y + $corner_clearance}] $notch_x $egress_split]
set notch_west_0  [list $notch_x $egress_split $notch_x [expr {$die_height - $core_margin}]]
set south_foot    [list [expr {$foot_middle - $foot_reach}] 0 [expr {$foot_middle + $foot_reach}] 0]
set scan_top       4            ;# chains of the top's own flops, at the foot
set scan_per_bank  4
set scan_pin_inset 10.0         ;# um from a column's edges
set south_edge    [list 0 0 $die_width 0]
set pin_sides [list \
  in0_*       $west_ingress \
  in1_*       $west_ingress \
  out0_*      $notch_west_0 \
  out1_*      $notch_west_1 \
  scan_in*    $south_edge \
  scan_out*   $south_edge \
  *           $south_foot]

# ---------------------------------------------------------------- routing
# M8 and M9 carry supply only. Every fourth M7 track is reserved for the
# chip's routes over the block. Clock nets above the leaves keep to M6-M7.
set signal_layers    M2-M7
set clock_layers     M2-M7
set trunk_layers     M6-M7
# M4 to M7 have a wider pitch and few cell pins under them, so less of
# their capacity is held back than of M2 and M3.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set reserved_layer   M7
set reserved_every   4
set m6_cuts          {500 540 580 620 660 700}   ;# x in um under the notch, at most 70 % used

# ---------------------------------------------------------------- taps
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# um, inside the kit's reach of 30 um

# ---------------------------------------------------------------- power
# Each rail's bumps stand on a square grid of bump_pitch, the two rails
# staggered by half a pitch in x and y. Every column of one rail's bumps
# has an M9 strap of that rail under it; the bumps are the grid's sources.
set supply_pin_layers {M9}
set rail_strap_pitch  7.2       ;# the M5 pairs' pitch, made a whole number of reserved-track gaps
set mesh_pitch_target 10.8      ;# the M8 mesh's pitch, made to divide the bank rows' distance
set bump_pitch        50.4
set bump_size         16.0

# ---------------------------------------------------------------- placement
set place_density    0.45
set place_seed       1
# The east relaunch registers stand over bank 0's column, west of the
# notch's inner corner, not over banks 6 and 7: with them under the notch,
# the select and data nets from the ingress crossed about 400 um and the
# corner in the same cycle, and missed setup by up to 278 ps once routed;
# from bank 0's column each leg takes about half of that distance.
set side_regions {
  relaunch_west {u_write_path/u_ingress_*/west_data* u_write_path/u_ingress_*/west_hdr*}
                {span 0.4 {u_bank_3 u_bank_4 u_bank_0}}
  relaunch_east {u_write_path/u_ingress_*/east_data* u_write_path/u_ingress_*/east_hdr*}
                {span 0.3 {u_bank_0}}
  merge_west    {u_read_path/u_merge_west/part_*} {span 0.6 {u_bank_0}}
  merge_east    {u_read_path/u_merge_east/part_*} {span 0.5 {u_bank_6}}
  egress        {u_read_path/u_egress_*/out_*} corner
}
set span_inset       10.0       ;# um inside the banks' outer edges
# Both ports' buses turn from the strip under the notch into the column
# beside it at the notch's inner corner. With cells packed there, detailed
# routing left about 1,000 markers (M2 and M4 end-of-line spacing, shorts)
# within 8 um of the corner and 24 um below it. That area is kept free of
# cells, and the east merge registers stand below it.
set corner_keep_x     8.0       ;# um each side of the notch's west edge
set corner_keep_below 24.0      ;# um below the notch
# Global routing also leaves more of M2 to M4 free around the corner, for
# the pins there and the wires that pass them.
set corner_route_x     16.0     ;# um each side of the notch's west edge
set corner_route_below 30.0     ;# um below the notch
set corner_route_above 10.0     ;# um above it
set corner_route_cut   0.6      ;# share of M2 to M4 capacity taken away there
set span_height_min  6.0        ;# um
set side_height      30.0       ;# um of the band's 128

# ---------------------------------------------------------------- scan
set lockup_latch       DLLx1_ASAP7_75t_R
set scan_port_buffer   BUFx2_ASAP7_75t_R
set stitch_band        10.8
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
set scan_enable_span   20.0     ;# um along a band for one enable buffer
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_R   ;# levels above the first

# ---------------------------------------------------------------- sizing
# The top has no utilization target of its own. Its cells must fit the
# band, the strip and the channel mouths at this density or less.
set utilization      ""
set free_density_max 0.60

# ---------------------------------------------------------------- modes and corners
set sdc_shift $::env(FLOW_ROOT)/constraints/tm_slice_shift.sdc
set modes     [list func $sdc_func shift $sdc_shift]

# The banks have a view for each corner, written beside the slow one, and
# each corner's scenes take their own. The shared reader then finds no
# macro view of its own to add.
proc read_top_scenes {odb modes} {
  set slow_view $::env(MACRO_LIB)
  set fast_view [string map {_ss.lib _ff.lib} $slow_view]
  if {![file exists $fast_view]} {
    error "no fast view $fast_view beside $slow_view"
  }
  set ::env(SCENE_LIB_SS) [concat $::env(LIB_SS) $slow_view]
  set ::env(SCENE_LIB_FF) [concat $::env(LIB_FF) $fast_view]
  set ::env(MACRO_LIB) ""
  set ::scene_corners {ss SCENE_LIB_SS ff SCENE_LIB_FF}
  read_scenes $odb $modes
  forecast_wires
}

# ---------------------------------------------------------------- wire estimates
# Estimates on placed and globally routed nets take the kit's extraction
# rules, as the extraction after detailed routing does, in place of the
# platform's single wire value. On the route stage's database of the run
# before this setting, the worst east relaunch end read +59.2 ps on the
# platform's value and -210.8 ps with the rules, and the extracted wires
# gave -213.1 ps: the path's data net crosses about 260 um of the crowded
# band, and its routed pieces between repeaters carried 27 to 37 fF over 83
# to 87 um, against the platform's 0.17 fF/um. Placement and repair
# therefore saw none of that path's loss until after routing.
proc forecast_wires {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# ---------------------------------------------------------------- clock tree
# The trunk is estimated on M6, where it is routed. The skew bound keeps the
# builder from spending skew on timing across the banks.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L
set clock_skew    30            ;# ps
set clock_layer   M6

# Nets of the clock tree that drive only its own buffers, inverters and
# gates. Their loads are the tree's cells, so they stand above the leaves.
proc clock_trunk_nets {} {
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend front {*}[get_nets -quiet -of_objects $source]
    }
  }
  set trunk {}
  set seen [dict create]
  while {[llength $front]} {
    set front [lassign $front net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend front {*}[get_nets -quiet -of_objects $output]
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# ---------------------------------------------------------------- repair
set setup_margin  20            ;# ps
set hold_margin   10            ;# ps

# Before routing, repair_design keeps part of each slew and load limit in
# hand for what routing adds. With none, placement ended with 275 nets that
# met their limits too narrowly for routing (RSZ-9914), and the routed top of
# run 029 c had 435 pins over the 320 ps slew limit at SS, most on long nets
# that the crowded band pushed onto M2 and M3 (net30812: 88 um wide, 79 um
# of M2 and 87 um of M3, 495.5 ps at _104184_/B2).
set place_slew_margin 30        ;# percent of each slew limit
set place_cap_margin  20        ;# percent of each capacitance limit

# ---------------------------------------------------------------- routing run
# Past about its seventh round the router's count of violations stopped
# falling and swung between 500 and 1,000 (runs/025). The limit holds for
# every detailed route of the stage together, the repair rounds on extracted
# wires included, and in run 029 c those rounds ended with 667 pins past
# their limits "since their time is up" (RCX-0970): they get 45 minutes.
set route_time_limit 2700       ;# s, a route that has not closed by then is stopped
set route_iterations 100
set routed_setup_margin 0      ;# ps, on extracted wires

# ---------------------------------------------------------------- finishing
# Fillers come in each threshold flavour, so that every gap takes the
# implant of the cells beside it.
set filler_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set gds_layout   $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set gds_cells    [lmap vt {R L SL} { file join $::env(PLATFORM_DIR) gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_empty    {fakeram_.*}  ;# the kit's SRAMs inside the banks have no layout
