=====================================
034 Top grid on the reserved-track period
=====================================

1. Cause
========

The first drop analysis of the top (runs/033, on run 032 a) read 39.0% on
VDD and 29.8% on VSS against 2%. The floorplan database of run 032 a was read
for the grid's vias. Every fourth M7 track is reserved by a routing
blockage over the whole die, and pdngen drops a via stack from M5 to M8
whose 0.12 um M7 pad would touch one. The top's M5 straps (10.8 um apart)
and the banks' M5 pins (5.4 um apart) drift across the 0.256 um period of
the reserved tracks, so a stack stood only where a strap happened to fall
in a gap:

=================================== ================== ==================
Crossing                            Crossings          With a stack
=================================== ================== ==================
Top M5 straps under M8, VDD         391                204
Top M5 straps under M8, VSS         403                201
Bank 0 pins under M8, each rail     150                54 VDD, 72 VSS
=================================== ================== ==================

Each bank's 70 mA entered through 48 to 72 stacks on 8 to 12 of the 25
pins of each rail (runs/033 counted 48 on 8 pins at bank 3), and its other
pins were fed only through the bank's own rails.

2. Changes
==========

The grid script was rewritten on the period of the reserved tracks
(commit 5267a14):

* The top's M5 straps come in pairs one period (0.256 um) apart, centred
  in gaps, and repeat every 10.752 um (42 periods).
* Each bank gets an M6 strap 0.544 um wide under each M8 strap, which
  crosses all 25 pins of its rail, and M7 straps one track wide on the middle
  track of a gap every 5.376 um for each rail, which join the M6 straps to
  the M8 straps above them. One grid is defined for each bank, since the
  offsets follow its place.
* The floorplan stage counts every crossing of the top's M5 and M8 straps
  and of the banks' pins and M6 straps, and stops if any lacks its via.
  With the banks' M5-to-M6 connections taken out of the script, it stopped
  with 2,328 of 3,227 crossings without a stack.
* The scan enable's buffers above the first level became ``BUFx8`` and
  are held against resizing (run 032 a had a ``BUFx2`` there driving
  164 um).

The top was then rebuilt from its netlist with eight threads
(``make final-top THREADS=8``), on a bank rebuilt from the same commit.

3. Results
==========

The floorplan now has 3,297 supply crossings from M5 up, none without its
via: 438 and 459 on the top's straps, and 150 for each rail in each bank.
The table compares run 032 a with this run. Setup and hold are the flow's
own figures, on its own extraction after routing.

=============================== ============== ==============
Figure                          032 a          034
=============================== ============== ==============
Setup at placement              +6.4 ps        +13.4 ps
Global route overflow, place    not recorded   3,658
Setup / hold after the tree     +39.2 / +10.0  +40.7 / +10.1
Global route overflow, route    3,638          3,026
Setup / hold after routing      +20.7 / +10.2  +21.3 / +10.1
Pins past a limit at the end    45             29
Router violations               0              0
Cell area                       17,555.9 um2   17,377.5 um2
=============================== ============== ==============

None of the 29 pins belongs to the scan-enable tree. The project's own
checks on the final databases (``make -k own-checks THREADS=2``) gave:

=============================== ========================================
Check                           Result
=============================== ========================================
Flat timing, chain loop at SS   +12.7 ps (estimate, SRAM views typical)
Flat hold, FF func / shift      +10.1 / +10.1 ps
Skew, SS / FF                   40.3 / 28.4 ps
SLVT share                      4.51% of 234,493 cells
Channels                        11.97 um
Scan shift                      36 chains, 0 bits wrong
Four-state simulation           control outputs known 64 cycles after reset
Rule report, bank               clean
Rule report, top                FAIL: 18 clock trunk segments off M6-M7
                                on three nets; reserved tracks and padding
                                clean
=============================== ========================================

The reserved tracks stay clean with the new M7 straps: 0 signal, supply,
pin or blockage shapes on the 3,131 reserved tracks. The 18 trunk segments
are steps of a few tenths of a micron down to M4 and M5, about 3.5 um from
the nearest pin, where the router passed signal wires on M6 in the band's
crowded rows (near (215.6, 185.1) and (257.9, 185.1) um on
``clknet_3_1_0_clk``). The next record takes them out by a scripted ECO.

The global route still overflows before detailed routing. At placement
the worst region is the column between bank 2 and the notch, near
(440 to 480, 200 to 240) um, where vertical demand into the egress column
gives 1,805 of the 3,658 tracks; the route stage's tightest area is over
bank 4's pin edge, near (209.8, 133.4) um. The detailed router cleared both
with no violation.
