==========================================
020 Top level with a logic band
==========================================

1. Failing case
===============

Run 003 placed the top's 63,885 cells (11,234 um2 after the scan swap) in
the 12 um spine, the channels and the strips around 120 x 147 um banks.
The cells took half of the 30,012 um2 left beside the banks, setup missed
by 1,118 ps at placement and 1,436 ps at global route, and global route
overflowed by 2,036,566 tracks, with 32% of the die over capacity. The
spine and channels offer only M2, M4 and M6 across them, and the wires of
the trunk, the read returns and the logic in between do not fit there.

The bank has therefore taken the architecture's fallback, 132 x 134 um
(run 010), and the top's own logic moves into a band between the two bank
rows, which is its placement region and carries the write trunk.

2. Floorplan
============

The figures follow from the bank's abstract, 132.408 x 133.920 um, in the
order of Table 1. Bank columns stand on a 0.144 um step, on which the
bank's M3 and M5 pins meet the top's tracks.

================================ ============================================== ============
Figure                           Derivation                                     Value (um)
================================ ============================================== ============
Column step                      132.408 + 12, down to the 0.144 step           144.288
Channel                          144.288 - 132.408                              11.880
Lower row                        5 x 132.408 + 4 x 11.880                       709.560
Die width                        709.560 + 2 x 8, up to a multiple of 2.16      725.760
Die height                       725.760 / 2                                    362.880
Notch corner                     0.6 x 725.760, 362.880 / 2                     435.456, 181.440
First column                     (725.760 - 709.560) / 2, down to 0.144 step    8.064
Upper row                        3 x 132.408 + 2 x 11.880, from x 8.064         ends at 429.048
Lower row, y                     2.160 from the south edge                      2.160 to 136.080
Upper row, y                     2.160 from the north edge, mirrored (MX)       226.800 to 360.720
Band                             226.800 - 136.080                              90.720
Strip under the notch            181.440 - 136.080                              45.360
================================ ============================================== ============

The rounding to 2.16 um puts the half height and the notch corner on rows
and on the columns' step. The upper row ends 6.4 um west of the notch.

Top cells are kept out of the strips along the die's edges, out of the gap
between the upper row and the notch, and out of every channel but its
27 um mouth on the band, by placement blockages with their rows and taps
removed. The channel between lower-row columns 1 and 2, at whose foot the
clock and AXI4-Lite pins enter, stays open along its length. The open rows
hold 53,645 um2, and the synthesized cells with scan flops take 11,125 um2
of them (20.7%).

3. Pins
=======

Table 2 gives the pins by edge. Both egress rows start 5 um from the
notch's corner.

=================== ================================== ============ =======
Ports               Edge and span                      Layer        Pins
=================== ================================== ============ =======
``in0_*, in1_*``    West, y 2.2 to 226.8 um            M4, M6       1,076
``out0_*``          Notch west edge, y 186.4 to        M6           540
                    361.8 um
``out1_*``          Notch south edge, x 440.5 to       M5           540
                    580.6 um
All others          South, x 278.7 to 302.7 um, the    M5, M7       183
                    foot of channel 1 to 2
=================== ================================== ============ =======

4. Power grid and bumps
=======================

The grid is that of run 003 with two changes. The M9 straps repeat at the
bump pitch, so that every strap runs under a column of its rail's bumps,
and via arrays above M5 get a cut pitch of 0.08 um (0.12 um from M8 to M9),
which keeps the spacing of V6 to V8. Rails on M1 and M2 rise to M5 straps
every 10.8 um in the top's rows, M8 runs every 21.6 um, and the banks' M5
straps join M8 directly.

The bump pitch follows from the top's share of the drop, 2% of the 3% per
rail. The SRAMs take 248 mW by their estimates and the top's logic is put
at about 100 mW, some 1.65 W/mm2 over the 0.211 mm2 of the L. On this kit
a grid of 50 um per rail at 1.6 W/mm2, fed at points on the straps under
16 um pads, was seen at 1.3% of static drop. Drop grows with the power
density and with the square of the pitch, so the share allows about

::

   50 um x sqrt((2 / 1.3) x (1.6 / 1.65)) = 61 um

The pitch is 50.4 um per rail (630 M9 tracks), which leaves a third of the
share for the straps below. The rails' bumps are staggered by 25.2 um in x
and y. 161 bumps fit whole on the die (80 on VDD, 81 on VSS), and their
centres are written to ``reports/bumps.txt`` by the grid script as the
grid's sources. The drop itself was not analysed.

5. First placement
==================

The same netlist as in run 003, with the banks in name order and no other
guidance, placed with a setup slack of -90.5 ps and global-routed with
2,036,566 tracks of overflow cut to 300,381. Table 3 compares the two.

======================== ============ ============
Figure                   Run 003      Band
======================== ============ ============
Die (um)                 658 x 329    725.8 x 362.9
Open area for top cells  30,012 um2   53,645 um2
Setup WNS, placement     -1118.3 ps   -90.5 ps
Setup WNS, global route  -1436.4 ps   -536.3 ps
Overflow (tracks)        2,036,566    300,381
Area over capacity       31.6 %       11.8 %
M6 cut at x 460 um       64.8 %       42.2 %
======================== ============ ============

A second run of the same floorplan, after the shared scan scripts had
changed, read -132.6 ps. Identical inputs gave identical results in later
runs. What remains of the overflow, and the worst paths, are followed in
run 021.

6. Not checked
==============

The static drop of the new grid and its sources in the sign-off
configuration, which still names no bump positions.
