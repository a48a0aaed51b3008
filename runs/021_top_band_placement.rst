==========================================
021 Top placement in the band
==========================================

1. Runs
=======

Each row of Table 1 is one floorplan and placement of the band floorplan of
run 020, judged at placement and at the global route that ends the stage.
Timing is at SS with estimated wires and ideal clocks. The overflow is the
router's total, as in run 003. The first eight rows place the netlist of
run 003 (63,885 cells), the last five a later one of 65,357 cells.

===== ======================================================== ========= ========= ========= ==========
Run   Change                                                   WNS place WNS route Overflow  Over 100 %
===== ======================================================== ========= ========= ========= ==========
a     banks in name order, no guidance                         -90.5     -536.3    300,381   11.8 %
b     a with the relaunch registers held in a 26 x 30 um       -203.3    -491.8    595,535   15.8 %
      region at the band's middle
c     banks placed by read-return group, no region             -145.9    -594.8    266,830   9.5 %
d     c with a 98 x 8 um relaunch region                       -236.0    -472.1    476,910   14.0 %
e     c with the 26 x 30 um region, bank nets on M6-M7       -215.6    -533.9    485,587   14.3 %
f     d with bank nets on M6-M7                                -296.1    -817.5    765,532   19.9 %
g     e at a target density of 0.35                            -473.7    -891.4    638,710   17.2 %
h     g with routability-driven placement                      -783.2    -1514.6   714,265   20.6 %
e'    e on the later netlist                                   -190.0    -566.5    486,395   14.4 %
i     e' on a die of 794.9 x 397.4 um (band 125.3 um)          -204.0    -814.0    207,207   9.0 %
j     e' with the region at the top of the band                -368.5    -1006.7   823,900   20.0 %
k     e' with the region at x 300 um                           -266.3    -662.5    562,781   17.6 %
l     e' with the bank nets left free (kept)                   -187.7    -548.5    498,151   14.0 %
===== ======================================================== ========= ========= ========= ==========

The M6 cuts under the notch stay between 42 and 45% at x 460 um and fall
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
die. Placing each group in neighbouring columns took 6% off the route's demand
and 11% off the overflow (c against a).

Keeping the nets into the banks on M6 and M7, so that the trunk and the
read returns could run over the rows, changed the overflow by 2% with the
compact region (l against e') and raised it by 60% with the strip region
(f against d). The rule was dropped.

A lower target density, or routability-driven placement, spreads the logic
and lengthens the long nets, and both raised the demand by about 8% and
the overflow by a third. A taller band (run i) halved the overflow but did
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

The paths that miss at placement in run e' are logic first, and run l has
the same ones within a few ps. Table 2 gives
them by register, with the share of the path in logic cells, repeaters and
wire.

============================================ ============================================== ======= ===== ======= ======= ======= ==========
Start                                        End                                            Slack   Gates Logic   Buffers Wire    Net length
============================================ ============================================== ======= ===== ======= ======= ======= ==========
``u_allocator/wr_en[7]``                     ``u_allocator/wr_en[6]``                       -190.0  27    819     286     221     584 um
``g_port[1].u_scheduler/served[5]``          ``g_port[1].u_scheduler/deficit[2][10]``       -114.4  18    875     106     254     230 um
``u_allocator/wr_en``                        ``u_allocator/wr_stream``                      -75.0   28    849     211     154     431 um
``u_allocator/wr_en``                        ``u_ingress_1/decided``                        -64.3   32    833     202     159     437 um
``g_stream[0].u_walker/release_left[0]``     ``u_admission/held[23]``                       -62.9   28    1,084   0       69      51 um
``u_link_writer/read_pointer[0]``            ``u_link_writer/lw_data[55]``                  -20.9   21    990     46      87      85 um
============================================ ============================================== ======= ===== ======= ======= ======= ==========

Times are in ps and include the derates. The allocator's write enables
feed both its own next choice, through 27 to 32 gates, and the banks' pins,
up to 584 um of wire away, so the same register pays the far load and the
deep logic. A second copy of ``wr_en`` for the banks, or a registered copy
for the allocator's own logic, takes the far load off the loop. The port
scheduler's ``served`` vector reaches every queue's deficit counter through
18 gates, and its fanout spreads the wire over 230 um for a 13 um distance.
The walker's release count reaches admission's held counts through 28 gates
with almost no wire. The link writer's pointer to its data register is 21
gates deep.

After the clock tree and repair every scene meets setup (run 022), so these
paths cost repair area and not the period. They are still the ones that
keep the placement short of -62 ps.

4. Not checked
==============

Runs a and c to l are single placements, and a repeat of run a read
42 ps worse, so no row is a mean. The relaunch region and the bank order
were not tried on a netlist whose read-return select merges the west banks
before the egress.
