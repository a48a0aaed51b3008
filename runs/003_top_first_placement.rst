==========================================
003 First placement of the top level
==========================================

1. Setup
========

``tm_slice`` was synthesized with ``tm_bank`` as a black box and placed on
the L-shaped die of 658 x 329 um, with the notch of 263 x 164.5 um cut out.
The eight banks are the placed views of run 001 (120.1 x 146.9 um), five
in the lower row and three mirrored in the upper row. Every fourth M7 track
carries a routing blockage. The die is a true polygon: the layout tool made the
rows inside the L and kept the notch free, so no blockage stands in for
it. Its pin constraints name only the outline's box edges, so the egress
pins on the notch edges are placed by the flow's own script.

2. Size
=======

The top counts 63,885 cells, 15,520 of them flip-flops, against the
specification's estimate of 17,000 and the design review's of 30,000. Synthesis
puts about a third of the gates in the queue manager and 9% in the ingress
skid buffers (2,048 register bits in two copies). The cells take 9,806 um2
before and 14,716 um2 after placement, which is 49% of the 30,012 um2 left
beside the banks. SLVT is 4.0% of the cells after synthesis and 9.9%
after placement, whose repairs favour it.

3. Timing and congestion
========================

Table 1 gives the figures at placement and at global route, at SS with
derates, uncertainty, scan flops and the AXI4-Lite clock gate.

======================== ============ ==============
Figure                   Placement    Global route
======================== ============ ==============
Setup WNS (ps)           -1118.3      -1436.4
Setup TNS (ns)           -1850.5      -3437.9
Hold WNS (ps)            -8.6         -8.6
Overflow (tracks)        -            2,036,566
Area over capacity       -            31.6 % of die
======================== ============ ==============

The router's estimate ends in::

   32% of the die asks for more than detailed routing can fill, up to 2819%
   near (395.6, 165.3) um ... it is unlikely to close: the wires need a
   larger die, other places for blocks or more layers.

M2 is asked for 133% of its tracks and M4 for 98%: the top's cells fill the
12 um channels and spine, where only these layers and M6 run across. The
tightest place is the notch corner, where port 0's egress pins and read
return meet. The M6 cuts under the notch read 69.0% at x = 420 um, 64.8% at
460 um and 62.6% at 500 um, within the 70% that the floorplan allows.

4. Worst paths for the RTL
==========================

The worst paths are deep logic inside the read path, not wires:

* ``u_read_path/g_port[0].u_scheduler/served[8]`` to
  ``u_read_path/u_queue_manager/head[1535]``: about 60 cells and -1,221 ps
  at placement. The scheduler's choice selects and updates the head
  registers of all 18 queues in the same cycle.
* ``u_read_path/u_queue_manager/read_chain[6]`` to
  ``u_read_path/u_link_writer/slot_valid[12]``: -1,436 ps at global route.
* ``s_axi_araddr[11]`` to ``u_axi_regs/rdata_q[3]``: -101.7 ps. The read
  address is decoded and the read data selected before any register, after
  1,100 ps of input delay.

5. Early sign-off
=================

An early run on the placed DEF, with a configuration outside the
repository that named the bank's placed SS view for every corner, passed
lock, placement (taps), exceptions (3 of 3) and constrained (19 of 19) in
both modes, in about ten minutes. It failed sdc only on the banks' derate,
because that view was given as the bank's only one:

::

   fail derate/func: u_bank_0, u_bank_1, u_bank_2 and 5 more: derated 5%,
        with a typical view only (at least 10% each way)

The top's configuration is to name the bank's slow and fast views, written
from the routed bank, which carry their own corners.

6. What stays open
==================

The top misses the -62 ps target by over a nanosecond and is far from
routable. Both come from the RTL's size and logic depth first, and the
channels' share of horizontal tracks second. Clock tree, detailed routing
and sign-off were not run.
