==========================================
023 Top global route stops on congestion
==========================================

1. Result
=========

The route stage read the clock tree's database of run 022 and ran the
global route without leave to overflow, so that detailed routing starts
only on a clean route. The router began at 1,778,880 tracks of overflow,
brought it to 493,482 after its rerouting passes, and stopped there with
15.1% of the die over capacity. No route database was written, and detailed
routing, the GDS and the hand-off files were not reached. The stage took
about 4 min with four threads.

Table 1 gives the router's final report by layer.

====== ========== ========== ======== ==========
Layer  Resource   Demand     Usage    Overflow
====== ========== ========== ======== ==========
M2     1,822,796  1,102,106  60.5 %   117,137
M3     2,432,277  1,355,191  55.7 %   28,795
M4     1,818,110  1,241,137  68.3 %   111,420
M5     1,774,512  976,775    55.0 %   25,671
M6     3,862,053  1,476,475  38.2 %   145,423
M7     3,020,363  895,763    29.7 %   65,036
Total  14,730,111 7,047,447  47.8 %   493,482
====== ========== ========== ======== ==========

The die as a whole uses under half of its tracks. The overflow lies in the
band's east end, where the router finds that 9,334 nets must cross the edge
of the box from (329.5, 135.1) to (441.2, 226.9) um, which offers 7,951
tracks. The tightest place, (348.8, 133.4) um, asks for 298% of what
detailed routing can fill, at the pin edge of the bank below the relaunch
region.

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
clearing it. On one netlist the router named a box further west, between
x 251 and 330 um (10,747 nets against 9,316 tracks), so the shortfall moves
along the band with the logic rather than sitting at one place.

3. What would clear it
======================

The read-return select merges its three partial results at the egress
register, so two partial results per port (2,144 wires) cross the band's
middle into the box. A select that merges the results of the banks west of
the box before they reach it would take 1,072 wires out, about the box's
shortfall with little margin. A larger margin needs a taller band, which
the 2:1 outline ties to a wider die, as run 021 (i) measured. Both are
changes of the RTL or of the architecture and were not made here.

4. Trial of the later stages
============================

To try the route and final scripts, a copy of the clock tree's database
was routed with leave to overflow and detailed routing stopped after
5 min. The router left 287,024 violations. The final stage then placed the
fillers, wrote the DEF, netlist and GDS with the bank's layout (288 cells,
the SRAMs allowed empty), and stopped at extraction on 49,515 shorts. The
first trial showed that the GDS needs the SRAMs inside the bank allowed
empty, which the final script now does. Extraction, the parasitics and the
hand-off files were not reached on a clean route.
