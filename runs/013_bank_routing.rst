==============================================
013 Bank routing: stack gap and channel mouths
==============================================

1. Link SRAM pin against the check SRAM
=======================================

The first detailed route of the 132 x 134 um bank ended with one violation
that six rounds of new starts did not remove:

::

   violation type: Metal Spacing
     srcs: net:_02358_ inst:u_check_sram\/u_macro
     bbox = (61.8440, 57.1200) - (61.8680, 57.1680) on Layer M4
   [WARNING DRT-9934] 1 pins can be entered only through a routing blockage
     or too near one (first: u_link_sram\/u_macro/rd_out[0]).

The net is ``lk_data[0]``'s link bit. The link SRAM stood directly on the
check SRAM, and its lowest pin lies at its bottom edge, within the M4
spacing of the check SRAM's obstruction. The link SRAM now stands 0.48 um
(ten M4 tracks) higher, so its pins stay on the M4 tracks. The gap is
blocked on M1 to M4 beyond the first 1 um at the pin edge. Without that
blockage, some placements routed across the stack through the gap, and
global route then overflowed there by hundreds of tracks.

2. Overflow at the channel mouths
=================================

The global route before detailed routing must end without overflow, and
the route stage now stops when it does not. The router's early end was left
with 1 to 22 tracks of overflow on the gcells where the pair channels meet
the logic band, beside the pin edges of the unmirrored data SRAMs. A full
100 rounds removed part of it. Each row of Table 1 is one placement through
the clock tree stage, judged at global route.

===================================================== =========== ==========
Change                                                Seeds       Overflow
===================================================== =========== ==========
25% held back on M2 to M5 (placement of run 010)      1 to 7      1 to 8
Same, M4 and M5 held back 15%                         1 to 3      1, 1, 0
Macro halo 2 um                                       1 to 3      0, 535, 167
Soft placement blockages, top 6 um of the channels    1 to 3      1, 1, 29
Placement density 0.55 or 0.65                        1           14, 3
With the port buffers of run 011, 12.96 um strip      1, 3        2, 1
Same, 8.64 um strip under the macros (kept)           1 to 4      0, 0, 0, 1
===================================================== =========== ==========

The strip under the SRAMs carried few cells. Taking 4.32 um from it moves
the SRAMs down and gives the band above them, and the channels' mouths,
that much more height. The kept placement uses seed 3.

3. Repair on extracted wires
============================

On the first clean route, extraction showed one hold miss that the
estimates had not, ``scan_in[0]`` to the first flop of chain 0 at -2.3 ps
(SS). The route stage now repairs setup and hold on extracted wires after
detailed routing, with the same 10 ps hold margin, and routes the changes.

4. Result
=========

Table 2 gives the figures of the kept route on the final netlist.

============================== ================
Figure                         Value
============================== ================
Global route overflow          0
Detailed route violations      0
Wiring faults (opens, loops)   0
Setup WNS, SS func             +54.8 ps
Hold WNS, FF func              +10.1 ps
Hold buffers added             735
Cell area                      2,457.6 um2
Utilization                    55.43 %
Wire                           M2 to M5 only, no wire above M5
Stage time, four threads       69 s
============================== ================

The rule report of the filled bank finds 20 clock nets above leaf level,
all on M4 and M5 but for the ways down to their own pins, padding beside all
2,811 instances of the 35 padded masters in use, and nothing on the reserved
M7 tracks.

5. Open
=======

Overflow is still within a track or two of appearing at other seeds; the
stage stops when it appears. The drc and lvs decks were not run.
