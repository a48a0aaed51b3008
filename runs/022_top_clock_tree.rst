==========================================
022 Top clock tree and repair
==========================================

1. Tree
=======

The clock tree was built on the placed database of run 021 (m) against the
bank's views from its routed and extracted database, which give the bank's
clock pin an insertion delay of 172 to 293 ps at SS. The root enters at the
foot of the open channel between lower-row columns 1 and 2, so the trunk
climbs that channel into the band. The AXI4-Lite gate is a branch point of
the same tree. After the tree, the 95 nets that drive only the tree's own
buffers and the gate are kept to M6 and M7, and the constraints are read
again so that port delays count from the mean arrival at the registers.

Table 1 gives the tree.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Sinks                           15,695 (registers, lockup latch, banks)
Buffers                         436 (369 BUFx12, 48 BUFx8, 19 BUFx4, LVT)
Depth                           5 to 12 levels
Latency at the sinks            275 to 516 ps
Registers apart, by the timer   92 ps (clk), 93 ps (clk_axi)
Banks' clock pins               from 158 ps, with 172 to 293 ps inside
Largest slew at a register      45.5 ps
=============================== ==========================================

The builder's own skew bound of 30 ps held for the tree. What the timer
reads across the registers includes the derates and the gate's branch.

2. Scan pass-through
====================

On the first tree the one miss left after repair was the scan chain of the
bank in the far east column, 483 um from its port at the south foot:
-40.8 ps under the port's 625 ps budget in mode ``func``. The 144 nets of
the banks' chains and scan enables are since kept to M6 and M7 before
repair, which took that path to -33.7 ps on the same placement. On the
current netlist it meets.

3. Repair
=========

Setup repair worked on 126 endpoints, removed 1,612 buffers of placement
and put in 1,665, and resized 49,613 cells, 18,452 of them to another
threshold flavour. Hold repair put in 2,085 buffers. Table 2 gives the
scenes before and after, on estimated wires.

============ ================= ================= ================= =================
Scene        Setup, tree (ps)  Setup, repaired   Hold, tree (ps)   Hold, repaired
============ ================= ================= ================= =================
ss_func      -156.0            8.2               -76.8             19.8
ff_func      149.1             203.4             -49.8             10.0
ss_shift     4610.1            4676.1            -76.8             19.8
ff_shift     4784.1            4808.1            -49.8             10.0
============ ================= ================= ================= =================

Cell area rose from 13,850 to 14,070 um2 and the SLVT share is 5.0%. The
stage took 6 min 25 s with four threads.

4. Not checked
==============

Skew across the banks' registers and the top's needs flat timing with the
banks' netlists and parasitics, which was not run. The bank's clock pin
arrives from 158 ps, before the top's registers, and its own tree takes
172 to 293 ps, so the bank's registers fall inside the top's spread only
if its tree keeps to the view. The timing above rests on estimated wires.
