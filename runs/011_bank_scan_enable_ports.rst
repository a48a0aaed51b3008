==========================================
011 Bank scan enable tree and port buffers
==========================================

1. Finding
==========

Timing-driven placement buffers ``scan_en`` on its own, because the net
drives 2,358 pins (every SDFH ``SE`` and the clock gate's ``SE``). The
result of run 010 had 125 buffers and inverters on it, placed for timing
that the net does not have: both modes hold ``scan_en`` by case analysis,
so no later repair looks at it. The first sign-off run of the routed bank
(``--only slack,electrical``) then failed on slew and on port buffers:

::

   fail slew/func/SS: 63 pins over; worst u_read/rd_data[242]$_DFFE_PP_/SE
        0.3566 ns (at most 0.32)
   fail port_buffers: 36 ports meet logic with no buffer or pad between:
        lk_data[0], lk_data[10], lk_data[11], lk_data[12], lk_data[13] and 31 more

2. Changes
==========

The placement stage now takes the repeaters of placement off ``scan_en``
and builds its own tree after stitching (``buffer_scan_enable``). Loads are
taken in the serpentine order of the chains and cut into groups of at most
32 pins that span at most 20 um along a 5.4 um band, each driven by a
``BUFx4`` at its centre. The buffers are grouped again, in bands and spans
twice as large, until the port drives 32 pins or fewer. A load behind an
odd count of inverters stops the stage.

Every output port gets a ``BUFx4`` and every input port a ``BUFx2``. The
link return (``lk_data``) leaves the bank through the forwarding mux, and
the access enables (``wr_en``, ``rd_en``, ``wk_en``, ``lw_en``) reach the
clock gate's logic as well as registers. The input buffers also add delay
ahead of the input registers, which all miss hold against the zero minimum
input delay of the budget (run 012).

3. Result
=========

Table 1 gives the sign-off items before and after.

=============================== ======================= =====================
Item                            Before                  After
=============================== ======================= =====================
``scan_en`` tree                125 repeaters           104 buffers, 2 levels
``SE`` pins over the slew limit 63 (worst 356.6 ps)     0
Ports meeting logic             36, then 5              0
Electrical (sign-off)           FAIL, 10 of 13 items    PASS, 13 of 13 items
=============================== ======================= =====================

The first version of the tree cut groups by count alone. Its groups ran up
to a whole band's width, and the 63 slow pins were on those. The span limit
mended them. The floorplan check still finds every ``SE`` on ``scan_en``
through the tree.

4. Not checked
==============

Shift timing of ``scan_en`` itself is not judged, since both modes hold it
constant. The scan shift simulation through the chains was not run.
