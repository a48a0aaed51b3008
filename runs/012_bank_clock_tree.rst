==========================================
012 Bank clock tree and timing repair
==========================================

1. Set-up
=========

The clock tree stage reads the placed bank into four scenes, the ``func``
and ``shift`` modes at the SS and FF corners, so that repairs see setup and
hold of both modes at both corners. The tree is built from ``BUFx4``,
``BUFx8`` and ``BUFx12`` in LVT, with a ``BUFx12`` root, and its wires are
estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um. Trunk nets
are routed on M4 and M5. After the tree the constraints are read again, so
that port delays count from the mean clock arrival at the registers. Setup
is repaired to a 20 ps margin, hold to 10 ps, and the cells are legalized
with one site of padding beside every master with five or more signal pins.

2. SRAM clocks
==============

With no bound on skew the builder put the six SRAM clock pins on branches
of their own and spent skew on timing. Table 1 gives the late SS arrivals
of the two trees.

=========================== ================== =====================
Arrival (SS, late)          No skew bound      ``-max_skew 15`` ps
=========================== ================== =====================
Registers                   210 to 244 ps      236 to 246 ps
Data and check SRAMs        233 to 240 ps      237 to 245 ps
Link SRAM                   166 ps             237 ps
Builder's latency and skew  158 to 240, 82 ps  234 to 240, 6 ps
=========================== ================== =====================

The link SRAM clocked 70 ps early would hide part of the chain loop's bank
share, which the budget counts from a balanced tree, and the top would meet
a bank whose latency is not one number. With the bound the builder hangs
the SRAM pins on the register tree. The right-hand column is read on the
routed bank with extracted wires. The bank's clock gate sits at the head of
the tree, 40 ps after the port, and every register and SRAM is behind it
except the reset register, whose branch the builder delays to match.

3. Hold at the input registers
==============================

The boundary budget gives every input a minimum delay of 0 from the mean
clock arrival. Against the late capture clock of an input register, with
the 5% derates on a 240 ps tree, 10 ps of uncertainty and the register's
hold time, every input register missed hold after the tree:

::

   Startpoint: lw0_index[4] (input port clocked by clk)
   Endpoint: lw_index_q[4]$_DFF_P_
    197.3  clock network delay (propagated)   arrival 199.1
    231.5  clock network delay (propagated)   required 253.8
   -54.7   slack (VIOLATED)

The hold repair stopped at its default share of 20% new buffers, with 409
ends still missing, so it is allowed 50%. Table 2 gives the stage's figures
on the final netlist, which has the port buffers of run 011.

============================== ================ ================
Figure                         After the tree   After repair
============================== ================ ================
Setup WNS, SS func             +26.6 ps         +48.4 ps
Setup WNS, FF func             +92.9 ps         +95.9 ps
Hold WNS, SS func              -27.3 ps         +32.0 ps
Hold WNS, FF func              -23.8 ps         +10.0 ps
Hold TNS, SS func              -24,925 ps       0
Ends missing hold              1,211            0
Hold buffers                   0                2,645
Cell area                      2,128.7 um2      2,401.7 um2
Utilization                    53.50 %          55.10 %
============================== ================ ================

The stage took 37 s with four threads, 6 s of it for the tree.

4. Open
=======

The hold buffers are about an eighth of the bank's cells, and routing adds
another 735. They come from the budget's zero minimum input delay, not from
the bank. A minimum input delay of about 50 ps in the budget, which the
top's own clock-to-output and wire give, would remove most of them. That is
a change of the interface budget and was not made here.
