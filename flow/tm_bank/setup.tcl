# ============================================================================
# setup.tcl : bank partition settings for every stage
# ============================================================================

foreach script [glob [file dirname [info script]]/../common/*.tcl] {
  source $script
}

set design   tm_bank
set sdc_func $::env(FLOW_ROOT)/constraints/tm_bank_func.sdc
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- floorplan
# Sizes are in um. The pair channels take the core width that the macros
# and the stack channel leave, about 14 um each.
set site          asap7sc7p5t
set utilization   0.52
set core_width    119.664       ;# 2216 sites
set margin_x      0.216         ;# keeps the rails off the die edge, so only M5 makes pins
set margin_y      2.160
set height_step   2.160         ;# where 0.27 um rows and 0.048 um M4 tracks meet
set stack_channel 8.0
set bottom_strip  12.960        ;# rows under the macros
set macro_halo    1.0
set pair_channel  {13.5 14.5}   ;# least and most, held after placement
set pin_channel   $stack_channel
set placed_growth 6.0           ;# points of utilization that placement may add

# ---------------------------------------------------------------- pins
set pin_edge     top
set pin_layers_v {M3 M5}
set pin_layers_h {M4}
set pin_sides    {* top}

# ---------------------------------------------------------------- routing
set signal_layers    M2-M5
set clock_layers     M4-M5
set route_adjustment 0.25

# ---------------------------------------------------------------- taps
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# um, inside the kit's reach of 30 um

# ---------------------------------------------------------------- power
set supply_pin_layer  M5
set supply_pin_layers {M5}
set strap_width       0.120
set strap_spacing     0.072
set strap_pitch       5.400

# ---------------------------------------------------------------- placement
set place_density 0.60
set place_seed    1

# ---------------------------------------------------------------- scan
set lockup_latch     DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set stitch_band      5.4        ;# band height of the serpentine that orders each chain
