===============================================
030 make signoff from a clean checkout, release
===============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=10`` ran as one command in a
fresh clone of commit a157aa8, the last commit that a layout or sign-off
input of release 1.0 reads. It rebuilt both levels from synthesis to GDS and
views, ran the sign-off command on the tile and then the top, and ran the
project's own checks. It took 76 minutes and ended with
``signoff: 7 passed, 1 failed``. The top's final DEF equals, byte for byte, that of the
second trial of run 029 after its repair stage was run again with commit
a157aa8.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   FAIL  port_skew/func/SS/clk: 0.065028 ns (at most 0.04715), u_request.request[169]$_DFF_P_/CLK at 0.4273, mean 0.3622; 2 of 3314 port regis
   FAIL  port_skew/func/TT/clk: 0.061567 ns (at most 0.04715), u_request.request[169]$_DFF_P_/CLK at 0.3375, mean 0.2759; 1 of 3314 port regis
   FAIL  port_skew/func/FF/clk: 0.058653 ns (at most 0.04715), u_request.request[169]$_DFF_P_/CLK at 0.2862, mean 0.2276; 1 of 3314 port regis
   FAIL  slew/func/SS: 1 pins over; worst input44139/A 0.3212 ns (at most 0.32)
   FAIL  slew/shift/SS: 1 pins over; worst input44139/A 0.3212 ns (at most 0.32)
   SIGNOFF FAIL dss_top (not signed off): 26 passed; failed: clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures
=========

==========================================  ==================
Figure                                      Value
==========================================  ==================
setup, sign-off, SS                         +9.0 ps
hold, sign-off, FF                          +4.8 ps
port skew of the clk port registers, SS     65.0 ps
clock slew at registers                     51.7 ps
flat timing, setup SS / hold FF             +1.16 ps / +1.40 ps
hold cells, clock / route / repair stage    3,383 / 2,609 / 4
cells in the final netlist                  42,610
static drop (estimate)                      1.44%
power (estimate)                            114.1 mW
mutants / control                           100% / 85%
utilization of the area left (placed)       20.0%
router violations / DRC                     0 / 0
==========================================  ==================

3 What stays open
=================

The top failed clocks, electrical. One clk port register of the request stage is clocked
65.0 ps from the port registers' mean at SS against 47.15 ps, and the input of
the kept buffer of ``rb_in_data[30]`` sees 321.2 ps of slew against 320 ps.
Both now stand in the pending list with their cause. The flow checks neither
port skew nor the sign-off's slew, and three closing attempts (runs 025, 027
and 030) each failed on one such item while the rest passed. The die-area
goal stays open as in run 023. The project's own checks all passed.
