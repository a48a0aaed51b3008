==========================================
028 Top sign-off
==========================================

1. Runs
=======

The sign-off command ran in full on the top of run 027 b (layout built at
commit a057ce7, judged with the bench of commit 19bbd9a), with ``--record``,
in a work tree of its own. The bank's own whole run (run 026) stood beside it
on the same bank GDS. The run started at 15:14 and had reported these checks by 18:30:

::

   PASS  design       14 of 14 items passed
   OPEN  size         1 of 2 items passed (72,287 cells, at most 51,000)
   OPEN  structure    5 of 7 items passed (AXI4-Lite bits, see 3.)
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed (26 of 30 caught)
   OPEN  drc          3 of 4 items passed (M6.W.2)
   OPEN  electrical   6 of 13 items passed (slew at each corner, port buffers)

and coverage, antenna, equiv, placement, gatesim, crossings, rtl, grid, lvs,
macros, parasitics, slack and corners failed only on their pending rows,
which had been written before the top was routed and had nothing under them
any more. By 18:45 the run had not reported clocks, sdc, constrained,
exceptions, power, ir, routing, levels, goals, faults and record, whose
sessions were still running; this record was written without them, and
``runs/signoff.csv`` has no top rows from it. The timing group on run c had
not reported clocks, sdc, constrained and exceptions either.

The same command ran for the timing group alone on the top of run 027 c
(the committed flow), with its own ``--out``.

Neither run compared the lock: the work trees had no copy of the locked
files beside them, so the check reads N/A. CI compares it on every commit.

2. Figures
==========

Table 1 gives the figures of both layouts. Slack that rests on the SRAMs'
typical-only views inside the banks is an estimate.

============================= ================== ================== ============
Figure                        Run 027 b (whole)  Run 027 c (timing) Limit
============================= ================== ================== ============
Setup, func SS                +4.0 ps            +17.3 ps           0
Setup, func TT                +122.2 ps          +150.3 ps          0
Hold, func SS / TT            +23.9 / +16.8 ps   +22.6 / +14.9 ps   0
Hold, func FF                 +8.0 ps            +9.0 ps            0
Hold, shift FF                +8.0 ps            +9.0 ps            0
Slew over 320 ps, func SS     54 pins            463 pins           0
Worst slew, func SS           419.2 ps           483.9 ps           320 ps
Capacitance over the limit    0                  0                  0
DRC, M6.W.2 (sampled windows) 269 markers        not run            0
Top cells, synthesized        72,287             72,287             51,000
============================= ================== ================== ============

3. Findings
===========

* Slack: both layouts meet setup and hold in both modes at every corner,
  run b by 4.0 ps at SS and run c by 17.3 ps.
* Electrical: the slews that fail lie on long nets whose neighbours switch
  with them (sign-off reads coupling into slew). The router's repair warned
  of them (RSZ-9976, worst ``_104912_/B2`` at 413.8 ps on its own
  extraction) and ended with 6,565 pins at or near its slew aims in run b
  and 15,497 in run c, when its time or its gains ran out. Run c's larger
  setup margin traded slew for delay. A repair round on the routed database
  aimed at these nets is the next step.
* DRC: the only rule that fails is M6.W.2, the 640 nm limit on the height
  of M6 shapes. The via stacks from the top's 0.12 um M5 straps to its
  1.6 um M8 straps carry M6 pads as tall as the M8 strap. The fix is to
  limit those via arrays' rows (``add_pdn_connect -max_rows`` on the M5 to
  M8 connection in ``flow/tm_slice/pdn.tcl``), which needs a new floorplan
  and a new route. The deck ran on 665 of 3,321 windows, as the command
  draws them.
* Size: the top synthesizes to 72,287 cells against the 1.5 x 34,000 that
  the specification plans; this is the RTL's size, not the layout's.
* The other checks that the pending list held open on this run (coverage,
  antenna, equiv, placement, gatesim, crossings, rtl, grid, lvs, macros,
  parasitics, slack and corners) passed, so those rows were taken out of ``signoff/pending``.
* ``structure`` failed on two constant AXI4-Lite response bits and eight
  unread address and strobe bits, which the interface states. They are now
  listed under ``[[allow]]`` in ``signoff/tm_slice.toml``, and the check run
  alone on run c's netlist passes them (7 of 8 items; the eighth was the
  pending row, since taken out).
* Electrical also lists 23 ports that meet logic with no buffer
  (``rst_n`` and AXI4-Lite inputs). The flow buffers ports where a repair
  needs it and leaves the rest.
