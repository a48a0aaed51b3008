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
# and the stack channel leave, about 20 um each. At 14 um their mouths
# overflowed global route by about 4,900 tracks. The core is sized so that
# the routed cells, not the synthesized ones, meet the utilization target.
set site          asap7sc7p5t
set utilization   0.52
set core_width    136.350       ;# 2525 sites
set cell_growth   1.16          ;# routed cell area over the floorplan's, port buffers and repair
set margin_x      0.216         ;# keeps the rails off the die edge, so only M5 makes pins
set margin_y      2.160
set height_step   2.160         ;# where 0.27 um rows and 0.048 um M4 tracks meet
set stack_channel 12.4
set stack_gap     0.480         ;# ten M4 tracks between the stacked macros
set stack_gap_open 1.0        ;# part of the gap left open at the pin edge
set bottom_strip  8.640         ;# rows under the macros, the rest goes to the band above
set macro_halo    1.0
set pair_channel  {19.5 21.0}   ;# least and most, held after placement
set mouth_depth   6.0           ;# into each pair channel from the macros' top
set mouth_height  4.0           ;# and above it, at mouth_density %
set mouth_density 60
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
# M4 and M5 have a wider pitch and few cell pins under them, so less of
# their capacity is held back than of M2 and M3.
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15}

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
set input_buffer  BUFx2_ASAP7_75t_R
set output_buffer BUFx4_ASAP7_75t_R
set place_density 0.60
set place_seed    3

# ---------------------------------------------------------------- scan
set lockup_latch       DLLx1_ASAP7_75t_R
set scan_port_buffer   BUFx2_ASAP7_75t_R
set stitch_band        5.4      ;# band height of the serpentine that orders each chain
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
set scan_enable_span   20.0     ;# um along a band for one enable buffer

# ---------------------------------------------------------------- modes and corners
set sdc_shift $::env(FLOW_ROOT)/constraints/tm_bank_shift.sdc
set modes     [list func $sdc_func shift $sdc_shift]

# ---------------------------------------------------------------- clock tree
# The trunk is estimated on M5, where it is routed. With the skew bounded the
# builder hangs the SRAM clock pins on the register tree and does not spend
# skew on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L
set clock_skew    15            ;# ps
set clock_layer   M5

# ---------------------------------------------------------------- repair
# The hold margin covers the 4 to 6 ps by which flat timing across the
# hierarchy reads worse than the bank alone.
set setup_margin        20      ;# ps
set routed_setup_margin 0       ;# ps, on extracted wires
set hold_margin         10      ;# ps

# ---------------------------------------------------------------- global and detailed route
set route_iterations 100
set route_time_limit 5400       ;# s, a route that has not closed by then is stopped

# ---------------------------------------------------------------- finishing
# Fillers come in each threshold flavour, so that every gap takes the
# implant of the cells beside it.
set filler_cells  [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set gds_layout    $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set gds_cells     [lmap vt {R L SL} { file join $::env(PLATFORM_DIR) gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_empty     {fakeram_.*}  ;# the kit's SRAMs have no layout
