==========================================
004 Bank through placement, as CI runs it
==========================================

1. Run
======

``make place-bank equivalence-bank check-floorplan-bank`` from an empty
``build/tm_bank`` took 57 s of wall time with four threads: synthesis, the
floorplan with its grid and scan swap, timing-driven global placement with
scan stitching, the global route estimate, the equivalence proof of the
placed netlist and the floorplan check. Each layout stage ran under the
router's ``--no-guess`` and ended with its own checks passed.

2. Figures
==========

Table 1 gives the figures of the run.

============================== ==================
Figure                         Value
============================== ==================
Cells after synthesis          9,570 (estimate 20,000)
Flip-flops                     2,357, all SDFH
SLVT share                     7.9 % synthesized, 8.0 % placed
Die                            120.096 x 146.880 um
Utilization                    52.01 % sized, 52.89 % placed
Setup WNS, placement           +56.4 ps
Setup WNS, global route        -6.2 ps (TNS -6.2 ps)
Hold WNS, ideal clocks         -11.4 ps
Global route overflow          4,915 tracks, 5.2 % of the die over capacity
Scan                           4 chains, 1 lockup latch
Equivalence                    EQUIVALENT, scan_en held at 0
============================== ==================

3. Worst path
=============

The one failing end is the check macro's write data. The path runs from
``wr_stream_q`` through the stream select of 536 bits, the SEC-DED encoder
of lane 0 and 110 um of wire to ``u_check_sram/u_macro/wd_in[45]``:

::

   allowed 1250.0  uncertainty 40.0  setup 50.0  launch 47.9
   logic 409.9  buffer 459.1  wire 249.3  distance 110.56 um  detour 1.42

Half of the path is the buffer tree of the stream select. Encoding each
stream before the select, so that the select drives 36 check bits in place
of 536 data bits, would take that tree off the path.

4. Not run
==========

The early sign-off of the bank needs ``signoff/tm_bank.toml`` with the
bank's own port budgets, which is not in the repository yet. With a
configuration outside it that gave those budgets, the early run passed
lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).
