==========================================
Asyut-TM slice: integration notes
==========================================

.. What chip integration needs to place and connect the slice.

1. The block
============

``tm_slice`` is one traffic manager slice, placed 64 times in the switch. It
is an L-shaped hard block of 801.36 x 400.68 um, of which the northeast
notch (320.544 x 200.34 um) is left to the egress packet editor. It contains
eight copies of the bank partition ``tm_bank`` and 48 SRAM macros, and is
estimated at about 177,000 placed cells. It is designed on ASAP7 for 800 MHz at SS, 0.63 V,
100 C.

Its ports and registers are specified in *Asyut-TM slice: ports and
registers*, and its floorplan and clocking in *Asyut-TM slice:
specification*. These notes give what the chip must provide and what it gets.

2. Views
========

The hand-off holds one set of views of ``tm_slice``. Table 1 lists them with
their status. Of the current design (the RTL of commit cc693d4 and the flow
of commit 0a32674), the GDS, netlist and SPEF were built by the final stage
of runs/043, after its eco stage; the build folder is not committed, and
``make final-top`` builds them again from a clean checkout. Those of runs/036
are of the RTL before the repairs of commit 2e4b642 and no longer describe
the design. No LEF, Liberty or SDC view of ``tm_slice`` is built.

========== ==================================================== ==================== ===========
View       Contents                                             Variants             Status
========== ==================================================== ==================== ===========
GDS        Layout of the slice with the eight banks and the     One                  built
           SRAM macros merged
LEF        Abstract with the L outline, pins and obstructions.  One                  not built
           The M7 obstruction leaves the reserved tracks open
           (section 8).
Liberty    Timing model at the ports                            SS 0.63 V 100 C,     not built
                                                                TT 0.70 V 25 C,
                                                                FF 0.77 V 0 C
Netlist    Routed Verilog of ``tm_slice`` and ``tm_bank``,      One                  built
           with scan stitched
SPEF       Parasitics of the top and of the bank, extracted     One per level        built
           with the kit's rules
SDC        Constraints of the slice                             ``func``, ``shift``  not built
========== ==================================================== ==================== ===========

The SRAMs have a typical timing view only, derated by 10% at every corner. The
paths through them are internal, because every port is registered inside the
slice, so the port timing in the Liberty does not rest on the SRAM view.

3. Outline and pins
===================

The block's origin is its southwest corner. The notch covers x 480.816 to
801.36 um and y 200.34 to 400.68 um. Table 2 gives the signal pins by edge. The
ingress pins are on M4 and M6, the egress pins alternate between M6 and M4,
and the south pins are on M5 and M7, the clock pin on M7. Each egress pin ends
0.1 um short of the notch edge, because the router holds the notch as wide
metal, against which M4 and M6 need 0.072 um. The editor's wire to such a pin
crosses that gap. The exact positions are in the LEF.

======================= ================================ ========================================= =======
Edge                    Span                             Ports                                     Pins
======================= ================================ ========================================= =======
West                    x 0, y 2.2 to 264.6 um           ``in0_*``, ``in1_*``                      1,076
Notch, west edge        x 480.8 um, y 302.5 to 399.6 um  ``out0_*``, including ``out0_credit``     540
Notch, west edge        x 480.8 um, y 205.3 to 302.5 um  ``out1_*``, including ``out1_credit``     540
South                   x 287.4 to 311.4 um, the foot of ``clk``, ``rst_n``, ``axi_phase``,        110
                        the channel between bank         ``s_axi_aresetn``, ``s_axi_*``
                        columns 1 and 2
South                   The same span                    ``scan_en``, ``scan_in[35:0]``,           73
                                                         ``scan_out[35:0]``
======================= ================================ ========================================= =======

No other edge carries pins. The north and east edges, the notch's south edge,
the lowest 5 um of the notch's west edge and the rest of the south edge are
free of them.

4. Clocks
=========

``clk`` is the core clock, 800 MHz in mode ``func`` and 100 MHz in mode
``shift``. It enters on the south edge and feeds the whole slice.

The AXI4-Lite slave runs on ``clk_axi`` at 400 MHz, which the slice makes
itself by gating ``clk`` with ``axi_phase`` registered on ``clk``. The chip's
clock controller must drive ``axi_phase`` high and low in alternate cycles of
``clk``, without a break, in every mode. The chip's AXI4-Lite master must run
on a 400 MHz clock derived from the same ``clk`` and aligned with the edges at
which the slice's ``clk_axi`` rises, which *ports and registers*, section 5,
defines. The master's signals are sampled only at those edges and must be held
between them. No asynchronous crossing exists inside the slice or at its ports.

In ``shift`` every clock gate is transparent, ``clk_axi`` equals ``clk``, and
every port, AXI4-Lite included, is timed on ``clk``.

5. Port timing
==============

The port budgets count from the mean clock arrival at the slice's registers.
The chip's share of each path is the external delay in Table 3. Minimum delays
are 0 ns.

=============================================== ========= ============ ============= ===========
Ports                                           Clock     Input delay  Output delay  Mode
=============================================== ========= ============ ============= ===========
``in0_*``, ``in1_*``                            clk       625 ps       625 ps        ``func``
``out0_*``, ``out1_*``                          clk       450 ps       450 ps        ``func``
``s_axi_*``, ``s_axi_aresetn`` included         clk_axi   1,100 ps     1,100 ps      ``func``
``rst_n``, ``axi_phase``, scan ports            clk       625 ps       625 ps        ``func``
Every port                                      clk       3.0 ns       3.0 ns        ``shift``
=============================================== ========= ============ ============= ===========

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a load of 10 fF. The
setup uncertainty is 40 ps and the hold uncertainty 10 ps. Clock skew inside the
slice is held to 100 ps.

6. Resets
=========

``rst_n`` is the core reset, synchronous to ``clk``, and ``s_axi_aresetn`` is
the AXI4-Lite reset, synchronous to ``clk_axi``. Both are active low and have
no asynchronous path, so the chip must release each synchronously to its own
clock. Each must be held low for at least eight cycles of its clock. Either can
be asserted alone in the middle of traffic. The outcome of each is given in
*ports and registers*, section 5.

The egress credit counters survive a reset of either domain alone, because the
packet editor still holds the cells sent before it. They reload from the
default ``CREDIT_INIT`` when both resets are sampled low at one ``clk_axi``
edge, and from the register on a write of ``CREDIT_INIT``. The chip must
therefore assert both resets together only when the packet editor's input
buffer is also reset, and software must write ``CREDIT_INIT`` only while that
buffer is empty. ``CREDIT_INIT`` must not exceed the buffer's depth in cells.

At power-up both resets must be sampled low together at one ``clk_axi`` edge.
No other reset loads the credit counters. Without such an edge each counter
keeps its power-up value, and a port may then never send, or may send up to
511 cells into an editor buffer of 32. A core released before the first
AXI4-Lite reset would also run traffic on the power-up values of the
configuration registers.

7. Scan
=======

The slice has 36 scan chains, four in the top and four in each bank, on
``scan_in[35:0]`` and ``scan_out[35:0]``. They shift at 100 MHz on ``clk`` in
mode ``shift`` while ``scan_en`` is high. ``scan_en`` must be low in mode
``func``. Every clock gate of the slice is transparent while ``scan_en`` is
high, and lockup latches inside the slice cover the changes between clock gate
branches, so the chip provides only ``clk`` in shift. Chain lengths are given
with the netlist.

8. Power and routing over the block
===================================

The supply pins are ``VDD`` and ``VSS``, on the M9 straps that cover the
block. M8 and M9 carry supply only. The static IR drop inside the slice is held
to 3% of the supply per rail, shared as 1% in the banks and 2% at the top, and
measured from the slice's supply pins. The chip's own drop to those pins is
outside this budget and must be allowed for by the chip. The power of the 48
SRAMs is taken as 248 mW, from estimates of 6 mW per 256x128 macro and 3.5 mW
per 256x64 macro. The slice's total power is to be measured on the sustained
workload.

Every fourth M7 track is reserved over the whole block for the chip's routes.
M7 runs north to south at a pitch of 64 nm, so one track in every 256 nm is
free for the chip, a quarter of M7. The block draws no shape on these tracks,
and the rule report of every routed database shows it. The chip must not route
signals over the block on any other layer or track.

9. The notch
============

The notch (x 480.816 to 801.36 um, y 200.34 to 400.68 um) is left for the
egress packet editor. Both ports leave on the notch's west edge, on M6 and M4
in turn and 0.1 um inside it, port 1 in its lower half from 5 um above the
corner and port 0 in its upper half.
Their output registers stand together in the column between the slice's upper
bank row and the notch. The editor's input registers are expected close to
that edge, since its share of each egress path is 450 ps. The editor returns
one credit per freed cell slot on ``outN_credit``, and the slice sends at full
rate while each credit returns within ``CREDIT_INIT - 8`` cycles after the cell
leaves. ``CREDIT_INIT`` must therefore exceed the editor's credit return time
by 8 cycles for full rate.

10. Status
==========

The bank partition is routed and filled, and its GDS and timing views at three
corners are built; its layout of runs/038 passes the sign-off command in full.
The top level of the current design is routed, filled, streamed to GDS and
extracted on the floorplan given here, by the final stage of runs/043 after
its eco stage (the RTL of commit cc693d4 and the flow of commit 0a32674). Its
GDS, netlist and SPEF are built, and no LEF, Liberty or SDC view of
``tm_slice`` is built. Its whole sign-off run (runs/044) passes every check
but size, which the RTL sets. The power figures come from the plan, and the
pin layers above from the placed floorplan. The chain lengths and measured
power will be added when the remaining views are built, by the Makefile from a
clean checkout.
