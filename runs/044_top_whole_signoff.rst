==========================================
044 Top: whole sign-off on the final layout
==========================================

1. Run
======

``signoff run signoff/tm_slice.toml -j 13 --record`` ran on commit 8ae5417,
whose RTL (commit cc693d4) and flow (commit 0a32674) are those of ECO b of
runs/043. The build held the top's route, eco and final databases of that
ECO and the bank's whole run of runs/043 (SIGNOFF PASS). The run took
11,075 s, from 03:51 to 06:55, with DRC on every core for its first hour
and one or two cores after it. Its verdict:

::

   SIGNOFF OPEN tm_slice (not signed off): 28 passed; open: size;
     not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  size         1 of 2 items passed, 73 s
         fail cells: 75588 cells (at most 51000), buffers and ties aside; 34000 planned

Size is the one open check, under its row in ``signoff/pending``. The other
28 checks passed. The table compares the main figures with the whole run of
runs/043 on ECO a, which failed electrical.

====================== ========================= =========================
Check                  runs/043, ECO a           runs/044, ECO b
====================== ========================= =========================
Verdict                FAIL, 27 passed           OPEN, 28 passed
electrical             FAIL, 3 pins over 320 ps  13 of 13; worst slew
                       (worst 360 ps)            298 ps at SS
                                                 (``u_bank_3/s1_data[297]``)
slack, setup at SS     +25.5 ps                  +25.5 ps
slack, hold at FF      +9.4 ps                   +9.4 ps
ir, VDD / VSS          1.89% / 1.91%             1.89% / 1.91%
power                  489.2 mW                  489.0 mW
clocks, port skew      13.2 ps at SS             13.2 ps at SS on clk,
                                                 17.3 ps at FF on clk_axi
routing                0 opens, 0 shorts         0 of 133,158 nets open,
                                                 0 shorts, 0 violations
lvs                    7 of 7                    7 of 7, 0 of 133,160 nets
                                                 open
drc                    665 of 3,321 windows      665 of 3,321 windows,
                                                 0 violations
mutants                28 of 30                  30 of 30, control 20 of 20
====================== ========================= =========================

The slack and IR figures are estimates, since the SRAMs have a typical
timing view only and each bank counts with its own run's 49.15 mW. The
worst setup path is still the allocator's ``written[3]`` to ``written[7]``
at SS, and the worst hold path a scan shift path of ``u_ingress_1`` at FF.
The run wrote the top's figures to ``runs/signoff.csv`` (power 488.963 mW,
wire length 4,159,090 um).

2. Bench after the run
======================

The bench changed after the run and the layout did not. Phase
``resume_after_trim`` of ``test=alternate`` (commit f8ffd04) checks how a
port resumes its data queues after trimmed headers, and the bench's fills
follow the bank count (commit c986655), so that every test passes at six
and seven banks (``make bench-banks``, in CI from commit 2d3ce02). On
commit e2f3277 the function checks of both levels passed in CI, and the
top's design, bench, coverage, mutants, gatesim and levels checks and the
bank's design, bench, coverage, mutants and gatesim checks ran again with
``--only``, each in its own output folder (section 4). ``make bench-banks``
passes all 24 runs at six and seven banks.

3. Not run, and open
====================

* The project's own checks were not run again: the layout is the one
  that runs/043 section 4 checked on ECO b.
* The DRC deck ran on 665 of the die's 3,321 windows, which the sign-off
  command draws, and 470,532 markers in 14 rules that stock blocks break
  too were not judged by it.
* Size stays open (75,588 top cells against 51,000), and the route stage's
  global route still ends with 20,000 tracks of overflow (runs/042).

4. Function checks on the new bench
===================================

On commit e2f3277, with the build of section 1 (the function checks read
the synthesized and final netlists for gatesim):

::

   tm_slice
   PASS  design       14 of 14 items passed, 128 s
   PASS  bench        15 of 15 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 628 s
         all: 30 of 30 caught; control: 20 of 20 caught, 1 set aside
   PASS  levels       1 of 1 items passed, 0 s

   tm_bank
   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        15 of 15 items passed, 566 s
   PASS  coverage     3 of 3 items passed, 584 s
   PASS  gatesim      24 of 24 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 640 s
         all: 28 of 30 caught; control: 19 of 20 caught

The first attempt at these two runs stopped with the disk full, and both
were run again from empty output folders after old output folders were
removed.
