==========================================
026 Bank sign-off
==========================================

1. Run
======

The bank of commit f294ff5 was rebuilt from RTL to its filled database,
GDS and views with eight threads (``make views-bank THREADS=8``), and the
sign-off command ran on it in full with ``--record``, which wrote the
bank's rows of ``runs/signoff.csv``. The run took 12 min 20 s and ended:

::

   PASS  slack        36 of 36 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  power        3 of 3 items passed, 626 s
   PASS  ir           2 of 2 items passed, 734 s
   SIGNOFF PASS tm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Figures
==========

Table 1 gives the main figures of the run. Slack and power that rest on the
SRAMs' typical-only views are estimates, as the command notes.

============================= ===================== =========================
Figure                        Value                 Limit or target
============================= ===================== =========================
Setup slack, SS func          +61.6 ps (estimate)   0
Hold slack, FF func           +10.5 ps              0
Utilization                   52.35 %               52 % (check at 52.5 %)
Power, func                   48.89 mW (estimate)   none
Static IR drop                0.33 % (2.29 mV)      1 % (the bank's share)
Synthesized cells             9,701                 40,000 (twice 20,000)
Mutants caught                26 of 30              26
============================= ===================== =========================

3. Notes and what was not checked
=================================

The drop is fed over the bank's own M5 supply pins, as the command does for
a block. The drop of the top's grid adds to it in the chip and is judged
at the top. The deck ran on 40 of the die's 196 windows, and 10,703
markers of ten rules that stock blocks break too were not judged. The
mutant survivors are an ECC correction bit that injection at bits 0 and 1
of a lane cannot reach, a data SRAM's write enable and the clock enable
held on, one bit of the free-cell bitmap and a lost reset of the walker's
enable.
