==========================================
043 Top: scan_out buffers, last slews and a whole sign-off run
==========================================

1. Run
======

Layout c of runs/042 (place, clock tree and route at seven threads, flow of
commit c52c31e) was taken again from its route database, and the eco stage
was rerun twice at seven threads, each time followed by the final stage.

* ECO a (commit b185b4e): each ``scan_out`` buffer farther than 20 um from
  its port takes BUFx4f in place of BUFx2. The place stage sets them at
  their ports, but a port under a bank or beside a full edge row has its
  buffer legalized into the nearest free rows: 20 of the 24 stood 70.8 to
  181.6 um of wire from their ports, and ``scan_out_buffer_33`` (177.5 um)
  had read 326 ps at SS in runs/042 against the 320 ps limit.
* ECO b (commit 0a32674): ECO a, then a BUFx4f halfway from its driver for
  each pin that the routed repair leaves over a slew limit. The flow's
  extraction listed 5 such pins on ECO a, each at the end of 140 to 170 um
  of M2 to M4 from a BUFx3, where the wire's resistance sets the edge.

============================= ============ ============ ============
Figure (flow's own reports)   042 c ECO    ECO a        ECO b
============================= ============ ============ ============
Setup at SS                   +21.0 ps     +21.9 ps     +21.9 ps
Hold at FF                    +10.1 ps     +10.1 ps     +10.1 ps
Pins over a slew limit        not kept     5            0
Router markers                0            0            0
Cell area                     17,748.6 um2 17,726.6 um2 17,727.2 um2
============================= ============ ============ ============

2. Whole sign-off on ECO a
==========================

``signoff run signoff/tm_slice.toml -j 13 --record`` on commit 14e4266 ran
from 22:11 to 01:13 (10,914 s), with the bank's whole run of runs/042 in the
build. Its verdict and the lines of the checks that did not pass:

::

   SIGNOFF FAIL tm_slice (not signed off): 27 passed; failed: electrical; open: size;
     not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  size         1 of 2 items passed, 91 s
         fail cells: 75588 cells (at most 51000), buffers and ties aside; 34000 planned
   FAIL  electrical   11 of 13 items passed, 6081 s
         fail slew/func/SS: 3 pins over; worst rebuffer18315/A 0.36 ns (at most 0.32), rebuffer16107/A 0.352 ns (at most 0.32)
         fail slew/shift/SS: 3 pins over; worst rebuffer18315/A 0.36 ns (at most 0.32), rebuffer16107/A 0.352 ns (at most 0.32)

Every other check passed, among them (figures from the run's report):

====================== ===================================================
Check                  Result
====================== ===================================================
slack                  36 of 36, +25.5 ps setup, +9.4 ps hold (estimate,
                       SRAM views typical only)
drc                    3 of 3, 665 of the die's 3,321 windows drawn
lvs                    7 of 7, metal and vias traced to the cells' pins
routing                6 of 6, 0 opens, 0 shorts, 0 rule violations
ir                     VDD 1.89% (13.3 mV at u_bank_5), VSS 1.91% (13.4 mV
                       at u_bank_3), at most 2% (estimate: each bank at its
                       own run's 49.17 mW)
power                  489.2 mW, workload at TT
clocks                 port skew 13.2 ps on clk and 13.6 ps on clk_axi at
                       SS, clock slew 37.6 ps at TT
crossings, sdc,        pass
constrained,
exceptions, corners,
parasitics
bench, coverage,       pass; mutants 28 of 30 with two survivors (the ECC
mutants, gatesim,      decoder's data-bit correction and a bank's clock
equiv, rtl, structure  enable)
levels, goals          pass; 819.2 Gb/s in and out
====================== ===================================================

Port buffers pass, and ``scan_out_buffer_33`` no longer appears among the
slews. The three pins over the limit are the ones that ECO b buffers. The
run wrote the top's figures to ``runs/signoff.csv``.

3. Sign-off on ECO b
====================

ECO b changes 5 cells and 9 nets of the database that section 2 judged.
The checks that read them ran again with ``--only``, each with its own
output folder:

::

   PASS  electrical   13 of 13 items passed, 3011 s
   PASS  slack        36 of 36 items passed, 3013 s
   figures: period_ns=1.25 setup_slack_ns=0.025491 hold_slack_ns=0.009372
   PASS  placement    4 of 4 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 1072 s
   PASS  routing      6 of 6 items passed, 2429 s
   PASS  drc          3 of 3 items passed, 6110 s

Electrical passes in every mode and corner, port buffers included. Power,
IR drop, grid, macros, clocks and the constraint checks were not run again
on ECO b; section 2 gives them on ECO a.

The bench gained two tests after section 2's run (commits 9a8ee03 and
72307b8), which kill the two mutants that survived there. The bank's whole
run on that commit, in the same build: SIGNOFF PASS, 27 passed (lock not
applicable in that work tree, which has no lock to compare), +48.4 ps setup,
+14.3 ps hold, 49.15 mW. The top's function checks on that commit and on
ECO b's netlist:

::

   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        15 of 15 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 453 s
         all: 30 of 30 caught; control: 20 of 20 caught, 1 set aside
   PASS  levels       1 of 1 items passed, 0 s

4. Own checks
=============

``make rules-top utilization-top slvt flat-timing skew scan-sim-top`` on ECO
a, each PASS:

* Rule report: padding on 47,994 instances of 109 masters, each with a free
  site each side; 0 shapes on 3,131 reserved M7 tracks; 0 clock segments off
  M6 and M7; 133,035 nets wired.
* Channels: 6 between 8 banks, widest 11.970 um.
* SLVT: 6.24% of 235,976 cells of both levels.
* Flat timing: setup +18.9 ps at SS in func (bank 3's link memory to the
  queue manager's head registers), +21.9 ps inside the top; hold +12.4 ps at
  SS and +10.1 ps at FF. Runs/042 c read +7.3 ps, on a bank's last scan flop
  to ``scan_out[21]`` through a BUFx2 74 um from its port.
* Skew: 41.9 ps at SS and 32.5 ps at FF.
* Scan shift: 36 chains, 0 pattern bits wrong.

The same checks on ECO b, each PASS: the same rule, channel and scan
figures, SLVT 6.24% of 235,981 cells, flat setup +19.0 ps and hold +12.4 /
+10.1 ps, skew 41.9 / 32.5 ps.

5. Not run, and open
====================

* No whole sign-off ran on ECO b; section 3 lists what ran on it. A whole
  run takes three hours at this size, and did not fit after ECO b.
* The size check stays open: the RTL maps to 75,588 top cells against
  51,000.
* The route stage's global route still ends with 20,000 tracks of overflow
  (runs/042); detailed routing ends with no violation.
