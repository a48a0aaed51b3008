==========================================
001 Bank channel mouths at global route
==========================================

1. Finding
==========

The first placement of ``tm_bank`` at 120 x 149 um, with the data macros in
facing pairs across 12 um channels and the stack beside its own 10.3 um
channel, met timing at placement (+55.9 ps) but lost it at global route
(-326.6 ps) and overflowed 6,962 tracks. The overflow sits on M3 and M5 at
the top of each channel, where the channel opens into the logic band:

::

   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
   M3       376042  175321     46.62%      0 /  4 / 3771
   M5       442850  143375     32.38%      0 /  3 / 2828
   Tightest area (27.4, 83.2) (29.6, 85.5) um: 140% of what detailed
   routing can fill; 5.0% of the die is above 100%.

The worst path went round the macros: the stream select of lane 0 ran to the
encoder, then up the channel, across the band and down to the check macro,
so one wire carried 43.8 fF.

2. Diagnosis
============

A pair channel carries both lanes' write data in and read data out, about
520 signals, plus the check bits and the macros' address and control. All
of them cross the channel's mouth on M3 and M5, the only vertical layers,
because the macros block M1 to M4 and leave no horizontal layer beside M5.
Nets counted on the placed design crossing each mouth were 379 and 534 for
the pair channels and 281 for the stack channel. At a 0.25 capacity cut, a
12 um channel offers about 420 tracks. The bank's 36.5 um of channels must
carry about 1,330 such crossings, which is its whole adjusted capacity.

3. Changes tried
================

Each row of Table 1 is one placement from the same netlist, judged at
global route with SS timing on estimated wires and ideal clocks.

========================================================= ========= ======== ============
Change                                                    WNS (ps)  Overflow Kept
========================================================= ========= ======== ============
12 um pair channels, 10.3 um stack channel                 -326.6      6,962 no
132 um bank, 18 um pair channels                          -1212.8        450 no
12.96 um strip under the macros                             -15.9      7,774 yes
Pair channels 15.7 um, stack channel 5 um                  -183.8      4,891 no
Pair channels 14.2 um, stack channel 8 um                   -39.6      4,590 yes
Same, routability-driven placement at density 0.5           -37.6      5,517 no
Same, 132 x 134 um bank (pair channels 20.3 um)             -20.4        403 no
Same, M5 straps at 10.8 um                                  -31.4      5,093 no
========================================================= ========= ======== ============

The strip under the macros opens a second mouth to every channel and lets
the check bits pass under the macros, which mended the long paths. Moving
width from the stack channel to the pair channels balanced the mouths.
Neither placement density nor strap pitch moved the overflow.

4. Result and what stays open
=============================

The bank is kept at 120.1 x 146.9 um, the size that the top's floorplan
holds, with 14.0 um pair channels, an 8 um stack channel and the strip. Its
global route still overflows by about 5,000 tracks, and the router's own
estimate says that it is not likely to route (6% of the area asks for more
than detailed routing can fill). Only the fallback width of 132 um brought
the overflow under 500 (0.9% of the area above capacity). That bank does
not fit five to a row of the 658 um die, so the choice goes back to the
floorplan of the top.

The GR-based slack of the kept floorplan moves between -101 and +56 ps from
run to run of the same settings, as a few detoured nets change. Detailed
routing was not run.
