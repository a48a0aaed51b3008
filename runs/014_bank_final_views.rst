==========================================
014 Bank hand-off files and sign-off slack
==========================================

1. Run
======

``make final-bank views-bank picture-bank`` from the synthesized netlist took
2 min 48 s of wall time with four threads: floorplan (2 s), placement with
scan stitching (11 s), the clock tree with repair (37 s), routing with
repair on extracted wires (69 s), fill and hand-off files (12 s), the three
corner views and the picture. Every layout stage ended with its own checks
passed. The routed bank was then read by the sign-off command with
``--only slack,electrical``.

2. Files
========

Table 1 lists what the final stage and the views write under
``build/tm_bank``.

====================================== ==========================================
File                                   Content
====================================== ==========================================
``final.odb``, ``final.def``           Filled and routed bank, 239,485 fillers
``final.gds``                          Streamed with the platform's layer map,
                                       cells as instances, SRAMs without layout
``final.v``                            Netlist without fillers
``final_ss.spef`` and TT, FF           Extracted wires, one rules set for all
``views/tm_bank.lef``                  Abstract, 132.408 x 133.920 um, pins on M3
                                       to M5, supplies on M5
``views/tm_bank_{ss,tt,ff}.lib``       Timing views, one session each, no port
                                       driver
``final.png``                          Layout picture
====================================== ==========================================

The kit has one set of extraction rules, so the three SPEF files hold the
same values. The views give the bank's clock insertion, from the clock pin
to the registers, as 226 to 272 ps at SS, 168 to 201 ps at TT and 133 to
157 ps at FF over the range of input slews.

3. Sign-off slack and electrical
================================

The first two sign-off runs failed on electrical items, which run 011
mended. Table 2 gives the three runs.

================================ ============= ============= =============
Figure                           First         Second        Third (kept)
================================ ============= ============= =============
Setup slack, worst mode, corner  +90.9 ps      +59.8 ps      +55.2 ps
Hold slack, worst mode, corner   +6.3 ps       +7.9 ps       +7.0 ps
Slack items                      36 of 36      36 of 36      36 of 36
Electrical items                 10 of 13      12 of 13      13 of 13
================================ ============= ============= =============

Table 3 gives the kept run's slack by corner. Shift mode has the same hold
slack as functional mode, and over 4.7 ns of setup slack.

====== ============ ============
Corner Setup (func) Hold (func)
====== ============ ============
SS     +55.2 ps     +35.3 ps
TT     +80.3 ps     +20.9 ps
FF     +94.6 ps     +7.0 ps
====== ============ ============

The flow's own figures were +54.8 ps and +10.1 ps, so sign-off read setup
within 1 ps and hold 3 ps worse. The worst setup path is the link return,
from the link SRAM through the forwarding mux and the port buffer to
``lk_data``, against its 810 ps output delay. The check SRAM's write data,
the worst path of run 004, now has more slack than it, so the write path's
RTL was left as it is.

4. Not run
==========

Only the slack and electrical checks of the sign-off were run. Drc, lvs,
the power grid, IR drop, the clocks and port-skew items and the rest were
not. The hold slack at FF (+7.0 ps) leaves little of the 4 to 6 ps by which
flat timing across the hierarchy is known to read worse than the bank alone.
Slack on paths through the SRAMs rests on their typical-only views and is
an estimate.
