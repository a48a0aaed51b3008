==================================================
015 Bank input hold budget and routed-cell sizing
==================================================

1. Hold at the input registers
==============================

The boundary budget gave every bank input a minimum delay of 0 from the
mean clock arrival at the bank's registers. The bank's own tree puts about
240 ps between the clock pin and those registers, so every input register
missed hold after the tree (run 012), and hold repair padded each of them.
On the netlist before this change the clock tree stage put in 3,509 hold
buffers, and the routed bank stayed above its utilization target (55.43%
in run 013).

Every bank input is driven by a register of the top, whose clock-to-output
and wire give at least 50 ps at FF. The constraints of both modes now give
every input a minimum delay of 50 ps, and the bank's sign-off port limits
read [0.05, 0.70] ns in ``func`` and [0.05, 3.0] ns in ``shift``. On the
same floorplan the clock tree stage then put in 42 hold buffers, and hold
at FF stayed at +10 ps. The top must now hold its side of the path, which
flat timing across the hierarchy checks (*Asyut-TM slice: specification*,
section 13.2).

2. Sizing for the routed cells
==============================

With the new input delay the routed bank still read 53.65%, because the
core was sized from the cells at the floorplan and placement and repair add
port buffers, the scan enable tree and timing buffers on top of them. The
floorplan script now multiplies its cell area, scan flops included, by an
expected growth of 1.16 before it sizes the core. The core keeps its height
of 129.6 um (60 steps of 2.16 um), and the extra area goes to its width,
which grows from 131.976 um (2,444 sites) to 136.350 um (2,525 sites). The
die is now 136.782 x 133.920 um.

The 4.4 um could widen the pair channels or the stack channel. Pair
channels of 22.4 um, with the stack channel at 8 um, stopped the route
stage at its global route check with 1 to 217 tracks of overflow over the
tries, on gcells at the channels' upper mouths. The worst and the best of
them ended with:

::

   Error: route.tcl, 33 global route: 217 tracks of overflow on 150 gcell edges
   Error: route.tcl, 33 global route: 1 tracks of overflow on 1 gcell edges

The stack channel takes the width instead, from 8.0 to 12.4 um, and the
pair channels stay at 20.175 um, where their mouths have routed since run
010. The floorplan check still holds them between 19.5 and 21.0 um.

3. Result
=========

Table 1 gives the three steps. The first column is the netlist before the
change, except for its utilization, which is that of run 013.

================================ ================= ================= =================
Figure                           Minimum delay 0   Minimum 50 ps     Sized (kept)
================================ ================= ================= =================
Die (um)                         132.408 x 133.920 132.408 x 133.920 136.782 x 133.920
Pair and stack channels (um)     20.188, 8.0       20.188, 8.0       20.175, 12.4
Hold buffers, clock tree stage   3,509             42                48
Utilization, routed              55.43 %           53.65 %           52.09 %
================================ ================= ================= =================

Table 2 gives the kept bank by stage, with the worst scene of each. The
floorplan and placement have ideal clocks, and setup rests on the SRAMs'
typical-only view, so it is an estimate.

============================ ============ ============ ============ ============
Figure                       Floorplan    Placement    Clock tree   Route
============================ ============ ============ ============ ============
Cell area (um2)              1,864.9      2,155.8      2,158.0      2,182.3
Utilization                  50.29 %      51.94 %      51.95 %      52.09 %
Setup WNS (ps)               +88.2        +54.8        +40.0        +45.4
Hold WNS (ps)                +35.8        +25.5        +10.5        +13.3
SLVT share                   3.3 %        5.1 %        5.0 %        4.9 %
============================ ============ ============ ============ ============

The route stage's global route ended without overflow, detailed routing
without violations, and the repair on extracted wires put in 332 hold
buffers, which took hold at FF from +7.3 to +13.3 ps. Its scenes read:

::

   scene         setup wns  setup tns   hold wns   hold tns
   ss_func            45.4        0.0       25.8        0.0
   ff_func            94.4        0.0       13.3        0.0
   ss_shift         4785.8        0.0       25.8        0.0
   ff_shift         4867.3        0.0       13.3        0.0

The final stage filled the bank and wrote its GDS, and the views of the
three corners were written again. The top's floorplan of run 024 reads the
new abstract, 136.782 x 133.920 um.

4. Not checked
==============

No sign-off run of the resized bank is recorded, so the sign-off slack of
run 014 belongs to the 132.4 um bank, and the rule report, drc and lvs of
the new database are still to be run. The top's hold at the bank inputs,
on which the 50 ps now rests, needs flat timing on a routed top. The layout
picture of the README still shows the 132.4 um bank.
