==========================================
035 Top sign-off of run 034
==========================================

1. Run
======

The sign-off command ran in full, with ``--record`` and 14 cores, on the top
of run 034 (commit 5267a14, the grid on the reserved-track period, before
the routed ECO of run 036), with a bank rebuilt from the same commit. The
bank's own whole run on that rebuild, just before, ended SIGNOFF PASS with
the checks of runs/026 (it was not recorded again). The top's run started at
13:04. Beside it ran the ECO runs of run 036, the project's own checks at
two threads, a CI run at the lowest priority, and a run of ``--only
slack,electrical`` on the database of run 036. By 17:02, when this
record was written, the checks below had reported:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 150 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  bench        15 of 15 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 334 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  gatesim      24 of 24 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 835 s
   PASS  rtl          7 of 7 items passed, 1715 s
   PASS  placement    4 of 4 items passed, 9419 s
   PASS  drc          3 of 3 items passed, 9550 s
   PASS  crossings    2 of 2 items passed, 10041 s
   PASS  lvs          7 of 7 items passed, 10748 s
   PASS  power        3 of 3 items passed, 12077 s
   OPEN  electrical   7 of 13 items passed, 13642 s
   PASS  parasitics   3 of 3 items passed, 13680 s
   PASS  slack        36 of 36 items passed, 13688 s
   PASS  corners      11 of 11 items passed, 13691 s
   PASS  grid         7 of 7 items passed, 13961 s
   PASS  macros       7 of 7 items passed, 14126 s

The run had not completed. Ir, clocks, sdc, constrained, exceptions, routing, levels, goals, faults
and record had not reported, and
``runs/signoff.csv`` has no top rows from it.

2. Figures
==========

The drop analysis of VDD had finished (``ir/VDD.log`` of the run) while the
ir check had not yet judged it and VSS had not started. Table 1 compares the
run's figures with runs/033. Setup and hold come from the run's timing
reports of each mode and corner.

============================= ================== ================== ============
Figure                        Run 034 (035)      Run 032 a (033)    Limit
============================= ================== ================== ============
Worst static drop, VDD        117 mV (16.7%)     273 mV (39.0%)     2%
Worst node, VDD               u_bank_3           u_bank_3
Average drop, VDD             16.2 mV (2.3%)     not recorded
Worst top cell, VDD           49.8 mV (7.1%)     102.9 mV (14.7%)
Median top cell, VDD          15.5 mV (2.2%)     not recorded
Bank power (each, own run)    48.81 mW           48.89 mW
Setup, func SS                +32.9 ps           +22.1 ps           0
Setup, func TT / FF           +190.8 / +262.8 ps +190.9 / +275.6 ps 0
Hold, func SS / TT            +26.5 / +16.6 ps   +26.2 / +17.2 ps   0
Hold, func and shift FF       +9.3 ps            +9.7 / +8.1 ps     0
Slew over 320 ps, SS          17 pins            47 pins            0
Slew over 320 ps, TT / FF     1 / 1 pins         1 / 1 pins         0
Worst slew, SS                389.0 ps           402.1 ps           320 ps
Top cells                     74,676             74,676             51,000
DRC markers not judged        331,150 in 13      317,273 in 13      none
                              rules              rules              judged
============================= ================== ================== ============

3. Findings
===========

* Drop: the grid of run 034 halves the worst drop but fails by far. The
  currents of the analysis (``ir/VDD.current.csv``) show how it models a
  bank: its 70 mA enters at the middle of each of its 25 M5 supply pins
  (y = 69.12 um in the lower row), and flows along the 0.12 um pin to the
  M6 straps 10 um above and below it, 1.8 mA a segment at 3.9 ohm per um.
  The new M6 straps sit under the M8 mesh, whose straps are 21.6 um apart
  and fall exactly either side of the banks' middle row. The top's own cells
  drop up to 49.8 mV (7.1%) in the channel between banks 4 and 0, and
  1,360,822 of 2,504,756 nodes are over 2%. Their rails on M1 and M2 are
  fed by M5 straps 10.752 um apart, twice the bank's pitch. The next grid
  needs supply straps across each bank's middle and a denser M5 pitch at the
  top; a new layout and drop analysis are needed to judge it.
* Slews: 17 pins at SS in each mode, against 47 on run 032 a, worst
  ``load_slew69461/A`` (389.0 ps at SS, and the one pin over at TT and FF).
  None is on the scan-enable tree, whose upper buffers are now ``BUFx8``.
  The rest lie on long nets in the band.
* Slack: 36 of 36 items pass; setup +32.9 ps at SS and hold +9.3 ps at FF
  in both modes (read from the run's setup and hold reports of each mode and
  corner). Slack inside the banks rests on their Liberty views and the
  SRAMs' typical-only views, and is an estimate.
* Size: 74,676 top cells against 51,000, as in runs/031 and runs/033.
* Equivalence: the rtl check's comparison rests 5 of 68,883 compare
  points on 20,000 random cycles and is not a full proof (13 in runs/033).
* Mutants: 28 of 30, the same two survivors as runs/033 (ECC bit 11 of
  lane 2, bank 6's clock enable held on).
* DRC: no marker of a judged rule in the 665 windows drawn.

4. Run time
===========

The function checks took 29 minutes (rtl at 13:33). The DRC windows ran
from about 13:45 to 15:43, and power reported at 16:25, 3 h 21 min into the
run, against 1 h 24 min in runs/033: the ECO, CI and own-check runs beside
it took cores from the power and DRC phases. From 15:45 on, the run used
one or two cores at a time. At that pace the whole run could not end in the
time that was left, and the record stops here.
