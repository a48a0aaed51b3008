==========================================
010 Bank widened to 132 x 134 um
==========================================

1. Change
=========

The bank's core is widened from 2,216 to 2,444 sites (119.664 to
131.976 um), and the height follows from the 52% utilization target. The
die is now 132.408 x 133.920 um. The facing macro pairs, the 8 um stack
channel, the strip under the macros, the link macro on top of the stack and
the north pin edge stay as they were, so the extra width goes to the two
pair channels, which grow from 14.0 to 20.2 um. The channel limits held by
the floorplan check move to 19.5 and 21.0 um.

2. Result
=========

At 120 x 147 um global route overflowed by about 4,900 tracks at the pair
channels' mouths (run 004). On the wider bank the same netlist routes
globally with 9 tracks of overflow on 8 gcell edges, and the router's
estimate says it is likely to route:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M3        366878   134144      36.56%       0 /  2 /  6
   M5        438266   100009      22.82%       0 /  1 /  3
   Tightest area (112.9, 96.9) (115.1, 99.2) um: 105% of what detailed
   routing can fill; 0.1% of the die is above 100%.

Table 1 compares run 004 with this run, with SS timing on
estimated wires and ideal clocks.

=========================== ================= =================
Figure                      120 x 147 um      132 x 134 um
=========================== ================= =================
Die (um)                    120.096 x 146.880 132.408 x 133.920
Pair channels (um)          14.0              20.2
Utilization, sized / placed 52.01 / 52.89 %   51.86 / 52.63 %
Setup WNS, placement        +56.4 ps          +97.0 ps
Setup WNS, global route     -6.2 ps           +77.6 ps
Hold WNS, ideal clocks      -11.4 ps          -8.5 ps
Global route overflow       4,915             9
=========================== ================= =================

The floorplan check passes on every item. The placed abstract and the SS
timing view for the top were written from this database, and the stage
chain from floorplan to views took 26 s with four threads.

3. Not checked
==============

The cell count differs between the two columns by about 370 instances,
because run 004 and this run place different synthesized netlists. Detailed
routing was not run at this stage.
