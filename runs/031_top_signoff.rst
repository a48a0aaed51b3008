==========================================
031 Top sign-off with the release list
==========================================

1. Runs
=======

The sign-off command ran in full, with ``--record``, on the top of run 029 c
(the committed flow, layout built from the files of commit 7504439, whose
RTL is that of commit 8dabf30), in a work tree of its own with the bank of
runs/026. It started at 21:26 with six cores. This record was written at
02:15, when these checks had reported:

::

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed (74,676 cells, at most 51,000)
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed (26 of 30 caught)
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   OPEN  electrical   7 of 13 items passed (slew in each mode and corner)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 4 items passed (the fourth is the pending row
                      of M6.W.2, under which nothing fails any more)

The DRC deck took 4 h 35 min over its 665 windows. Clocks, sdc,
constrained, exceptions, ir, routing, levels, goals, faults and record had
not reported,
and ``runs/signoff.csv`` has no top rows from this run. The bench, coverage,
mutants and gate-level runs of this record used the bench of commit
7504439. The two bench phases added later (commits 5663be1 and d54636c) ran
in the bench, coverage and mutants checks on the RTL, and their gate-level
runs passed on this layout in a run of the gatesim check alone (24 of 24).

The run did not finish. Its log ends with the drc check at 02:01, and the
run was stopped later, while the ir and routing checks still waited for
cores behind the deck's windows. The routing check then ran alone on the
same layout (``--only routing``, two cores, 4,294 s) and passed, 6 of 6 items: no marker of the
router's checker once the markers at its tiles' edges are left out, and no
open, short or wire outside the die. The top's whole run was made again on
the layout of runs/032 a (runs/033).

An earlier whole run on the layout of runs/027 c, started at 19:40, was
stopped by the kernel's out-of-memory handler at about 21:00, while two
layout runs shared the machine. Its python process held 23 GB. It had
passed design, structure, bench, coverage, crossings, equiv, gatesim,
mutants, rtl and placement, with size open. Whole runs are now started with
no layout run beside them.

2. Figures
==========

Table 1 gives the timing and electrical figures from the reports of the
slack and electrical checks. Slack that rests on the SRAMs' typical-only
views inside the banks is an estimate.

============================= ================== ================== ============
Figure                        Run 029 c (031)    Run 027 b (028)    Limit
============================= ================== ================== ============
Setup, func SS                +22.8 ps           +4.0 ps            0
Setup, func TT / FF           +157.6 / +228.9 ps +122.2 ps (TT)     0
Hold, func SS / TT            +23.0 / +15.2 ps   +23.9 / +16.8 ps   0
Hold, func FF                 +9.7 ps            +8.0 ps            0
Hold, shift FF                +9.7 ps            +8.0 ps            0
Slew over 320 ps, SS          435 pins           54 pins            0
Slew over 320 ps, TT / FF     75 / 49 pins       14 / 12 pins       0
Worst slew, SS                495.5 ps           419.2 ps           320 ps
Ports without a buffer        0                  23                 0
Top cells                     74,676             72,287             51,000
============================= ================== ================== ============

3. Findings
===========

* Slack: setup and hold are met in both modes at every corner, setup by
  22.8 ps at SS and hold by 9.7 ps at FF.
* Electrical: the port buffers pass. The slews that fail are those of
  runs/029: the worst, ``_104184_/B2``, reads 529.6 ps on the flow's
  extraction and 495.5 ps here. Runs 027 c and 029 c, which keep 20 ps of
  setup in hand on extracted wires, both end with several hundred pins past
  the limit, against 54 in run 027 b, which kept none. On run 027 c a probe
  of the worst nets found ingress register outputs in the band routed 2.2
  to 3.3 times their bounding box (136 um of wire over a 41.9 um box).
  Run 029 c's nets were not probed.
* Grid and DRC: the grid passes with the capped via stacks, and the deck
  finds no marker of a judged rule in the 665 windows that it drew, so the
  269 M6.W.2 markers of runs/028 are gone and that pending row is removed.
  337,154 markers lie in 13 rules that stock blocks break too, which the
  command does not judge.
* Equivalence: passes, but not as a full proof. Two of 67,767 compare
  points (run 027 c) and six of 68,883 (this run) rest on 20,000 random
  cycles, among them the link check's error events and a read engine's
  in-flight count.
* Mutants: 26 of 30 caught. The survivors are an ECC correction bit that
  injection at bits 0 and 1 of a lane cannot reach (2), bank 6's clock
  enable held on (8), a same-cycle admission compare of stream 1 (12), and
  the queue manager's live flag of an append link (29). Two more survivors
  in the release list's new logic (96 and 97) were caught by the bench
  phases of commits 5663be1 and d54636c, in a mutants run of their own with
  the same draw (20 of 20 control mutants).
* Size: the top counts 74,676 cells against 51,000, 2,389 more than in
  runs/028, mostly the release list (R22).
