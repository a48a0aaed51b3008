==========================================
039 Top with padded scan flops and centre pairs
==========================================

1. Run
======

The top was laid out from the RTL before the ingress and scheduler
repairs (the netlist of commit 9c818a5's RTL, 74,858 cells) on the bank
of runs/038, with two changes at once: the scan flops padded (commit
43f8376) and the grid's M8 and M6 pairs along each bank row's centre line
(commit 2047491). It ran with eight threads through the route stage and
was stopped during the routed repair, when the RTL repairs had been
merged, so that the layout of record could have the cores. It has no
final database and no sign-off run.

2. Figures
==========

Table 1 compares it with run 034, the last top before these changes.

============================= ================== ==================
Figure                        Run 039            Run 034
============================= ================== ==================
Crossings with a stack        3,728, 0 missing   3,227, 0 missing
Setup after CTS (flow)        +52.6 ps           +40.7 ps
Overflow, route stage         5,872              3,026
Router markers at time limit  18 (2,700 s)       0
Router markers after repair   8 (still running)  0
============================= ================== ==================

Overflow by layer at the route stage was M2 1,199, M3 1,005, M4 813, M5
379, M6 821 and M7 1,655. By place, 3,779 of the 5,872 tracks lay in
the 50 um bins at x 450 to 500 um and y 150 to 250 um, where both ports'
buses turn from the band into the column beside the notch, and 1,263 over
bank 4's pin edge. The 18 markers all lay within 1 um of x = 480 um, at y
188 to 200 um, just under the notch's corner, between inverters and
OA222 cells of the read-return merge packed at 41% there.

3. The routed ECO on its markers
================================

The routed database before the repair (18 markers) was taken through a
first form of the new marker step of the ECO stage, which routed again
every net named at a marker and every net with wire on the marker's layer
within 1 um of it. One round routed 355 nets again and left 33 markers
(921 s). The second round's incremental global route of 456 nets left an
overflow of 1,937 and 8,052 markers, and the test was stopped. The ECO
now calls the router again on the wires as they stand (commit f956e9e),
which is what took the markers from 18 to 8 in the repair above.

4. Not checked
==============

No final database, GDS, drop analysis or sign-off check came from this
run. Whether the centre pairs lower the sign-off drop is judged on the
layout of record.
