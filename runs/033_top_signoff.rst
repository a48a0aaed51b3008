==========================================
033 Top sign-off of run 032 a
==========================================

1. Run
======

The sign-off command ran in full, with ``--record`` and 13 cores, on the top
of run 032 a (the committed flow of commit 79de1cd, whose RTL is that of
commit 8dabf30 and whose bench is that of commit 4e981fe), in a work tree
of its own with the bank of runs/026. It started at 04:38. Nothing else
heavy shared the machine; the project's own checks and a CI run at the
lowest priority ran beside it. By 09:07, when this record was written, the
checks below had reported:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  placement    4 of 4 items passed
   FAIL  ir           0 of 2 items passed
   OPEN  electrical   7 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed

The run had not completed. Clocks, sdc, constrained, exceptions, routing,
levels, goals, faults and record had not reported, and ``runs/signoff.csv``
has no top rows from it. Section 4 gives the run's phases.

2. Figures
==========

Table 1 gives the timing and electrical figures from the reports of the
slack and electrical checks, against runs/031 on run 029 c. Slack inside
the banks rests on the SRAMs' typical-only views and is an estimate.

============================= ================== ================== ============
Figure                        Run 032 a (033)    Run 029 c (031)    Limit
============================= ================== ================== ============
Setup, func SS                +22.1 ps           +22.8 ps           0
Setup, func TT / FF           +190.9 / +275.6 ps +157.6 / +228.9 ps 0
Hold, func SS / TT            +26.2 / +17.2 ps   +23.0 / +15.2 ps   0
Hold, func FF                 +9.7 ps            +9.7 ps            0
Hold, shift FF                +8.1 ps            +9.7 ps            0
Slew over 320 ps, SS          47 pins            435 pins           0
Slew over 320 ps, TT / FF     1 / 1 pins         75 / 49 pins       0
Worst slew, SS                402.1 ps           495.5 ps           320 ps
Static drop, VDD / VSS        39.0 / 29.8%       not reported       2%
Top cells                     74,676             74,676             51,000
============================= ================== ================== ============

3. Findings
===========

* Drop: the first drop analysis of the top fails on both rails. The
  worst nodes are the banks, each of which counts with the 48.89 mW of its
  own run (70 mA). The top reaches a bank through 48 via stacks of six cuts
  from the M8 mesh, placed on only 8 of the bank's 25 M5 supply pins, under
  its six M8 straps (read from the floorplan database of run 032 a); all of
  its current passes those stacks, up to 4.4 mA each. The top's own cells
  are also short: the worst drops 102.9 mV on VDD (14.7%, at (304.1, 3.5)
  um, in the channel between banks 4 and 0) and 11.0% on VSS, and most of
  them are over 2%. The grid's stacks and its connection to the banks must
  be rebuilt, which needs a new floorplan and layout of the top.
* Slew: 47 pins at SS in each mode, against 435 on run 029 c. The worst
  lie on the scan-enable tree. Its second-level buffer ``scan_enable_2_12``
  (resized to ``BUFx2`` by the flow's repair) drives eight buffers over
  164 um of M2 and M3, and 17 of the 47 pins belong to the tree. The
  others are long nets in the band (``rebuffer13473/A``, 378.0 ps at SS and
  the only pin over at TT and FF, and seven inputs of the banks). That the repair
  left the tree because the func mode holds ``scan_en`` constant is a
  likely cause that was not confirmed.
* Mutants: 28 of 30 caught. The two survivors are an ECC correction bit
  that no injection through the register interface reaches (bit 11 of
  lane 2 needs syndrome 17 with even parity; the injection register flips
  bit 0 or bits 0 and 1 of a lane) and bank 6's clock enable held on, which
  changes no output of the slice.
* Equivalence: the equiv check passes; the rtl check's comparison notes
  that 13 of 68,883 compare points rest on 20,000 random cycles and are not
  a full proof.
* DRC: no marker of a judged rule in the 665 windows drawn; 317,273
  markers lie in 13 rules that stock blocks break too, which the command
  does not judge.

4. Run time
===========

The command ran its checks in this order on the 13 cores that it was
given. The table gives when each phase began and ended.

=============================== ============== ==================================
Phase                           Time           Note
=============================== ============== ==================================
Function checks, export         04:38 to 05:03 bench to rtl, 25 minutes
Power, extraction, first timing 04:49 to 05:51 beside the function checks
DRC deck, 665 windows           05:36 to 07:21 on all cores; other checks waited
Drop analysis, VDD and VSS      06:38 to 07:31 10 minutes for each rail
Timing, last corners            07:05 to 08:09 one corner at a time
Constraint audit, shift SS      08:11 on       one core; a first pass over
                                               the 2,339 ports ended near 09:02,
                                               a second had 397 by 09:07
Routing check                   07:45 on       4 of its strips by 08:40; it
                                               waits while the audit runs
=============================== ============== ==================================

The audit's second pass went at about 80 ports a minute, so it ends near
09:35, and the routing check's 12 remaining strips follow it. A whole run
of the top therefore takes about five and a half to six hours on this
machine, with nothing else running beside it. On run 029 c the routing check alone took 4,294 s (runs/031).
