==========================================
002 Floorplan and stage checks on faults
==========================================

1. Purpose
==========

``flow/check_floorplan.tcl`` holds a placed level to its floorplan and scan
targets. It was run once on a copy of the placed bank with two faults
planted by hand: the west data macro of the west pair turned from MY to R0,
and the pin ``rd_valid`` moved from the north edge to the south edge.

2. Result
=========

The check failed, as it should, and named both faults:

::

   check keep_outs          FAIL 2910 cells within 1.0 um of a macro
   check pin_sides          FAIL 1 of 1812 pins off their edge rd_valid
   check macro_pins         FAIL 1 macros whose pins face less than 8.0 um
   check macro_orientation  FAIL 2 faults {u_data_sram_0\/u_macro has no
                                facing partner within 14.5 um} ...
   CHECK FAIL: 4 checks failed for tm_bank

Turning the macro in place also moved its outline over placed cells, which
the keep-out check reports. On the unchanged database every check passes.

Table 1 gives both runs.

=================== ============= ================
Check               Faulty copy   Placed bank
=================== ============= ================
utilization         ok            ok (51.94 %)
keep_outs           FAIL          ok
pin_sides           FAIL          ok
macro_pins          FAIL          ok
macro_orientation   FAIL          ok
routing_layers      ok            ok
supply_pins         ok            ok
scan_swap           ok            ok
scan_enable         ok            ok
scan_chains         ok            ok
padding             ok            ok
=================== ============= ================

3. Stage rules
==============

The checks that end the placement stage (``flow/common/rules.tcl``) were
each given one faulty input in a session on the placed bank, and passed
again once it was mended:

::

   constraints: 1 constraints: Warning: There are 601 unconstrained endpoints.
   constraints again: 0
   supplies: 1 supply: 2 supply pins are on no net
   supplies again: 0
   macros: 1 macros u_data_sram_0\/u_macro and u_data_sram_1\/u_macro overlap

The constraints lacked their output delays, a buffer was added without
its supplies, and one data macro was moved onto its neighbour. A
constraint that matches nothing stops the router under ``--no-guess``
(``STA-0366 port 'nothing_here*' not found``), which was seen on an SDC
written for that purpose.

4. Not covered
==============

The scan and padding checks were not given a faulty input of their own.
The top level's copy of the check was not run on a faulty input.
