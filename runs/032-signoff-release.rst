===================================================
032 make signoff from a clean checkout, release 1.1
===================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=10`` ran as one command in a
fresh clone of commit dbf5b37, the last commit that a layout or sign-off
input of release 1.1 reads. It rebuilt both levels from synthesis to GDS and
views, ran the sign-off command on the tile and then the top, and ran the
project's own checks. It took 79 minutes and ended with
``signoff: 8 passed, 0 failed``. The top's final DEF equals, byte for byte,
that of trial 2 of run 031; the tile's equals run 030's.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  port_skew/func/SS/clk: 0.033568 ns (at most 0.04715), u_request.request[172]$_DFF_P_/CLK at 0.3992, mean 0.3656; 0 of 3314 port registers over
   PASS  slew/func/SS: 0 pins over; worst output45374/Y 0.27 ns (at most 0.32)

The top's only open item is the die-area goal (``dss_top:goals:die_area_um2``
in the pending list, as in run 023). Every check of both levels passed.

2 Figures
=========

==========================================  ==================  ==================
Figure                                      Run 030             Run 032
==========================================  ==================  ==================
top verdict                                 FAIL                OPEN (goals)
setup, sign-off, SS                         +9.0 ps             +42.9 ps
hold, sign-off, FF                          +4.8 ps             +4.0 ps
port skew of the clk port registers, SS     65.0 ps             33.6 ps
worst slew, SS                              321.2 ps            270.0 ps
clock slew at registers, TT                 51.7 ps             46.3 ps
flat timing, setup SS / hold FF             +1.16 / +1.40 ps    +38.33 / +0.83 ps
hold cells, clock / route / repair stage    3,383 / 2,609 / 4   3,383 / 3,985 / 6
cells in the final netlist (SLVT share)     42,610 (9.4%)       44,665 (13.0%)
cell area, sign-off                         6,456.1 um2         6,640.6 um2
static drop (estimate)                      1.44%               1.44%
power (estimate)                            114.1 mW            114.5 mW
mutants / control                           100% / 85%          100% / 85%
utilization of the area left (placed)       20.0%               20.0%
router violations / DRC                     0 / 0               0 / 0
==========================================  ==================  ==================

The tile's figures are those of run 030 (setup +41.4 ps at SS, hold +8.4 ps
at FF): its layout did not change.

3 What stays open
=================

The die-area goal, with the top's utilization of 20.0% against 46% (run
023; specification, section 10.6). The top is therefore not signed off: the
sign-off command gives OPEN, not PASS. Flat hold at FF is +0.83 ps, the
thinnest margin of the release, on the ``res_data`` outputs against their
zero minimum output delay, with the port budget counted from the mean
arrival read across both levels.
