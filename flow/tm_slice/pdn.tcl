# ============================================================================
# pdn.tcl : top power grid on M8 and M9 down to the banks' M5 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- top cells and mesh
# Rails of the top's own rows rise to M5 straps in the band, the strip and
# the channels. The M8 and M9 mesh spans the die and is the block's supply
# pins. M9 pairs repeat at the bump pitch, so that each strap runs under a
# column of its rail's bumps. Via arrays above M5 get a cut pitch that
# keeps the spacing of V6 to V8, which pdngen's default arrays break.
set m9_width 1.600

# The M6 and M7 pads of a stack from M5 to M8 take the height of its cut
# array, and M6 may be at most 640 nm tall, so the rows under each 1.6 um
# M8 strap are capped.
set stack_rows 6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $rail_strap_pitch \
  -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# ---------------------------------------------------------------- banks
# Each bank's M5 straps are its supply pins. The mesh drops onto them.
define_pdn_grid -name banks -macro -cells [list $bank_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $stack_rows

pdngen

# ---------------------------------------------------------------- bumps
# Bumps sit on the M9 straps, one rail's rows half a pitch above the other's,
# and only where the whole bump lies on the die. The list gives the grid's
# sources for the drop analysis.
proc m9_straps {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend centres [list [um [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                            [um [$wire yMin]] [um [$wire yMax]]]
    }
  }
  return [lsort -real -index 0 -unique $centres]
}

file mkdir $::env(LEVEL_DIR)/reports
set bumps {}
foreach net {VDD VSS} first [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  foreach strap [m9_straps $net] {
    lassign $strap x y0 y1
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $bump_size / 2 >= $y0 && $y + $bump_size / 2 <= $y1} {
        lappend bumps [list $net $x $y]
      }
    }
  }
}
set file [open $::env(LEVEL_DIR)/reports/bumps.txt w]
puts $file [format "%-4s %10s %10s" net "x um" "y um"]
foreach bump $bumps {
  puts $file [format "%-4s %10.3f %10.3f" {*}$bump]
}
close $file
puts "pdn: [llength $bumps] bumps at a pitch of $bump_pitch um per rail"
