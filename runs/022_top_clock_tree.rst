==========================================
022 Top clock tree and repair
==========================================

1. Tree
=======

The clock tree was built on the placed database of run 021 (e') against the
bank's views from its routed and extracted database, which give the bank's
clock pin an insertion delay of 199 to 321 ps at SS. The root enters at the
foot of the open channel between lower-row columns 1 and 2, so the trunk
climbs that channel into the band. The AXI4-Lite gate is a branch point of
the same tree. After the tree, the 95 nets that drive only the tree's own
buffers and the gate are kept to M6 and M7, and the constraints are read
again so that port delays count from the mean arrival at the registers.

Table 1 gives the tree.

=============================== ======================================
Figure                          Value
=============================== ======================================
Sinks                           15,529 (registers, lockup latch, banks)
Buffers                         517 (458 BUFx12, 26 BUFx8, 33 BUFx4, LVT)
Depth                           7 to 14 levels
Latency at the sinks            328 to 591 ps
Registers apart, by the timer   97 ps (clk), 98 ps (clk_axi)
Banks' clock pins               184 ps, with 199 to 321 ps inside
Largest slew at a register      37.4 ps
=============================== ======================================

The builder's own skew bound of 30 ps held for the tree. What the timer
reads across the registers includes the derates and the gate's branch,
which the builder reports as reaching the gate 172 ps before the last
register.

2. Repair
=========

Setup repair worked on 273 endpoints, removed 2,382 buffers of placement
and put in 2,266, and resized 59,109 cells, 27,081 of them to another
threshold flavour. Hold repair put in 2,889 buffers. Table 2 gives the
scenes before and after, on estimated wires.

============ ================= ================= ================= =================
Scene        Setup, tree (ps)  Setup, repaired   Hold, tree (ps)   Hold, repaired
============ ================= ================= ================= =================
ss_func      -248.5            44.9              -81.4             23.3
ff_func      232.8             278.4             -49.2             10.0
ss_shift     4646.3            4788.7            -81.4             23.3
ff_shift     4797.3            4844.4            -49.2             10.0
============ ================= ================= ================= =================

Cell area rose from 13,495 to 14,105 um2 and the SLVT share is 4.8%. The
stage took 3 min 47 s with four threads.

3. Not checked
==============

Skew across the banks' registers and the top's needs flat timing with the
banks' netlists and parasitics, which was not run. The bank's clock pin
arrives 150 to 400 ps before the top's registers, and its own tree takes
199 to 321 ps, so the bank's registers fall inside the top's spread only
if its tree keeps to the view. The timing above rests on estimated wires.
