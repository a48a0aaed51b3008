==========================================
023 Top global route stops on congestion
==========================================

1. Result
=========

The route stage read the clock tree's database of run 022 and ran the
global route without leave to overflow, so that detailed routing starts
only on a clean route. The router began at 2,083,608 tracks of overflow,
brought it to 453,469 after its rerouting passes, and stopped there with
15% of the die over capacity. No route database was written, and detailed
routing, the GDS and the hand-off files were not reached. The stage took
4 min 13 s with four threads.

Table 1 gives the router's final report by layer.

====== ========== ========== ======== ==========
Layer  Resource   Demand     Usage    Overflow
====== ========== ========== ======== ==========
M2     1,824,381  1,030,546  56.5 %   99,035
M3     2,432,429  1,099,509  45.2 %   29,420
M4     1,818,110  1,174,028  64.6 %   96,854
M5     1,774,360  774,597    43.7 %   27,736
M6     3,862,053  1,602,400  41.5 %   136,170
M7     3,020,363  1,208,582  40.0 %   64,254
Total  14,731,696 6,889,662  46.8 %   453,469
====== ========== ========== ======== ==========

The die as a whole uses under half of its tracks. The overflow lies in the
band's east end, between x 330 and 441 um, where the router finds that
8,972 nets must cross the edge of a box that offers 7,948 tracks (run 021).
The tightest place, (338.6, 133.4) um, asks for 330% of what detailed
routing can fill, at the pin edge of the bank below the relaunch region.

2. Cause
========

Every wide bus of the top meets in that box: the stream buses come in from
the skid buffers and leave the relaunch registers for all eight banks, the
read data of all banks arrive at the egress select of both ports, and
port 0's output registers sit at the notch corner beside it. The box is
closed by the pin edges of the banks above and below and by the bank under
the notch, so only M6 and M7 over those banks add tracks to the band's
own. None of the floorplan changes of run 021 brought the crossing under
the box's capacity, and a band taller by 35 um halved the overflow without
clearing it.

3. What would clear it
======================

The read-return select merges its three partial results at the egress
register, so two partial results per port (2,144 wires) cross the band's
middle into the box. A select that merges the results of the banks west of
the box before they reach it would take 1,072 wires out, about the box's
shortfall with little margin. A larger margin needs a taller band, which
the 2:1 outline ties to a wider die, as run 021 (i) measured. Both are
changes of the RTL or of the architecture and were not made here.
