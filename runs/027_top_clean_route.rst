=====================================
027 Top route without violations
=====================================

1. Causes found in run 025
==========================

The routed top of run 025 left two kinds of violation that no further
round could mend. The router counts the notch of the L as a wide
obstruction, and every egress pin touched its edge, so each pin broke the
end-of-line and spacing rules against it (DRT-9950, 2,160 of the 3,184
violations). The rest lay along bank 4's pin edge, where top cells stood
1 um from a row of 1,816 pins that fill every M3 and M5 track.

The route stage's estimate also showed -569.0 ps of hold at the input
ports. The port budgets count from a register near the clock's mean
arrival, and in that session the register chosen was one of the AXI4-Lite
registers, which clk reaches through the clk_axi gate. Its clk latency was
read as zero, so every port's delay lost the tree's latency.

2. Changes
==========

===================================== ==============================================================
Change                                Where
===================================== ==============================================================
Egress pins on M6 and M4 in turn,     ``egress_layers`` and ``notch_pin_gap`` in
0.1 um short of the notch edge        ``flow/tm_slice/setup.tcl``, ``place_notch_row``
Clock pin on the free M7 track        ``clock_pin_layer``, ``flow/tm_slice/floorplan.tcl``
nearest the foot's middle
Rows cut 3.24 um from each bank's     ``pin_edge_halo`` (tap cell halo in y)
pin edge (1 um before)
Placement density 0.45 (0.55 before)  ``place_density``
Setup repair at placement             ``flow/tm_slice/place.tcl``
Finishing pass after the router, and  ``flow/tm_slice/route.tcl``, hook ``route_finish``
its database kept as route_raw.odb
clk stopped at the loads of the       ``constraints/tm_slice_func.sdc``
AXI4-Lite gate's output
===================================== ==============================================================

The first form of the clock stop sat on the gate's output pin itself. The
clock tree stage then stopped on STA-1062, since clk_axi lost its way from
clk, so the stop now stands on the pins that the gate's net drives. A probe
on the clock tree database of run 025 read +32.5 ps of hold at in0_data
with the stop, against -526.4 ps without it, and clk_axi's latency came
back (555.8 ps at the reference register at SS).

3. Runs
=======

All runs used eight threads. Run a had the pins 0.064 um from the notch,
and runs b and c have them at 0.1 um. Setup is at SS and hold at FF, in the
functional mode; placement and clock tree figures are on estimated wires,
route and final figures on extracted wires after the repair.

===================================== ============ ============ ============
Figure                                a            b            c
===================================== ============ ============ ============
Setup at placement, after repair      -4.3 ps      +2.6 ps      as b
Global route overflow at placement    2,112        2,631        as b
Setup / hold at the clock tree        +45.9/+10.0  +57.0/+10.0  as b
Overflow at the route stage           809          2,461        2,461
Setup on the global routes            -433.7 ps    -383.4 ps    -383.4 ps
Detailed route                        7.4 min      8.7 min      14.0 min
Router violations at its end          0            0            0
Violations against the notch          1,080        0            0
Setup / hold extracted, before repair -38.4/-5.8   -93.8/-0.2   -93.8/-0.2
Setup / hold after the repair         +34.3/+10.1  +0.8/+10.3   +22.1/+10.3
Instances (fillers aside)             131,578      126,427      120,222
Flat chain loop, setup at SS          not run      -5.7 ps      +15.9 ps
Flat hold at FF                       not run      +3.0 ps      +3.0 ps
Flat clock spread at SS               not run      77.8 ps      77.8 ps
===================================== ============ ============ ============

Run c is run b's clock tree database routed again with 20 ps of setup kept
in hand by the repair on extracted wires (``flow/tm_slice/route.tcl``). The
router's work was the same as in run b, and took longer since the sign-off
run of run b shared the machine. Its repair ran 16 rounds and ended when
they mended nothing more, at +22.1 ps. Run c is the committed flow; the
whole sign-off run 028 was made on run b's layout, which was finished first.

The router cleared each route in five rounds after its first pass (run b:
32,837, 14,466, 10,138, 6,915, 451, 8 and 0). In run a the 1,080 egress
pins each stood 0.064 um from the notch, under the 0.072 um spacing that
M4 and M6 ask of wide metal, so the check at the end of the stage failed;
run b moved them to 0.1 um and its route and final stages pass.

A repair on the global routes was tried in run a before detailed routing
(``repair_design``, ``repair_timing`` and a new global route). It inserted
19,483 buffers and removed 33,817, and the overflow rose from 809 to
180,567 tracks, so it was dropped. The global routes read 290 to 400 ps
slower than the extracted wires of the same route, so the repair is left
to the extracted wires. There the repair of run b ran 23 rounds and ended
at its time limit with +0.8 ps of setup.

4. Findings and open items
==========================

* Run b met setup by 0.8 ps on the flow's own extraction and missed it by
  5.7 ps timed flat across the banks, on the chain loop from bank 3's link
  SRAM to the queue manager's head registers (R4). Run c keeps 20 ps in
  hand and reads +15.9 ps flat. The sign-off run of run b's layout gives
  the judged figures (run 028).
* The repair's own count of pins at or near their slew and load aims was
  6,565 at its end. The flow's drv report for the final stage is empty,
  so none break a Liberty or SDC limit there.
* The global route of the route stage ended with 2,461 tracks of overflow
  (the tightest gcell at bank 4's pin edge, 134%), and detailed routing
  cleared it.
* Results depend on the thread count: all runs here and the committed ones
  use ``THREADS=8``.
