# ============================================================================
# pdn.tcl : bank power grid with supply pins on M5
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell rows
# Rails on M1 and M2 along the rows, fed by M5 straps that are the bank's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------- macros
# The SRAMs' supplies are M4 bars across the whole macro, which the M5
# straps cross. The halo keeps the grid's vias off the pin edge.
define_pdn_grid -name sram -macro -cells {fakeram_256x.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
