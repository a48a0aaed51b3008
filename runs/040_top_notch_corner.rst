==========================================
040 Top on the repaired RTL: the notch's inner corner
==========================================

1. Run
======

The top was laid out on the repaired RTL (commit 2047491: both streams
into one queue, the scheduler at small quanta, the builder's room checks;
75,652 synthesized cells, 19,359 registers) with the padded scan flops and
the centre-line grid pairs, with eight threads. Setup was -28.4 ps at
placement and +15.2 ps after the clock tree (flow's figures). Global
routing ended the route stage with 14,481 tracks of overflow (5,872 on run
039 with the older RTL), and detailed routing stopped at its time limit:

::

   [WARNING DRT-9910] 2369 violations are left after 17 rounds; the router was stopped.
   route: 2025 violations left after the finishing pass
   [WARNING DRT-9910] 1534 violations are left after 5 rounds; this call does not close the route.

997 of the 1,237 markers of the route stage's report lay in the 25 um bin
at x 475 to 500 um, y 175 to 200 um: within 8 um of the notch's west edge
and 24 um below its corner, mostly end-of-line spacing on M2 and M4 and
shorts. That is where both ports' buses turn from the strip under the
notch into the column beside it. The cells there (about 4,250 unnamed
cells, 726 repair buffers, 717 registers of the queue manager and 408 of
the east merge in a 50 x 55 um box) were packed as on run 039, which had
18 markers at the same spot, so the corner was already at its limit.

2. Steps
========

Each step was laid out from the same netlist and judged on the router's
count. Table 1 gives them.

=========================================== ============= =================== ===========
Layout                                      Overflow,     Markers at the      Kept
                                            route stage   router's time limit
=========================================== ============= =================== ===========
As above                                    14,481        2,369               no
Routability-driven global placement         34,737 at     not routed          no
                                            placement
Soft cell blockage over the corner, east    18,684        about 550           yes
merge registers at half the strip's height
and as above, M2 to M4 capacity cut by 60%  59,442        139; 125 after the  yes
around the corner for global routing                      finishing pass; 51
                                                          after a further call
=========================================== ============= =================== ===========

The overflow with the capacity cut counts the capacity taken away. Of the
123 markers after the finishing pass, 59 lay at x = 479.5 to 480.9 um,
against the VSS and VDD M5 pair at 479.632 and 479.888 um, whose rail vias
stand in every row 1 um from the notch's edge. The top's M5 pairs now move
by half a pitch when one would come within 4 um of that edge (commit
16f84f1). A stronger capacity cut (80% within 24 um) was started and
stopped unjudged, to give the cores to the layout with the pairs moved.

3. With the pairs moved
=======================

With the M5 pairs moved off the notch's edge, the router reached 0
violations in about 12 minutes, and 0 were left after its finishing pass
(the same netlist, placement and clock tree as the step before). The
router's own extraction after detailed routing then read:

::

   [INFO RCX-0910] Routed: setup slack -254.928, total -15905.573, hold slack -6.548, pins at or over limits 24846.

A session of the timer on the routed database (the stage's database before
its repair, extracted with the kit's rules) showed two causes:

* The scan-enable tree had stopped at a second level of exactly 32
  buffers, since a tree stopped adding levels once its top had at most 32
  loads. The ``scan_en`` port drove the 32 buffers itself over 2,037 um of
  wire, and their inputs read slews of up to 5.2 ns. The tree now goes on
  to one root buffer at the top (commit deb6344).
* The worst setup path runs from ingress 1's ``head_slot`` register
  through the select logic, placed near the ingress at x = 213 um, and
  then through five BUFx2 repeaters over about 350 um of M6 and M7 to the
  east relaunch register at x = 570 um, each stage 134 to 154 ps.

The layout was made again from placement with the root buffer. The tree
then has 774 buffers in six levels. Setup was -44.6 ps at placement and
+24.4 ps after the clock tree, and the router again reached 0 violations,
but its extraction read:

::

   [INFO RCX-0910] Routed: setup slack -312.763, total -28577.227, hold slack 1.340, pins at or over limits 25147.

The timer's session on that database counts 1,153 pins over the 320 ps
slew limit: the upper levels of the enable tree (up to 1,010 ps on
``scan_enable_4_1/A``, one BUFx8 over spans of 300 um and more) and the
select nets from the ingress to the east relaunch registers (up to 786 ps).
The worst setup path is the same kind as above (-312.8 ps to
``east_data[131]``). The routed repair was still running when this record
was written; its result is given in section 4.

4. Result and what was not run
==============================

The route stage ended with 0 wiring faults after 38 rounds of its routed
repair, at -213.1 ps of setup (total -18,734.6 ps) and +10.1 ps of hold by
its own extraction (``route.summary``), 129,815 instances and 64.42%
utilization. About 10,800 pins were still at or over a limit.

The ECO stage found no router marker and moved one clock trunk net's four
off-layer segments in one round. Its timing repair, on the incremental
global route's estimate, found 823 failing endpoints and closed them by
its estimate (+15.8 ps) with 5,217 buffers and 2,927 resized cells,
15,069 changed cells in all. Routing their nets again left 981 router
violations after 14 rounds and 56 opens, dead ends or rings, and the
stage stopped:

::

   eco: timing repair changed 15069 cells
   Error: eco.tcl, 175 wiring: 56 opens, dead ends or rings

So the repaired RTL has no final top database, GDS or SPEF, and no
sign-off check of the top's layout (slack, electrical, drop, DRC, LVS,
grid, clocks or levels) has run on it. The rule report, flat timing,
skew, SLVT count and scan simulation of the top were not run either. The
centre-line grid pairs are therefore not yet judged by a drop analysis.
The next layout must first meet timing before routing: the select nets
from the ingress to the east relaunch registers and the scan-enable
tree's upper levels (one BUFx8 over spans of 300 um and more) are the
causes that the routed timer shows.
