==========================================
042 Top with the FREE_CELLS repair, scan_out buffers and a dense grid
==========================================

1. Run
======

The top was laid out three times from the RTL of commit cc693d4 (FREE_CELLS
resets to the full cell count), each with seven threads and every
``scan_out`` port given a buffer of its own at placement (commit b41e233).
The bank was rebuilt from the same commit; its whole sign-off run on that
rebuild, with four cores, ended SIGNOFF PASS (+48.4 ps setup at SS, +14.3 ps
hold, 49.17 mW).

* a: the grid of runs/041 (commit b41e233).
* b: dense M8 and M9 mesh and one narrow centre pair per bank row (commit
  d95ed56).
* c: 2 um M8 mesh, three centre pairs, M5 pairs every 28 gaps and a bank M7
  strap in every gap (commit c52c31e). This is the committed flow and the
  layout that the checks below read.

================================= ============ ============ ============
Figure (flow's own reports)       a            b            c
================================= ============ ============ ============
Setup at placement (estimated)    -38.6 ps     +4.7 ps      -6.8 ps
Global route at placement         -151.2 ps,   -98.1 ps,    -136.5 ps,
                                  4,692        2,662        6,046
                                  tracks       tracks       tracks
Setup after the clock tree        -42.7 ps     +24.0 ps     +21.3 ps
Route stage global route          -273.4 ps,   -268.8 ps,   -369.6 ps,
                                  13,152       19,611       20,000
                                  tracks       tracks       tracks
Routed, before repair             not kept     not kept     -85.9 ps
Router violations                 0            0            0
Final, setup SS / hold FF         -28.7 /      -14.9 /      +21.9 /
                                  +10.2 ps     +10.1 ps     +10.1 ps
================================= ============ ============ ============

The route stage's overflow of layout c lies on M2 to M4 (15,255 tracks,
most of it at the notch's inner corner, as in runs/041), M7 (2,429) and M6
(1,530); the grid's M7 straps over the banks and its denser stacks take the
last two. Detailed routing closed every layout with no violation. The
setup figures of the three layouts differ by up to 50 ps on the same RTL:
a's and b's worst paths run from the allocator's report registers beside
the banks to its ``written`` registers, up to 333 um with up to 86 ps of
clock skew against them, which c met.

2. Grid trials
==============

The sign-off command's ir log shows OpenROAD's ``analyze_power_grid`` with
the kit's resistance per layer (0.40 ohm per square on M7 to M9), the bumps'
feed points, and each bank's current fed in at the middle of its 25 supply
pins of each rail. In layout a's run of ``--only power,ir`` the banks drew
no power, since no bank sign-off run was in that build. The same analysis,
with those resistances and feed points and each bank at 48.7 mW, gave 6.38%
on VDD on layout a's routed database, the figure of runs/041, and the
figures below on layout b's placed database with each trial grid drawn on
it (not committed; a diagnostic outside the flow):

=========================================== ========== ========== ===========
Grid                                        VDD        VSS        Worst
=========================================== ========== ========== ===========
a: grid of runs/041, routed                 6.38%      -          u_bank_5
b: 1.6 um M8 every 10.9 um, M9 every 7.2 um 2.85%      -          u_bank_5
b + three centre pairs, M7 every gap        2.01%      1.94%      a channel cell
  + M5 pairs every 28 gaps                  1.95%      1.94%      u_bank_5, u_bank_3
  + 2 um M8 mesh (c)                        1.91%      1.89%      u_bank_5, u_bank_3
=========================================== ========== ========== ===========

These are estimates on a placed database; section 3 gives the sign-off's
own figures on the routed layout c.

3. Sign-off on layout c
=======================

Each ``--only`` run had its own output folder, beside the others.

::

   PASS  slack        36 of 36 items passed, 3363 s
   figures: period_ns=1.25 setup_slack_ns=0.025491 hold_slack_ns=0.009372
   OPEN  electrical   10 of 13 items passed, 3361 s
         fail slew/func/SS: 6 pins over; worst rebuffer18315/A 0.3603 ns (at most 0.32), rebuffer16107/A 0.3521 ns
         fail slew/shift/SS: 6 pins over; worst rebuffer18315/A 0.3603 ns (at most 0.32), rebuffer16107/A 0.3521 ns
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  power        3 of 3 items passed, 1099 s   (power_mw=489.08)
         note: each tm_bank counts with the 49.17 mW of its own run
   FAIL  ir           2 of 3 items passed, 2194 s
         pass drop/VDD: 1.8946 % (at most 2), 13.3 mV at u_bank_5 (75.828, 331.56)
         pass drop/VSS: 1.9073 % (at most 2), 13.4 mV at u_bank_3 (75.636, 69.12)
         fail pending/*: nothing fails under the pending row tm_slice:ir: remove the row
   PASS  placement    4 of 4 items passed, 273 s
   PASS  grid         7 of 7 items passed, 1026 s
   PASS  lvs          7 of 7 items passed, 1383 s
   PASS  macros       7 of 7 items passed, 1482 s
   N/A   antenna      the kit has no antenna rules

The ir check's only failure was the pending row, which is now removed. The
six slews over the limit are on two repeaters' inputs, two bank input pins,
one ``scan_out`` buffer and one scan-enable tree buffer (the last two kept
from resizing); ``rst_n`` drives an OA21 of the AXI4-Lite block beside the
buffer that replaced its input buffer in the placement's timing repair.
Routing, in the same run as placement, passed (6 of 6 items, 3670 s); DRC
had not reported when this record was written.

4. Routed ECO on layout c
=========================

The eco stage (commit 905f366, flow/tm_slice/eco.tcl) now moves every
gate off an input port's net to the output of a buffer on that net
(``rst_n``: ``_099900_/A1`` moved behind ``rebuffer34138``), routes both
nets again, and always runs the routed repair with 15% of each slew limit
and 10% of each capacitance limit in hand. It was rerun from layout c's
route database, with the final stage after it: +21.0 ps setup at SS and
+10.1 ps hold by the flow, 0 router markers. Sign-off on that database,
each run with its own output folder:

::

   PASS  slack        36 of 36 items passed, 3256 s
   figures: period_ns=1.25 setup_slack_ns=0.025493 hold_slack_ns=0.009372
   OPEN  electrical   11 of 13 items passed, 3254 s
         fail slew/func/SS: 1 pins over; worst scan_out_buffer_33/Y 0.3263 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst scan_out_buffer_33/Y 0.3263 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 2211 s

Port buffers pass. The one slew left is on a ``scan_out`` buffer, a BUFx2
that the place stage keeps from resizing and that drives its port's load;
it stands in ``signoff/pending``. Power, IR drop, placement, grid, macros,
LVS and the own checks of section 3 ran on layout c before this ECO, which
changed the repair's few cells and two port nets, and were not run again.

Own checks on layout c (``make rules-top utilization-top slvt flat-timing
skew scan-sim-top``), each PASS:

* Rule report: padding on 47,994 instances of 109 masters with five or
  more non-supply pins, each with a free site each side; 0 shapes on 3,131
  reserved M7 tracks; 112 clock nets above leaf level, 0 segments off M6
  and M7; every one of 132,712 nets wired.
* Channels: 6 between 8 banks, widest 11.970 um.
* SLVT: 6.24% of 235,653 cells of both levels (top 8.57%).
* Flat timing (both levels' routed netlists and extracted wires): setup
  +7.3 ps at SS in func (a bank's last scan flop to ``scan_out[21]``),
  +21.9 ps inside the top; hold +12.5 ps at SS and +10.1 ps at FF.
* Skew: 41.9 ps at SS and 32.4 ps at FF over 38,304 register clock pins.
* Scan shift: 36 chains, 0 pattern bits wrong.

``make xcheck`` on the RTL of commit cc693d4: PASS.

Not run on this layout: clocks, sdc, constrained, exceptions, corners,
parasitics, levels, the function, equivalence and gate-level checks on its
netlist, and the rest of a whole top sign-off, which takes more than four
hours at this size.
