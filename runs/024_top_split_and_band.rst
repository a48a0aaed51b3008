==========================================
024 Top buses split by side, taller band
==========================================

1. Cause
========

Run 023 stopped at global route because every wide bus of the top met in
the band's east end. Both stream trunks left one relaunch register there
for all eight banks, and the read data of every bank arrived there at the
egress select of both ports. The box between the banks' pin edges offered
7,951 tracks to 9,334 nets.

2. Changes
==========

Each ingress now launches its stream bus from two copies, ``west_data`` and
``west_hdr`` for the banks along the band and ``east_data`` and
``east_hdr`` for the banks under the notch. The read data of each side is
merged into a register for each port (``tm_read_merge``), and the egress
ORs the two sides and registers the cell one cycle later. The read return
is one cycle longer, and a cell is counted out of the credits and the cells
in flight where the output register takes it. Two changes to the write
path came with it: the header under admission is read from a register that
follows the check slot, and the allocator keeps its own copies of the write
commands (``written``, ``written_stream``, ``written_index``), so the
registers on its ports drive only the banks' pins. The synthesis estimate
of the worst path went from -224.6 to -64.2 ps, and the testbench passed all
its runs at the new read latency.

In the final form each side merges its banks in steps, one step for each
column of the floorplan (``WEST_MERGE``, ``EAST_MERGE`` in ``tm_pkg``),
and each step's result is kept as a net, so that one result per port runs
from column to column to the merge register. Both egress ports leave on
the notch's west edge on M6, port 1 in its lower half from 5 um above the
corner and port 0 above it. Placement regions hold five groups of
registers during global placement and are dropped before legalization:

::

   place: 1072 registers of relaunch_west in 26.3 x 30.0 um around (225.1, 200.3) um
   place: 1072 registers of relaunch_east in 26.3 x 30.0 um around (596.9, 151.1) um
   place: 1076 registers of merge_west in 26.4 x 30.0 um around (373.8, 200.3) um
   place: 1076 registers of merge_east in 26.4 x 30.0 um around (522.6, 151.1) um
   place: 1078 registers of egress in 26.5 x 30.0 um around (466.5, 302.5) um

Global route holds back 25% of M2 and M3 and 15% of M4 to M7, as the
bank does, in place of 25% on every layer.

3. Runs
=======

Each row of Table 1 is one floorplan and placement, judged at placement
and at the global route that ends the stage, at SS with estimated wires
and ideal clocks. The overflow is the router's total at its early end.
Runs a to g stand on the 749.5 x 374.8 um die that the resized bank of run
015 gives with the earlier outline sums (band 102.6 um).

===== ======================================================== ========= ========= =========
Run   Change                                                   WNS place WNS route Overflow
===== ======================================================== ========= ========= =========
021m  one relaunch, select at the egress (before this record)  -97.6     -564.3    519,914
a     streams and reads split by side, banks 1, 3, 4 and 5     -147.1    -353.1    361,555
      west, 0, 2, 6 and 7 east
b     sides of banks 0 to 5 (west) and 6 and 7 (east)          -135.3    -464.2    441,530
c     b with both egress ports on the notch's west edge        -135.4    -449.5    436,049
d     c with the register-to-register bus trunks kept to       -135.4    -349.5    429,110
      M6-M7 (dropped)
e     c with the read merge in column steps, merge regions at  -222.3    -627.7    172,482
      the column nearest the egress, M4 to M7 held back 15%
f     e with every merge step kept as a net                    -402.2    -804.4    280,232
g     f with the egress registers in a region at the corner    -455.4    -783.8    276,451
h     g on an 801.4 x 400.7 um die, band 128.5 um (kept)       -201.8    -394.9    24,824
===== ======================================================== ========= ========= =========

In run d the router still kept the trunks in the band, and M6 over the
bank rows stayed under 600 nets per cut, so the rule was dropped. In run e
synthesis did not keep every step as written and warned of it. Run f keeps
every step, as the kept run does.

4. Diagnosis
============

On the 102.6 um band the lower layers were full along the band's length,
not at one crossing. At x 300 um the band's M2, M4 and M6 carried about
6,400 nets against about 4,900 tracks after the layer adjustments, while
M6 over the bank rows carried under 600 nets. The router keeps each net
inside its bounding box, so the M6 and M7 over the banks stayed mostly
unused. The band's height, not a single box, limited the route.

The outline is therefore sized by the band. A band of at least 128 um and
the 2:1 ratio give the die of run h:

::

   height = 2 x 2.16 + 2 x 133.92 + 128 = 400.16 um  (edge margins, rows, band)
   width  = 2 x 400.16 = 800.32, up to a multiple of 2.16 = 801.36 um
   height = 801.36 / 2 = 400.68 um, band 128.52 um

The rows start at the west edge, 7.92 um in, so the extra width opens a
column between the upper row and the notch (x 442.2 to 480.8 um), where
the egress registers stand beside their pins. The floorplan reports:

::

   floorplan: die 801.360 x 400.680 um, notch from (480.816, 200.340) um
   floorplan: banks 136.782 x 133.920 um, columns every 148.752 um, channels 11.970 um
   floorplan: band y 136.080 to 264.600 um (128.520 um), strip under the notch 64.260 um
   floorplan: top cells 12908.1 um2 in 88125.5 um2 of open rows (14.6 %)

5. Result
=========

Table 2 compares the make flow's database before this record with the last
run on the 102.6 um band and the kept run.

============================== ================ ================ ================
Figure                         Run 021 (m)      Run g            Run h (kept)
============================== ================ ================ ================
Die (um)                       725.8 x 362.9    749.5 x 374.8    801.4 x 400.7
Band between the rows (um)     90.7             102.6            128.5
Setup WNS, placement (ps)      -97.6            -455.4           -201.8
Setup WNS, global route (ps)   -564.3           -783.8           -394.9
Global route overflow          519,914          276,451          24,824
============================== ================ ================ ================

In run h the netlist has 72,792 cells from synthesis. After placement the
top's cells take 15,635.7 um2, setup TNS at the stage's global route is
-181,370 ps and hold reads -8.5 ps with ideal clocks. The router's final
report by layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             2986049       1206078           40.39%             4 /  0 / 8856
   M3             3912098       1537346           39.30%             0 /  4 / 801
   M4             3266389       1488367           45.57%             2 /  0 / 4879
   M5             3173320       1142216           35.99%             0 /  2 / 295
   M6             5420281       1512344           27.90%             2 /  0 / 5277
   M7             3937281        768384           19.52%             0 /  2 / 4716
   Total         22695418       7654735           33.73%             8 /  8 / 24824

The tightest place is (360.2, 133.4) um, at the pin edge of bank 0, at
146% of what detailed routing can fill, and 10.4% of the die is above
100%. The six M6 cuts read 13.5 to 38.3%.

Table 3 gives the worst paths at the stage's global route, one line for
each pair of registers. Times are in ps, and the length is the wire along
the path.

======================================== ======================================== ====== ===== ===== ======= ===== ======
Start                                    End                                      Slack  Gates Logic Buffers Wire  Length
======================================== ======================================== ====== ===== ===== ======= ===== ======
``u_ingress_1/head_slot[0]``             ``u_ingress_1/east_data[293]``           -394.9 5     150.5 685.4   611.6 579 um
``u_ingress_0/head_slot[0]``             ``u_ingress_0/east_data[9]``             -375.0 6     132.3 821.6   481.5 610 um
``u_allocator/written[7]``               ``u_allocator/wr_en[0]``                 -365.8 29    840.0 250.5   355.8 451 um
``u_allocator/written[7]``               ``u_ingress_1/filled[0]``                -283.1 32    868.6 254.6   275.7 452 um
======================================== ======================================== ====== ===== ===== ======= ===== ======

The stream bus runs from the skid buffer's head slot to the east relaunch
copy in the strip under the notch, 392 um apart, through eight buffers in
one cycle. The allocator's loop through its own write enable passes 29 gates
and 451 um of wire, although its start and end registers stand 7.6 um
apart.

6. Not checked
==============

The placement stage's own routability check still judges the top not
likely to route, and setup at placement misses the -62 ps target. The
clock tree, routing and sign-off of this placement are not part of this
record. Every row is a single placement, and rows that differ by tens of
ps are not told apart (run 021). The M6 cut at x 460 um now lies west of
the notch's corner, so the cuts judge 500 to 660 um under the notch. The
50 ps that the banks' inputs now assume (run 015) is not yet checked at
the top.
