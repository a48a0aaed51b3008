==========================================
030 Own checks beside the sign-off command
==========================================

1. Checks
=========

The sign-off command leaves the manufacturability rules, the floorplan
targets, the SLVT share, flat timing and skew across the hierarchy, the
four-state start and scan shift to the project. Each is a script in
``checks/`` with a make target in ``checks/checks.mk``. Every target reads
the stage named by ``CHECK_STAGE`` (``final`` by default) or a database
named by ``BANK_DB`` or ``TOP_DB``, prints a short report and passes only
when its last line reads PASS. A missing input, a line that a parser does
not understand and a run that stops early all fail.

Table 1 lists the checks.

=================== ===================== ============================================== =============
Target              Script                Judged                                         Limit
=================== ===================== ============================================== =============
rules-bank, -top    rules.tcl             padding beside cells with 5 or more LEF        0 faults
                                          signal pins, shapes on every fourth M7
                                          track, clock nets above leaf level off their
                                          layers (M6-M7 top, M4-M5 bank)
utilization-bank    utilization.tcl       cells, taps and macros over the core           52.5 %
utilization-top     utilization.tcl       gaps between horizontally adjacent banks       12 um
slvt, -bank, -top   slvt_share.tcl        SLVT share of standard cells, banks counted    25 %
                                          once for each instance
flat-timing         flat_timing.tcl       setup at SS, hold at SS and FF, modes func     0 ps
                                          and shift, top and eight bank netlists
skew                skew.tcl              spread of clock arrival at every register,     100 ps
                                          latch and SRAM clock pin, top and banks
xcheck              tm_slice_xcheck_tb    control outputs of the RTL known after reset   0 cycles
                                          from an unknown start
scan-sim-bank, -top tm_*_scan_tb          every chain shifts a marker and a pattern      0 bits
                                          back after its length, with its parity
=================== ===================== ============================================== =============

The rules are typed into ``rules.tcl`` from the requirements, apart from the
flow's settings. Reserved tracks are recomputed from the M7 track pattern,
not from the floorplan's blockages. Signal pins are counted in the cell LEF
text and compared with the database. Clock nets are traced from ``clk``
through buffers, inverters and clock gates, and a net that reaches a
register, latch or macro clock pin is a leaf. A wire piece of a net above
leaf level that stays within 3 um of one of its own pins is taken as the
drop to that pin. On the flow's routed bank the longest such drop is
1.1 um, and 2.1 um on the test routing of section 3.

The requirements give utilization as a bare 52%, where the limits beside
it read "at most". It is read as a sizing target in whole percent, so a
figure that rounds to 52% meets it and the check fails above 52.5%.

2. Results on the placed databases
==================================

Both levels were at global placement: the bank at 132 x 134 um (run 010),
the top on its current floorplan with the upper row at y = 226.8 um.
``make -k own-checks CHECK_STAGE=place`` took 90 s with four threads.
Table 2 gives the results.

=================== ======== ====================================================
Check               Result   Figure
=================== ======== ====================================================
rules-bank          PASS     45 masters, 2,864 padded instances, 0 tight; 0 fixed
                             shapes on 518 reserved tracks; wiring not judged
rules-top           PASS     87 masters, 25,919 padded instances, 0 tight; 0
                             supply, pin or block shapes on 2,835 reserved tracks
utilization-bank    FAIL     52.60 %
utilization-top     PASS     widest channel 11.880 um; band between rows 90.720 um
slvt                PASS     4.04 % of 184,611 cells (top 4.23 %, bank 3.85 %)
flat-timing         FAIL     setup -193.5 ps at SS func; hold -8.3 ps SS, -10.1 ps FF
skew                FAIL     no clock tree, not measured
xcheck              PASS     64 cycles after reset with every control output known
scan-sim-bank       PASS     4 chains of 589, 589, 589 and 590 flops
scan-sim-top        PASS     36 chains: 4 of 3,880 flops and 32 through the banks
=================== ======== ====================================================

Parasitics of the flat runs are estimated from each level's placement and
clocks are ideal, which both reports state. The worst flat setup paths
start at ``u_write_path/u_allocator/wr_en[0]``:

::

   scene         setup ps setup tns ps      hold ps  hold tns ps
   ss_func         -193.5      -6537.4         -8.3        -14.2
   ff_func        (158.4)          0.0        -10.1        -44.9
   worst setup ss_func     -193.5 ps  u_write_path/u_allocator/wr_en[0]$_SDFF_PP0_/QN ->
                                      u_write_path/u_allocator/wr_en[1]$_SDFF_PP0_/D
   worst hold  ff_func      -10.1 ps  scan_in[0] -> u_axi_regs/read_ready_q$_SDFF_PP0_/SI

The bank's utilization fails by 0.10 points at placement. It grows from
51.86 % as sized to 52.60 % placed and 54.98 % routed (section 3), so a
bank that ends within 52.5 % must be sized near 49.4 %.

The four-state run turns the RTL's own assertions off. From an unknown
start, ``no_write_with_port_read``, ``no_walker_with_port_read`` and
``link_queue_fits`` fail in every bank at the first edge, because
``disable iff (!reset_n)`` sees an unknown ``reset_n``. Writing the condition
as ``reset_n !== 1'b1`` would keep them on.

3. Routed bank and test trees
=============================

The bank reached its final stage during this work, with fill and extracted
parasitics. Table 3 gives the checks that read one level on it.

=================== ======== ====================================================
Check               Result   Figure
=================== ======== ====================================================
rules-bank          PASS     17,642 wired nets; 26 nets above leaf level, 0 pieces
                             off M4-M5; 0 shapes on 518 reserved tracks; 2,864
                             padded instances, 0 tight
utilization-bank    FAIL     54.98 %, with the clock tree and repair buffers
slvt-bank           PASS     2.73 % of 15,835 cells
scan-sim-bank       PASS     4 chains of 589, 589, 589 and 590 flops
=================== ======== ====================================================

The top has no clock tree yet, so the flat checks cannot run on final
databases and fail on the missing top netlist. Before the bank was routed,
a copy of its placement was given a tree and routing with stock settings
outside the flow, to try the wiring parts and the scan bench through clock
buffers, and both passed. For skew, a copy of an earlier placement of the
top got a tree the same way and was timed flat with the flow's bank clock
tree stage. The spread was 132.5 ps at SS and 131.3 ps at FF, so the check
failed. These test layouts serve only the checks, and their figures are
not the design's.

4. Faults
=========

``make own-check-faults`` plants each fault of ``tests/faults/`` in a copy
and passes when its check fails with the expected text. Placed faults use
the placed databases, the wiring faults the routed bank, and the skew fault
the test trees of section 3. The run took 82 s. Table 4 gives each fault
and the line that caught it.

=============== ========================= ==================================================
Fault           File                      Failing line
=============== ========================= ==================================================
padding         padding_squeeze.tcl       ``padding FAIL 45 masters, 2864 instances, 1
                                          without a free site each side``
reserved-strap  reserved_strap.tcl        ``reserved FAIL ... 1 supply, 0 pin and 0 block
                                          shapes on them``
reserved-wire   routed_wires.tcl          ``reserved FAIL ... 1 signal, 0 supply ... _00001_``
clock-layers    routed_wires.tcl          ``clock_layers FAIL 26 nets above leaf level on
                                          M4-M5: 1 segments off their layers``
unrouted        none, placed bank         ``routing FAIL a routed layout was asked for, and
                                          no signal net has wires``
channels        channel_shift.tcl         ``channels FAIL 6 channels between 8 banks,
                                          widest 12.880 um``
slvt            slvt_swap.tcl             ``SLVT at 88.53 % of 11251 cells is over the
                                          limit of 25 %``
flat-timing     shift_clock_fast.patch    ``ss_shift -3586.1 -16869071.7``
skew            bank_clock_delay.tcl      ``ss_func 685.8 1073.3 387.5``, latest at
                                          ``u_bank_5``
xcheck          xcheck_bvalid_reset.patch ``cycle 0 after reset, unknown: s_axi_bvalid``
scan-enable     scan_enable_tied.tcl      ``chain 2: ... marker out after 1 cycles, 297 of
                                          592 pattern bits wrong``
scan-unstitched none, synthesized netlist ``scan_in[0] reaches no scan flop, so the chain
                                          is not stitched``
=============== ========================= ==================================================

The flat timing and skew checks fail on clean inputs too, so their faults
show the planted change in the figure: shift setup went from +4,626.4 ps
to -3,586.1 ps, and the spread from 132.5 ps to 387.5 ps with the latest
pin moved into the delayed bank. A wire one track beside a reserved one
was also tried and passed.

5. Not checked
==============

* The wiring parts of the rule report ran on the routed bank only. The top
  is not routed, and there they were tried on a planted strap alone.
* Skew is not judged before a clock tree, and flat timing has run only on
  estimated parasitics and ideal or test clocks.
* Padding counts fill and decap cells as empty space.
* The scan benches shift at 100 MHz without cell delays. The cell models
  get 0.1 ns on flop outputs, so that zero-delay clock buffers do not let a
  flop take its neighbour's new value in the same edge.
* Flat timing reads each level's SS parasitics for both corners, as the kit
  has one set of extraction rules. Nets without parasitics are listed, not
  judged.
