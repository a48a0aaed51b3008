# ============================================================================
# pdn.tcl : top power grid on M8 and M9 down to the banks' M5 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- top cells and mesh
# Rails of the top's own rows rise to M5 straps in the spine, channels and
# strips. The M8 and M9 mesh spans the die and is the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9}

# ---------------------------------------------------------------- banks
# Each bank's M5 straps are its supply pins. The mesh drops onto them.
define_pdn_grid -name banks -macro -cells [list $bank_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M5 M8}

pdngen
