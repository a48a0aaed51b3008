=====================================
036 Top clock trunk ECO
=====================================

1. Cause
========

The rule report on the final database of run 034 failed on its clock
layers: 18 segments of three trunk nets on M4 and M5, each a few tenths of
a micron long and about 3.5 um from the nearest pin. The router stepped down
there to pass signal wires on M6 in the band's crowded rows, near
(215.6, 185.1) and (257.9, 185.1) um on ``clknet_3_1_0_clk``. Routing only
the trunk nets again moved the step to another net in each round.

2. Changes
==========

A new stage, ``eco``, runs on the routed database before fill
(``flow/tm_slice/eco.tcl``), and the final stage reads its database:

* It finds every trunk segment off M6 and M7 more than 3 um from a pin of
  its net, and routes again that trunk and every net with wire on M6 or M7
  within 0.5 um of the segment, for at most three rounds. The stage stops
  if a segment is left.
* It then repairs setup and hold on extracted wires with the route stage's
  margins (20 ps and 10 ps), routes the changed cells' nets again, and
  checks the trunks once more.

A first version of the stage also repaired slews with a margin of 10% of
each limit. That round found 1,417 pins within the margin, added 1,026
buffers, and left the router at 4,994 violations after five iterations. It
was stopped, and the stage repairs no slew.

3. Results
==========

The stage ran on the routed database of run 034 with eight threads
(``make final-top THREADS=8``, with the bank and route of run 034). The
table gives the flow's own figures on its extraction.

=============================== ============== ==============
Figure                          034 (route)    036 (eco)
=============================== ============== ==============
Trunk segments off M6-M7        18 on 3 nets   0
Nets routed again, rounds 1-3   none           91, 46, 64
Setup after the rounds          +21.3 ps       -6.1 ps
Hold after the rounds           +10.1 ps       +4.4 ps
Cells changed by the repair     none           1,855 (1,550 hold buffers)
Setup / hold at the end         +21.3 / +10.1  +19.1 / +12.3
Pins past a slew limit          29             27
Cell area                       17,377.5 um2   17,503.5 um2
=============================== ============== ==============

Each round cleared its steps but the reroute left new ones on a
neighbouring trunk (9 segments on 2 nets after round 1, 20 on 1 net after
round 2); round 3 left none.

The project's own checks ran on the final databases of this run
(``make -k own-checks THREADS=2``):

=============================== ========================================
Check                           Result
=============================== ========================================
Rule report, top and bank       clean: 0 trunk segments off their layers,
                                0 shapes on 3,131 reserved tracks, padding
                                on every listed instance
Flat timing, chain loop at SS   +9.8 ps (estimate, SRAM views typical)
Flat hold, FF func / shift      +12.2 / +12.2 ps
Skew, SS / FF                   37.2 / 26.5 ps over 38,292 register pins
SLVT share                      4.49% of 236,043 cells
Scan shift                      36 chains, 0 bits wrong
Four-state simulation           control outputs known 64 cycles after reset
=============================== ========================================

The whole sign-off run of runs/035 was on run 034, before this stage. The
stage changes no supply shape, so that run's drop analysis stands for the
grid of this database too; its slack, slew and DRC figures were not
measured on this database by the sign-off command.

4. Sign-off slack and slews
===========================

The sign-off command ran ``--only slack,electrical`` on the final database
of this run, in its own work tree and output folder, beside the whole run of
runs/035 (16:06 to 17:57). It reported:

::

   OPEN  electrical   7 of 13 items passed, 6632 s
   PASS  slack        36 of 36 items passed, 6637 s

=============================== ================== ==================
Figure                          Run 036            Run 034 (035)
=============================== ================== ==================
Setup, func SS                  +35.8 ps           +32.9 ps
Setup, func TT / FF             +190.1 / +267.4 ps +190.8 / +262.8 ps
Hold, func SS / TT              +29.2 / +19.5 ps   +26.5 / +16.6 ps
Hold, func and shift FF         +11.9 ps           +9.3 ps
Slew over 320 ps, SS            15 pins            17 pins
Slew over 320 ps, TT / FF       2 / 1 pins         1 / 1 pins
Worst slew, SS                  393.5 ps           389.0 ps
=============================== ================== ==================

Setup and hold come from the run's timing reports of each mode and corner.
Slack inside the banks rests on their Liberty views and the SRAMs'
typical-only views, and is an estimate. The worst slew is again
``load_slew69461/A``.
