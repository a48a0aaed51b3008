==========================================
041 Top on the repaired RTL: estimates by the extraction rules, east relaunch over bank 0
==========================================

1. Run
======

The top was laid out from the repaired RTL's netlist (runs/040) with seven
threads, in two layouts side by side, both with every top stage estimating
wires by the kit's extraction rules (commit 5ba49af) and the routed ECO
repairing on extracted wires:

* a: east relaunch region under the notch, over banks 6 and 7 (as run 040).
* c: east relaunch region over bank 0's column, west of the notch's inner
  corner (commit c37b8a2).

A third layout with a repair on the global routes before detailed routing
inserted 38,544 buffers in repair_design and 15,477 in repair_timing, and
its incremental global route stopped on GRT-0232; it was dropped.

================================= ================ ================
Figure (flow's own reports)       a                c
================================= ================ ================
Setup at placement (estimated)    +1.7 ps          -5.8 ps
Global route at placement         -439.2 ps,       -70.8 ps,
                                  19,634 tracks    4,557 tracks
Setup after the clock tree        +26.4 ps         +30.7 ps
Route stage global route          -536.6 ps        -195.3 ps,
                                                   14,087 tracks
Routed, before repair             -278.5 ps        -33.2 ps
Router violations                 16 after finish  0 after finish
Final, setup SS / hold FF         not met (repair  +21.0 / +10.2 ps
                                  undid its rounds
                                  at -278 ps)
================================= ================ ================

Of the placement's global-route overflow in layout a, about 16,000 tracks
lay at x 450 to 500 um, y 100 to 250 um: the notch's inner corner, which
every net to or from the strip under the notch passes. Layout c is the
committed flow and the build that the checks below read.

2. Sign-off (``--only``, on layout c)
=====================================

::

   OPEN  electrical   12 of 13 items passed, 2970 s
         fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_out[16], ...
   FAIL  slack        36 of 37 items passed, 2973 s
         fail pending/*: nothing fails under the pending row tm_slice:slack: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.020975 hold_slack_ns=0.008281
   PASS  power        3 of 3 items passed, 1042 s   (power_mw=487.18)
   OPEN  ir           0 of 2 items passed, 1855 s
         fail drop/VDD: 6.3817 % (at most 2), 44.7 mV at u_bank_5
         fail drop/VSS: 8.7286 % (at most 2), 61.1 mV at u_bank_4

Slack's only failure was the pending row, which is now removed: setup
+21.0 ps at SS and hold +8.3 ps at FF, every mode and corner (banks by
their Liberty views; SRAM views typical only, so an estimate). Every slew
and load limit is met; 17 scan_out ports lack a buffer. The drop fell from
16.7% (run 034) to 6.4% and 8.7% with the centre-line pairs, still over 2%.

Own checks on layout c (``make rules-top utilization-top slvt flat-timing
skew``): each printed PASS. Not run on this layout: drc, lvs, routing,
grid, placement, clocks, levels and the rest of a whole top sign-off, the
scan simulation and xcheck.
