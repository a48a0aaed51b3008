==========================================
038 Bank with padded scan flops
==========================================

1. Change
=========

The padding rule now counts every pin that is neither power nor ground, so
the kit's scan flop (D, SE, SI, CLK and QN) has five signal pins and gets a
free site on each side. The bank's 2,357 scan flops were not padded before.
The bank was rebuilt from RTL with eight threads (``make views-bank
THREADS=8``) at commit 43f8376 and its successors.

2. Global route
===============

The bank's route stage stops on any overflow. With the scan flops padded,
global routing ended one track over the adjusted capacity at the top
corner of a pair channel, where the lane's wires turn from the channel's
mouth towards the pins over the macro:

::

   comment: capacity:11 usage:12 congestion:1
   bbox = (36.4800, 94.6200) - (37.0500, 95.1900)

Routability-driven global placement moved the spot and made it three
tracks (two gcells beside the first). A soft blockage at 50% density over
the mouth (6 um into the channel, 1 um above the macros) moved it to the
corner of the west macro, just above the blockage. The blockage that stands
covers 6 um into the channel and 4 um above the macros at 60% density, and
the bank then routes with no overflow. The first whole run on this bank
failed 22 checks at once: the blockage was still in the final DEF, and the
command's DEF reader refuses a soft blockage that also has a density
(DEFPARS-6543). The place stage now makes the blockages and removes them
after global placement (commit 06c7df2).

3. Sign-off
===========

The sign-off command ran in full with ``--record`` on the rebuilt bank,
with four cores, beside a top layout run, and took 21 min:

::

   PASS  slack        36 of 36 items passed, 198 s
   PASS  routing      6 of 6 items passed, 290 s
   PASS  power        3 of 3 items passed, 588 s
   SIGNOFF PASS tm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Table 1 compares it with the bank of runs/026. Slack and power that rest
on the SRAMs' typical-only views are estimates.

============================= ===================== ===================== ==============
Figure                        Run 038               Run 026               Limit
============================= ===================== ===================== ==============
Setup slack, SS func          +48.4 ps (estimate)   +61.6 ps (estimate)   0
Hold slack, FF func           +14.3 ps              +10.5 ps              0
Utilization (own check)       52.11 %               52.35 %               52 %, at most 52.5 %
Power, func                   48.70 mW (estimate)   48.89 mW (estimate)   none
Static IR drop, VDD / VSS     0.31 / 0.29 %         0.33 %                1 %
Padded instances (own check)  5,235 of 42 masters   no scan flop          all, with a free site
============================= ===================== ===================== ==============

The worst setup path is now the link macro's read data to the ``lk_data``
port (an output budget), and the worst hold path at FF a data input
register into a data macro's write data. The rule report of the routed
bank is clean (padding 0 without a free site, 0 shapes on the reserved
tracks, 0 clock segments off M4 and M5).

4. Not checked
==============

The deck ran on 40 of the die's 196 windows, and 10,142 markers of nine
rules that stock blocks break too were not judged. The drop is fed over
the bank's own M5 pins; the top's grid adds to it and is judged at the
top.
