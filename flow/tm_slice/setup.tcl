# ============================================================================
# setup.tcl : slice top-level settings for every stage
# ============================================================================

foreach script [glob [file dirname [info script]]/../common/*.tcl] {
  source $script
}

set design   tm_slice
set sdc_func $::env(FLOW_ROOT)/constraints/tm_slice_func.sdc
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- outline
# A 2:1 rectangle without its northeast corner, which the packet editor
# takes. Corners go anticlockwise from the origin.
set site        asap7sc7p5t
set die_width   658.044
set die_height  329.04
set notch_x     395.064
set notch_y     164.52
set core_margin 1.08
set outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                  $notch_x $die_height  0 $die_height]

# ---------------------------------------------------------------- banks
# Lower row five, upper row three and mirrored about the x axis, so that
# every bank's pin edge faces the spine. Columns stand 132 um apart, on
# the 0.144 um step at which the banks' M3 and M5 pins meet the top's tracks.
set bank_master   tm_bank
set lower_row_y   2.16
set upper_row_y   161.0
set lower_column  {8.064 140.112 272.16 404.064 536.112}
set upper_column  {2.016 134.064 266.112}
set spine_bottom  149.04
set macro_halo    1.0
set pin_channel   11.9    ;# spine between the rows

# ---------------------------------------------------------------- pins
# Ingress on the west edge beside the lower row and the spine, port 0
# egress on the notch's west edge, port 1 on the west half of its south
# edge, and the rest at the foot of the channel between columns 1 and 2.
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M7}
set west_ingress  [list 0 $lower_row_y 0 $upper_row_y]
set notch_west    [list $notch_x $notch_y $notch_x $die_height]
set notch_south   [list $notch_x $notch_y [expr {($notch_x + $die_width) / 2}] $notch_y]
set south_foot    {248.0 0 284.0 0}
set pin_sides [list \
  in0_*   $west_ingress \
  in1_*   $west_ingress \
  out0_*  $notch_west \
  out1_*  $notch_south \
  *       $south_foot]

# ---------------------------------------------------------------- routing
# M8 and M9 carry supply only. Every fourth M7 track is reserved for the
# chip's routes over the block.
set signal_layers    M2-M7
set clock_layers     M6-M7
set route_adjustment 0.25
set reserved_layer   M7
set reserved_every   4
set m6_cuts          {420 460 500 540 580 620}   ;# x in um under the notch, at most 70 % used

# ---------------------------------------------------------------- taps
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# um, inside the kit's reach of 30 um

# ---------------------------------------------------------------- power
set supply_pin_layers {M9}
set rail_strap_pitch  10.8
set mesh_pitch        21.6

# ---------------------------------------------------------------- placement
set place_density 0.55
set place_seed    1

# ---------------------------------------------------------------- scan
set lockup_latch     DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set stitch_band      10.8

# ---------------------------------------------------------------- sizing
# The top has no utilization target of its own. Its cells must fit the
# spine, channels and strips around the banks at this density or less.
set utilization      ""
set free_density_max 0.60
