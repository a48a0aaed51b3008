# ============================================================================
# pdn.tcl : top power grid on M8 and M9 down to the banks' M5 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- reserved-track gaps
# Every fourth M7 track is reserved over the whole die (floorplan.tcl), and
# the grid may put no shape there. A via stack from M5 to M8 has an M7 pad
# 0.12 um wide, which fits only in the gap between two reserved tracks:
# pdngen drops every stack whose pad would touch one. The first top grid put
# its M5 straps and the banks' pins on a 10.8 or 5.4 um pitch, which drifts
# across the 0.256 um period of the reserved tracks, so that most crossings
# lost their stack: 48 stacks on 8 of a bank's 25 supply pins, and the
# static drop analysis read 39% (runs/033). Every M7 shape of the grid is
# therefore centred in a gap, and everything is placed on that period.
set m7_layer   [[ord::get_db_tech] findLayer $reserved_layer]
lassign [[[ord::get_db_block] findTrackGrid $m7_layer] getGridPatternX 0] m7_origin m7_count m7_step
set gap_period [expr {$reserved_every * $m7_step}]          ;# dbu
set gap_first  [expr {$m7_origin + $gap_period / 2}]        ;# dbu, a gap's centre

# The first gap centre at or after x (dbu).
proc gap_centre_from {x} {
  global gap_first gap_period
  return [expr {$gap_first + int(ceil(double($x - $gap_first) / $gap_period)) * $gap_period}]
}

# pdngen measures a stripe's offset from its grid's lower left corner (the
# core's, or a macro's outline without its halo) to the centre of its first
# stripe, which is the ground net's.
set core_box  [[ord::get_db_block] getCoreArea]
set gap_um    [expr {$gap_period / 1000.0}]
set strap_gap_pitch [expr {round($rail_strap_pitch / $gap_um) * $gap_um}]
set core_m5_offset [um [expr {[gap_centre_from [expr {[$core_box xMin] + [dbu [expr {$rail_strap_pitch / 2}]]}]] - [$core_box xMin]}]]

# A pair that stood 1 um from the notch's west edge, with rail vias up to
# it in every row, walled off M3 and M4 at the notch's inner corner, where
# both ports' buses turn into the column: the router left about 60 markers
# against it. The pairs move by half a pitch, a whole number of gaps, when
# one would come within notch_strap_clear of that edge.
set notch_strap_clear 4.0
set pair_from_notch [expr {fmod([um [$core_box xMin]] + $core_m5_offset + $gap_um / 2 - $notch_x, $strap_gap_pitch)}]
if {$pair_from_notch < 0} {
  set pair_from_notch [expr {$pair_from_notch + $strap_gap_pitch}]
}
if {min($pair_from_notch, $strap_gap_pitch - $pair_from_notch) < $notch_strap_clear} {
  set core_m5_offset [expr {fmod($core_m5_offset + round($strap_gap_pitch / $gap_um / 2) * $gap_um, $strap_gap_pitch)}]
}
puts [format "pdn: top M5 pairs from %.3f um, every %.3f um" [expr {[um [$core_box xMin]] + $core_m5_offset}] $strap_gap_pitch]

# ---------------------------------------------------------------- top cells and mesh
# Rails of the top's own rows rise to M5 straps in the band, the strip and
# the channels. M8 and M9, which carry power only, hold a dense mesh that
# spans the die and is the block's supply pins. Via arrays above M5 get a
# cut pitch that keeps the spacing of V6 to V8, which pdngen's default
# arrays break. Each M5 pair is one gap apart and repeats on a whole number
# of gaps, so that every M5 strap meets every M8 strap of its net with a
# stack.
#
# M8 and M9 have 0.40 ohm per square in the drop analysis, as much as M7,
# so the mesh takes a large share of both layers: on M8 a pair of 2 um
# straps about every 10.9 um, which also keeps the band's current on its
# 0.12 um M5 straps (3.9 ohm/um) within about 5.5 um of an M8 strap, and on
# M9 a pair of 2 um straps every 7.2 um. The M5 pairs repeat every 28 gaps
# (7.168 um), so that a cell in a 12 um channel between banks lies within
# about 3.6 um of one.
#
# M9 pairs of the widest straps repeat at a seventh of the bump pitch, an
# odd fraction, so that a strap of each rail still runs under every column
# of that rail's bumps.
set m9_width 2.000
set m9_pitch [expr {$bump_pitch / 7}]

# The M8 mesh repeats a whole number of times between the two bank rows'
# centre lines, and each centre line lies half a period from a mesh pair,
# so that a narrow centre pair fits on it (below).
set row_centres [lsort -unique -integer [lmap bank $banks {
  expr {([[$bank getBBox] yMin] + [[$bank getBBox] yMax]) / 2}
}]]
if {[llength $row_centres] != 2} {
  error "pdn: [llength $row_centres] bank row centre lines, two expected"
}
lassign $row_centres low_centre high_centre
set row_span [um [expr {$high_centre - $low_centre}]]
set mesh_pitch [expr {$row_span / round($row_span / $mesh_pitch_target)}]
set mesh_pair  3.0                                   ;# VSS to VDD centre
set mesh_width 2.000                                 ;# the widest M8, 1 um apart
# The first VSS centre at or above the core's lower edge (dbu).
set mesh_ground [expr {$low_centre + [dbu [expr {$mesh_pitch / 2 - $mesh_pair / 2}]]}]
while {$mesh_ground - [dbu $mesh_pitch] >= [$core_box yMin]} {
  set mesh_ground [expr {$mesh_ground - [dbu $mesh_pitch]}]
}
puts [format "pdn: M8 mesh from %.3f um, every %.4f um; M9 pairs every %.3f um" \
        [um $mesh_ground] $mesh_pitch $m9_pitch]

# The M6 and M7 pads of a stack from M5 to M8 take the height of its cut
# array, and M6 may be at most 640 nm tall, so the rows under each 1.6 um
# M8 strap are capped.
set stack_rows 6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing [expr {$gap_um - 0.120}] \
  -pitch $strap_gap_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pair - $mesh_width}] \
  -pitch $mesh_pitch -offset [um [expr {$mesh_ground - [$core_box yMin]}]]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$bump_pitch / 4}]

# The drop analysis feeds each bank's current in at the middle of its
# supply pins, 0.12 um M5 of 3.9 ohm/um. Three narrow M8 pairs on each bank
# row's centre line, 0.64 um from strap to strap and VSS lowest, with M6
# straps under them over each bank, take that current up through a strap of
# each rail 0.32, 0.96 and 1.6 um from where it enters. M8 straps under
# 0.5 um wide need only 0.04 um between them; the six stand more than 1 um
# from the mesh.
set centre_m8_width 0.480
set centre_step   0.640                                        ;# strap to strap
set centre_pairs  3
foreach centre $row_centres {
  add_pdn_stripe -grid core -layer M8 -width $centre_m8_width -spacing [expr {$centre_step - $centre_m8_width}] \
    -pitch [expr {2 * $centre_step}] -number_of_straps $centre_pairs \
    -offset [um [expr {$centre - [dbu [expr {$centre_pairs * $centre_step - $centre_step / 2}]] - [$core_box yMin]}]] \
    -starts_with GROUND
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12} -max_rows 4 -max_columns 4

# ---------------------------------------------------------------- banks
# Each bank's M5 straps are its supply pins, 5.4 um apart for each net,
# which no gap period follows. Each bank gets M6 straps under the M8 mesh,
# which cross all 25 pins of each net, and M7 straps centred in gaps, which
# take the M6 straps up to the mesh. Every pin is then fed under every M8
# strap of its net. The offsets follow each bank's place, so each bank has
# a grid of its own.
set bank_m6_width 0.544                              ;# the widest M6 of the width table
# Under the centre pairs, M6 straps of the same width, 0.096 um apart.
set centre_m6_width 0.544
# An M7 strap of the least width sits on the gap's middle track, one track
# in all: 0.096 um from each reserved track's edge, more than the 0.072 um
# that a wide neighbour needs, so that the chip's routes on the reserved
# tracks keep their spacing. Its vias rise straight from the M6 strap to
# the M8 strap above it, so the thin strap carries no current along itself.
# A strap in every gap, the two rails in turn, gives each pin's current at
# the centre pairs a stack of its rail every 0.512 um.
set bank_m7_width 0.032
set bank_m7_pitch [expr {2 * $gap_um}]               ;# for each net
set bank_m7_pair  $gap_um                            ;# VSS to VDD
foreach bank $banks {
  set box [$bank getBBox]
  set name [$bank getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set pitch [dbu $mesh_pitch]
  set m6_offset [um [expr {$mesh_ground + int(ceil(double($y0 - $mesh_ground) / $pitch)) * $pitch - $y0}]]
  set m7_offset [um [expr {[gap_centre_from [expr {$x0 + [dbu 1.0]}]] - $x0}]]
  define_pdn_grid -name bank_$name -macro -instances [list $name] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid bank_$name -layer M6 -width $bank_m6_width -spacing [expr {$mesh_pair - $bank_m6_width}] \
    -pitch $mesh_pitch -offset $m6_offset
  set centre [expr {($y0 + [$box yMax]) / 2}]
  add_pdn_stripe -grid bank_$name -layer M6 -width $centre_m6_width -spacing [expr {$centre_step - $centre_m6_width}] \
    -pitch [expr {2 * $centre_step}] -number_of_straps $centre_pairs \
    -offset [um [expr {$centre - [dbu [expr {$centre_pairs * $centre_step - $centre_step / 2}]] - $y0}]] -starts_with GROUND
  add_pdn_stripe -grid bank_$name -layer M7 -width $bank_m7_width \
    -spacing [expr {$bank_m7_pair - $bank_m7_width}] -pitch $bank_m7_pitch -offset $m7_offset
  add_pdn_connect -grid bank_$name -layers {M5 M6} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid bank_$name -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid bank_$name -layers {M7 M8} -cut_pitch {0.08 0.08}
}

pdngen

# ---------------------------------------------------------------- stacks
# Every M5 strap of the top must meet every M8 strap of its net that it
# crosses with a stack, and every supply pin of a bank every M6 strap of its
# net over that bank. A crossing without its via stops the stage.
proc supply_shapes {net} {
  set shapes {}
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [[$wire getBlockVia] getName] : [[$wire getTechVia] getName]}]
        if {[string match -nocase VIA56* $via]} {
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          dict lappend vias [expr {$x / 100}] [list $x [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        }
        continue
      }
      dict lappend shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return [list $shapes $vias]
}

proc has_via {vias x y1 y2} {
  for {set key [expr {($x - 60) / 100}]} {$key <= ($x + 60) / 100} {incr key} {
    if {![dict exists $vias $key]} continue
    foreach via [dict get $vias $key] {
      lassign $via vx vy
      if {abs($vx - $x) <= 60 && $vy >= $y1 && $vy <= $y2} { return 1 }
    }
  }
  return 0
}

proc count_missing_stacks {} {
  set missing 0
  set crossings 0
  foreach net {VDD VSS} {
    lassign [supply_shapes $net] shapes vias
    # The top's M5 straps under its M8 straps.
    foreach m5 [dict get $shapes M5] {
      lassign $m5 ax1 ay1 ax2 ay2
      foreach m8 [dict get $shapes M8] {
        lassign $m8 bx1 by1 bx2 by2
        if {$ax1 >= $bx1 && $ax2 <= $bx2 && $by1 >= $ay1 && $by2 <= $ay2} {
          incr crossings
          incr missing [expr {![has_via $vias [expr {($ax1 + $ax2) / 2}] $by1 $by2]}]
        }
      }
    }
    # Each bank's supply pins under the M6 straps over it.
    foreach bank [macros_of $::bank_master] {
      set transform [$bank getTransform]
      foreach mterm [[$bank getMaster] getMTerms] {
        if {[$mterm getName] ne $net} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            set rect [$box getBox]
            $transform apply $rect
            foreach m6 [dict get $shapes M6] {
              lassign $m6 bx1 by1 bx2 by2
              if {$bx2 - $bx1 < 10000} continue
              if {[$rect xMin] >= $bx1 && [$rect xMax] <= $bx2 && $by1 >= [$rect yMin] && $by2 <= [$rect yMax]} {
                incr crossings
                incr missing [expr {![has_via $vias [expr {([$rect xMin] + [$rect xMax]) / 2}] $by1 $by2]}]
              }
            }
          }
        }
      }
    }
  }
  puts "pdn: $crossings supply crossings from M5 up, $missing without a stack"
  return $missing
}
if {[count_missing_stacks]} {
  error "pdn: supply crossings without a stack"
}

# ---------------------------------------------------------------- bumps
# Bumps stand on a square grid of bump_pitch for each rail, on the M9 straps
# a quarter (VSS) and three quarters (VDD) of a pitch into each period, one
# rail's rows half a pitch above the other's, and only where the whole bump
# lies on the die. The list gives the grid's sources for the drop analysis.
proc m9_straps {net} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      set x [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set phase [expr {fmod($x - [um [$::core_box xMin]], $::bump_pitch) / $::bump_pitch}]
      if {abs($phase - 0.25) > 0.01 && abs($phase - 0.75) > 0.01} continue
      lappend centres [list $x [um [$wire yMin]] [um [$wire yMax]]]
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
