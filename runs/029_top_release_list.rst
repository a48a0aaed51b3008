=====================================
029 Top with the release list
=====================================

1. Changes
==========

Three changes went into the top together. The release walker keeps a list
of trimmed packets in the link store (design review, R22), which adds 2,424
cells to the top's netlist (74,858 against 72,434). The supply via stacks
from the M5 straps to the M8 mesh take at most six cut rows, because the M6
pad of a stack takes the height of its cut array and the sign-off deck
found 269 pads taller than the 640 nm that M6 allows (runs/028). A buffer
now stands on every input port, because 23 ports (``rst_n`` and AXI4-Lite
inputs) met logic directly.

=================================== ===================================================
Change                              Where
=================================== ===================================================
Release list per walker             ``rtl/tm_release_walker.sv``,
                                    ``rtl/tm_packet_builder.sv``, ``rtl/tm_admission.sv``,
                                    ``rtl/tm_write_path.sv`` (commit 8dabf30)
Six cut rows per M5-to-M8 stack     ``stack_rows`` in ``flow/tm_slice/pdn.tcl``
Input port buffers                  ``buffer_ports -inputs`` in ``flow/tm_slice/place.tcl``
=================================== ===================================================

The grid's M6 pads were read from the floorplan databases of runs/027 and
of this run: 642 stacks on VDD and 735 on VSS, whose M6 pads measured
0.054 x 1.552 um before the change and 0.054 x 0.432 um after it.

2. Runs
=======

Three runs were made with eight threads from the floorplan on. Run a had
the grid and the port buffers on the netlist of runs/027, run b the new
netlist and grid without the port buffers, and run c all three changes. Run
c is the committed flow (commit 7504439). Setup is at SS and hold at FF in
the functional mode. Placement and clock tree figures are on estimated
wires, route and final figures on extracted wires after the repair.

===================================== ============ ============ ============
Figure                                a            b            c
===================================== ============ ============ ============
Input buffers inserted                496          none         285
Setup at placement, after repair      -22.6 ps     +7.8 ps      +8.4 ps
Global route overflow at placement    2,114        3,808        4,471
Setup after the clock tree            +36.7 ps     +59.1 ps     +21.7 ps
Global route overflow, route stage    1,260        3,448        3,378
Router violations after the route     0            0            0
Setup before the routed repair        -156.5 ps    -181.9 ps    -80.6 ps
Setup and hold after the repair       -172.1 ps,   stopped      +21.0 ps,
                                      +9.7 ps                   +10.1 ps
Pins past a slew or load limit        0            stopped      667
===================================== ============ ============ ============

Run a's repair could not mend the ingress paths from the skid buffer's
slot select to the east relaunch registers (-172.1 ps over 260 um with a
detour of 2.7 times, twelve buffers) and ended with 191 of them failing.
The same paths read -496.8 ps before the placement repair of runs/027 c,
which ended at +22.1 ps, so the two placements differ by chance rather than
by the grid or the buffers. Run b routed at -181.9 ps before its repair and
was stopped to give run c the cores. Run c met timing in its second round of
repair. Its repair then ran out of time on the slews, with 667 pins past
their limit, the worst 529.6 ps at ``_104184_/B2``.

3. Own checks on run c
======================

``make -k own-checks`` ran on run c's final databases with the banks of
runs/026.

=============================== ==================================================
Check                           Result
=============================== ==================================================
Flat timing, setup at SS        +14.9 ps, bank 3's link macro to the queue
                                manager's head registers (chain loop, estimate)
Flat timing, hold at FF         +6.5 ps, ``in1_data[93]`` to the input register
Clock spread, all register pins 44.9 ps at SS, 33.5 ps at FF (38,292 pins)
SLVT share                      3.90 % of 223,610 cells
Utilization and channels        bank 52.35 %, channels 11.97 um
Four-state check                pass
Scan shift, 36 chains           0 bits wrong at both levels
Rule report                     FAIL: 15 segments of clock nets above leaf level
                                lie on M5, in 3 nets (``clknet_10_1_0_clk`` first).
                                Reserved M7 tracks clean, padding on all 27,946
                                listed instances.
=============================== ==================================================

The router placed the M5 segments itself and warned of them (DRT-9860, 3
nets outside their ``set_net_routing`` layers). No ECO has rerouted them
yet, and the miss stands in ``signoff/pending``.
