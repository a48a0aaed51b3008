=====================================
037 Bump feed points and grid estimates
=====================================

1. Cause
========

The drop analysis of runs/035 fed each rail at one point in the middle of
each bump, a 1.6 um square on the M9 strap. A bump's pad is 16 um long and
lies along its strap over that whole length, so the strap is fed along
16 um. M9 has 0.401 ohm a square in the analysis, and a 1.6 um strap
carries each bump's current (about 7 mA) for up to 25 um.

2. Change
=========

``flow/bump_sources.tcl`` now writes nine feed points 2 um apart along each
bump's pad, centred on the bump (``make power-sources``, with the pad length
of ``flow/tm_slice/setup.tcl``). It stops without the pad length. The top
has 900 VDD and 936 VSS feed points, against 100 and 104. The layout does
not change.

3. Estimate
===========

No sign-off drop analysis has run with these points. A drop estimate of the
project's own was made on the final database of run 034, with the router
tool's grid analysis, the instance powers of the power check of runs/035 and
each bank at 48.81 mW. The estimate does not model the banks as sign-off does
(it reads 34.7 mV at the worst bank where sign-off reads 117 mV), so only
its top-cell figures and the differences between the rows below mean
anything. The last three rows regenerated the grid on the same database and
are not committed; they guide the next grid.

======================================= ========== ========== ===============
Grid and feed points                    Top worst  Top median Nodes over 2%
======================================= ========== ========== ===============
Run 034, one point a bump               41.0 mV    10.1 mV    799,602
Run 034, nine points along each pad     35.2 mV    6.8 mV     313,157
Same, M8 every 10.8 um a rail           25.6 mV    3.3 mV     14,597
Same, and top M5 every 5.376 um a rail  25.0 mV    2.5 mV     322
======================================= ========== ========== ===============

The worst node of the last row lies at the die's west edge, 38 um from
the first VDD M9 strap. Sign-off takes each bank's current in at the middle
of every supply pin, so the next grid must also bring the banks' M6 straps
near each bank row's centre line (runs/035).
