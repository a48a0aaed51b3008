==========================================
025 Top clock tree and detailed routing
==========================================

1. Runs
=======

Three top runs reached the clock tree on the 801.4 x 400.7 um floorplan
of run 024, each with the bank of its own commit, and a fourth repeated
the last one's route stage. Timing is at SS (setup) and FF (hold) in the
functional mode, with the bank's view of the same corner and estimated
wires. The overflow of the route stage is the router's total after its
full count of rounds, against its adjusted capacity.

===== ======================================= ========= ========= ========= =========== ============
Run   Placement and commit                    Overflow  Setup CTS Hold CTS  Overflow    Detailed
                                              at place                      at route    route
===== ======================================= ========= ========= ========= =========== ============
a     compact regions, d8c7c7e                23,065    +49.6 ps  +10.0 ps  34,682      stopped
b     compact regions, 0c65f00                37,541    +32.8 ps  +10.0 ps  38,732      stopped
c     spread regions, f294ff5                 6,454     +47.7 ps  +10.0 ps  11,030      no database
d     c's clock tree, route stage of c8dcbdc  (c)       (c)       (c)       see 3       see 3
===== ======================================= ========= ========= ========= =========== ============

Run a reached detailed routing. The first pass left 9,501 violations,
and the optimization rounds brought them to 1,288 by the fifth and to
between 848 and 905 in the eighth to tenth, where they stayed:

::

   [INFO DRT-0199]   Number of violations = 891.
   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      0      9      0     11      0     20      0     94      0
   Metal Spacing       34      5      0     64      0     13      0     45      0     46
   Short               19      5      0     40      0     20      0     79      0    386

The markers lay along the lower row's pin edge, y 125 to 150 um, most of
them at x 575 to 600 um (338) and 125 to 200 um (285), the tops of the
channels between banks 6 and 7 and between banks 3 and 4. None involved a
supply net. The east relaunch and merge registers were held in 26 x 30 um
boxes just above the channel between banks 6 and 7, so every stream bit
fanned out to both banks from one spot there. Run a was stopped after
47 minutes of detailed routing, and run b, whose placement left 37,541
tracks of overflow, was stopped in its third round at 4,538 violations.

2. Change
=========

The relaunch and merge registers are held in thin regions that span their
banks' columns (``side_regions`` in ``flow/tm_slice/setup.tcl``), so that
each bit's register lies among its own pins and the buses fan out along
the pin edges. On the same netlist the placement's global route fell from
37,541 to 6,454 tracks of overflow, at -280.4 ps placed and -422.5 ps at
its global route, and the clock tree stage met +47.7 ps of setup and
+10.0 ps of hold (run c).

Run c's detailed route fell faster than run a's, to 498 violations in its
twelfth round, and then swung between 500 and 970 up to its 90-minute
limit, with the markers along the pin edge of bank 4 (x 200 to 225 um) and
in the column beside the notch at the foot of port 1's pins. At the limit
the router stopped with 3,721 violations in the middle of a round, and the
stage ended on the pad layer's density notice, which the bank's route
stage lets pass and the top's did not, so no database was written. Run d
repeats c's route stage with that notice allowed, the router stopped at
30 minutes, and the router's result saved before the repair on extracted
wires.

3. Result of run d
==================

The route stage of run d ended global routing at 11,030 tracks of
overflow, with 2 gcell edges short of free tracks, and its estimate read
-527.8 ps of setup and -569.0 ps of hold at SS. The router followed run c's
rounds exactly (4,204, 1,402, 1,013, 807, 720 violations) and was stopped
at 1,800 s in the middle of its ninth round:

::

   [WARNING DRT-9910] 3184 violations are left after 8 rounds; the router was stopped.
   Violations left: 1106 Short on M6, 1094 Lef58SpacingEndOfLine on M6, 155 Lef58EolKeepOut on M4,
     133 DeadEnd, 99 Short on M7, 70 Lef58EolKeepOut on M2, 66 Lef58SpacingEndOfLine on M4, ...
     37 at ( 456.47 213.21 ) - ( 457.66 214.50 ): an obstruction takes the tracks

The stage wrote the routed DEF and netlist, and then stopped at the
repair's extraction, which reported 100 nets that touch another net's
metal (RCX-0572), so make deleted the stage's database. The database was
rebuilt from the routed DEF (read_def, the supply connections, write_db),
and the final stage placed 2,499,150 fillers and wrote the filled DEF,
netlist and GDS (579 MB, with the bank's layout), and then stopped at
extraction on 307 faults of the layout (RCX-0577). No SPEF of the top was
written. The picture of the routed top (``doc/images/tm_slice_final.png``)
comes from that DEF.

4. Findings and next steps
==========================

The router's last markers lie in two places. Most are on M6 at the foot
of port 1's pins, x 456 to 461 um and y 210 to 216 um: the egress pins
stand on every third M6 track of the notch's west edge, and the 1,080
output wires reach them on M6 alone, so end-of-line spacing and shorts
gather where they turn into the pin row. The pins should alternate between
M4 and M6, or spread over the whole edge with both ports interleaved. The
rest lie along the lower row's pin edge near bank 4. The time limit
stopped the router in the middle of a round, which left 3,184 violations
against 684 at the end of the round before: the router should be stopped
between rounds, or continued from these wires by a scripted repair stage
(a further detailed_route on the saved database goes on from them).

The rule report ran on the database rebuilt from the routed DEF
(``make rules-top TOP_DB=build/tm_slice/route.odb RULES_ROUTED=1``):

::

   padding          ok          92 masters, 26135 instances, 0 without a free site each side, 0 unplaced
   reserved         ok          3131 of 12521 M7 tracks, ...: 0 signal, 0 supply, 0 pin and 0 block shapes on them
   clock_layers     FAIL        99 nets above leaf level on M6-M7: 13 segments off their layers, ...
                                {clknet_1_0_0_clk on M5} ...

The off-layer segments belong to the clock's root net, which leaves the
clock pin on M5 at the south edge, so the clock pin should stand on M7.

Not run on the top: the repair on extracted wires, the sign-off command,
flat timing and skew. Setup and hold of the routed top
are not known beyond the clock tree stage's +47.7 ps and +10.0 ps on
estimated wires.
