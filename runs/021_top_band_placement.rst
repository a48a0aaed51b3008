==========================================
021 Top placement in the band
==========================================

1. Runs
=======

Each row of Table 1 is one floorplan and placement of the band floorplan of
run 020, judged at placement and at the global route that ends the stage.
Timing is at SS with estimated wires and ideal clocks. The overflow is the
router's total, as in run 003. The first eight rows place the netlist of
run 003 (63,885 cells), the next five one of 65,357 cells, and the last the
current one of 66,073 cells, against the bank's latest views.

===== ======================================================== ========= ========= ========= ==========
Run   Change                                                   WNS place WNS route Overflow  Over 100 %
===== ======================================================== ========= ========= ========= ==========
a     banks in name order, no guidance                         -90.5     -536.3    300,381   11.8 %
b     a with the relaunch registers held in a 26 x 30 um       -203.3    -491.8    595,535   15.8 %
      region at the band's middle
c     banks placed by read-return group, no region             -145.9    -594.8    266,830   9.5 %
d     c with a 98 x 8 um relaunch region                       -236.0    -472.1    476,910   14.0 %
e     c with the 26 x 30 um region, bank nets on M6-M7         -215.6    -533.9    485,587   14.3 %
f     d with bank nets on M6-M7                                -296.1    -817.5    765,532   19.9 %
g     e at a target density of 0.35                            -473.7    -891.4    638,710   17.2 %
h     g with routability-driven placement                      -783.2    -1514.6   714,265   20.6 %
e'    e on the later netlist                                   -190.0    -566.5    486,395   14.4 %
i     e' on a die of 794.9 x 397.4 um (band 125.3 um)          -204.0    -814.0    207,207   9.0 %
j     e' with the region at the top of the band                -368.5    -1006.7   823,900   20.0 %
k     e' with the region at x 300 um                           -266.3    -662.5    562,781   17.6 %
l     e' with the bank nets left free (kept)                   -187.7    -548.5    498,151   14.0 %
m     l on the current netlist (the make flow's database)      -97.6     -564.3    519,914   14.1 %
===== ======================================================== ========= ========= ========= ==========

The M6 cuts under the notch stay between 42 and 47% at x 460 um and fall
eastwards in every run, within the 70% that the floorplan allows.

2. Findings
===========

Without guidance the relaunch registers stay beside the skid buffers at
the band's west end (median x 57 um in run c), because their place inside
the banks' span does not change the length of the stream buses. The pin
edges of banks 3 and 4 are then 380 to 660 um away, against about 300 um
that the top's share of the write path reaches. The region under the
middle of the pin edges, (362.8, 181.4) um, puts every pin edge's centre
within 289 um in x and 45 um in y of them, at the price of the 1,072 nets
from the skid buffers to the relaunch across the band.

Synthesis builds each port's read-return select from three partial
results, of banks 0 to 2, 3 to 5 and 6 and 7, and merges them at the egress
register. In name order the group of banks 3 to 5 spans both ends of the
die. Placing each group in neighbouring columns took 6% off the route's
demand and 11% off the overflow (c against a).

Keeping the nets into the banks on M6 and M7, so that the trunk and the
read returns could run over the rows, changed the overflow by 2% with the
compact region (l against e') and raised it by 60% with the strip region
(f against d). The rule was dropped.

A lower target density, or routability-driven placement, spreads the logic
and lengthens the long nets. They raised the demand by 8 and 17% and the
overflow by a third and by a half. A taller band (run i) halved the overflow but did
not clear it.

The stage's router reports where it fails. On the clock tree's database of
run e' it ends with:

::

   8972 nets must cross the edge of the area from (329.5, 135.1) to
   (441.2, 226.9) um, but at these settings the router counts 7948 tracks
   across it, so the route can't finish. Macros there: u_bank_0,
   u_bank_2, u_bank_6.

That box is the band's east end, closed by the pin edges of the banks
above and below it and by the bank under the notch. The relaunch
registers, the egress select of both ports, port 0's output registers and
the queue manager's head registers all lie in or next to it, so the trunk
enters and leaves it, and every bank's read data arrives there.

3. Worst paths for the RTL
==========================

Table 2 gives the paths that miss at placement in run m, one line for each
pair of registers, with the time spent in logic cells, in buffers and in
wire.

============================================ ========================================== ====== ===== ===== ======= ==== ======
Start                                        End                                        Slack  Gates Logic Buffers Wire Length
============================================ ========================================== ====== ===== ===== ======= ==== ======
``u_queue_manager/packets[105]``             ``g_port[0].u_scheduler/last_data[0]``     -97.6  19    922   53      209  204 um
``u_allocator/wr_en[5]``                     ``u_allocator/wr0_index[0]``               -54.0  13    522   332     342  594 um
``u_admission/issue_valid[0]``               ``u_admission/held[131]``                  -50.0  22    1071  0       54   36 um
``u_allocator/wr_en[3]``                     ``u_allocator/wr_en[1]``                   -49.4  25    716   250     212  443 um
``u_allocator/wr_en[3]``                     ``u_ingress_1/decided[2]``                 -34.3  29    787   192     199  443 um
``u_queue_manager/read_chain[20]``           ``g_port[0].u_scheduler/deficit[3][9]``    -5.4   20    917   68      145  122 um
============================================ ========================================== ====== ===== ===== ======= ==== ======

Times are in ps with the derates, lengths are the nets' wire along the path.
The queue manager's packet count reaches the port scheduler's choice
through 19 gates over 113 um. The allocator's write enables feed both its
own next choice, through 25 to 29 gates, and the banks' pins, so the same
register pays up to 594 um of wire and the deep logic. A second copy of
``wr_en`` for the banks, or a registered copy for the allocator's own
logic, takes the far load off the loop. Admission's held counts are 22
gates from the issue register with almost no wire. On the earlier netlist
of run e' the same units led, with the scheduler's ``served`` vector into
its deficit counters (18 gates, -114 ps) and the walker's release count into
admission (28 gates, -63 ps) in place of the first and third rows.

Two more misses come from the floorplan, not the RTL: the scan chains of
the bank at the far east column pass through 482 to 498 um between the
south ports and its pin edge, under the ports' 625 ps budgets in mode
``func`` (-84.5 ps out, -81.0 ps in).

After the clock tree and repair (run 022) these paths cost repair area,
and the placement misses the -62 ps target by their depth alone.

4. Not checked
==============

Runs a to m are single placements. A repeat of run a on changed shared
scan scripts read 42 ps worse, while run m repeated on the same inputs gave
the same figures, so rows that differ by tens of ps are not told apart. The relaunch region and the bank order
were not tried on a netlist whose read-return select merges the west banks
before the egress.
