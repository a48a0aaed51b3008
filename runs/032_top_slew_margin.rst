=====================================
032 Top with a slew margin before routing
=====================================

1. Cause
========

The whole sign-off run on run 029 c (runs/031) found 435 pins over the
320 ps slew limit at SS, the worst at ``_104184_/B2`` with 495.5 ps. That
pin sits on ``net30812``, a ``BUFx4f`` driving four ``OAI22x1`` inputs 88 um
away. The router took the net through the crowded band on 79 um of M2 and
87 um of M3, where the wire's resistance sets the edge. The placement
already warned of such nets, and the routed repair of run 029 c stopped on
its time limit with 667 pins past their limits:

::

   [INFO RSZ-9914] 275 nets meet their limits too narrowly for what routing may add.
   [INFO RCX-0970] The rounds end short of the target (limits), since their time is up.
   [WARNING RCX-0952] 667 pin(s) are past their library's limit of slew or load
                      (825 when the repair began), the worst by 66 %: _104184_/B2.

2. Changes
==========

Two settings of the top's flow changed (commit 79de1cd):

=============================== ============================== ==========================================
Setting                         Before                         After
=============================== ============================== ==========================================
``repair_design`` at placement  no margin                      ``-slew_margin 30 -cap_margin 20``
and after the clock tree
``route_time_limit``            1800 s                         2700 s, for all detailed routes of the
                                                               stage, the repair rounds included
=============================== ============================== ==========================================

Both runs started from the floorplan of run 029 c (the same netlist and bank
views) with eight threads. Run b differed from run a only in a slew margin
of 50%.

3. Results
==========

The table compares run 029 c with the two runs of this record. Setup and
hold are the flow's own figures, on its own extraction after routing.

=============================== ============== ============== ==============
Figure                          029 c          032 a (30%)    032 b (50%)
=============================== ============== ============== ==============
Placement: buffers (nets)       929 (592)      1,037 (657)    5,677 (5,188)
Placement: resized cells        514            603            5,067
Nets too narrow for routing     275            none reported  none reported
Setup at placement              +8.4 ps        +6.4 ps        +13.0 ps
Setup after the clock tree      +21.7 ps       +39.2 ps       +49.7 ps
Global route overflow           3,378          3,638          4,955
First extraction after routing  -80.6 ps       -49.5 ps       -182.1 ps
Repair rounds kept              8              18             none (stopped)
Pins past a limit at the end    667            45             not reached
Setup / hold after routing      +21.0 / +10.1  +20.7 / +10.2  not reached
Router violations               0              0              not reached
Cell area (um2)                 16,625.3       17,555.9       not reached
=============================== ============== ============== ==============

Run b's 5,677 placement buffers left the first extraction 182 ps short, and
its first two repair rounds were undone, so it was stopped in the route
stage. Run a is the committed flow. Its repair rounds kept about 20.7 ps of
setup in hand and lowered the count of pins at or over a limit from 20,582
to 4,435 (that count includes the routed repair's own tighter aims at the
banks' inputs); 45 pins stayed past their library's limit, the worst
``rebuffer13473/A`` by 31%.

4. Own checks of run a
======================

``make -k own-checks`` ran on run a's final databases with the banks of
runs/026; every check passed.

=============================== ==============================================================
Check                           Result
=============================== ==============================================================
Rule report, top and bank       PASS; 78 clock nets above leaf level on M6 and M7 with no
                                segment off their layers (run 029 c had 15 on M5)
Channels                        6 channels between 8 banks, widest 11.970 um
SLVT share                      3.97% of 231,701 cells, both levels
Flat timing at SS               setup +16.9 ps (link SRAM of bank 3 to the queue manager's
                                head register, the chain loop), hold +26.2 ps (estimate)
Flat hold at FF                 +8.5 ps in func, +6.6 ps in shift
Clock spread                    52.1 ps at SS and 34.1 ps at FF over 38,292 register pins
Four-state simulation           control outputs known in all 64 cycles after reset
Scan shift simulation           36 chains, 0 pattern bits wrong
=============================== ==============================================================

The sign-off command's figures of this layout are in runs/033. The flat
figures rest on the SRAMs' typical-only view and are estimates.
