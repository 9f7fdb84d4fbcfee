=============================================
025 make signoff from a clean checkout, first
=============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command in a
fresh clone of commit fcf8070: the frozen outline, the clock gates and SRAM
clock pins moved after the tree (run 022, trial 4), the scan pins of each
clock chain beside its tile row, and the repair stage that reads the route
stage's SPEF. It rebuilt both levels from synthesis to GDS and views, ran the
sign-off command on the tile and then the top, and ran the project's own
checks after them. It took 93 minutes, the top's layout 9 minutes of it, and
ended with ``signoff: 7 passed, 1 failed``.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   FAIL  electrical   11 of 13 items passed, 820 s
           fail slew/func/SS: 2 pins over; worst u_tile_2/lane_fields[34]
           0.3351 ns (at most 0.3198), u_tile_3/lane_fields[29] 0.3318 ns
           (at most 0.3199)
   SIGNOFF FAIL dss_top (not signed off): 27 passed; failed: electrical;
     open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The outline goal stood open on its pending row. The tile's views were
identical to those in the main build folder (LEF and Liberty at SS and FF),
so its layout repeats from the committed sources.

2 Figures
=========

==========================================  ================  ================
Figure                                      Run 021           This run
==========================================  ================  ================
setup, sign-off, SS                         +12.8 ps          +1.3 ps
hold, sign-off, FF                          +8.0 ps           +3.2 ps
hold cells, clock stage and route stage     4,487 and 3,842   3,551 and 1,861
cells in the final netlist                  46,831            43,037
clock latency at SS, mean                   374 ps            403 ps
static drop (estimate)                      1.47%             1.46%
power (estimate)                            124 mW            124 mW
router violations / DRC                     0 / 0             0 / 0
mutants / control                           29 of 30 / 17/20  29 of 30 / 17/20
==========================================  ================  ================

3 Cause of the failure
======================

The two lane-field nets run down the tile columns from the top's registers to
the far tiles. The flow's own extraction put the worse pin at 303 ps, inside
the tile's 320 ps limit, while sign-off's put it at 335 ps, about 10% higher.
The repair stage passed the database through, because it saw no fault. The
flow now repairs slew and load 15% inside their limits, and the repair stage
also takes its repair path on slew or load violations (commit 283704c).

4 Own checks
============

The four-state reset check, scan shift through every chain of both levels
and both floorplan checks passed, the top's with its utilization open at
19.9%. Flat timing across both routed levels met every corner and mode, with
+5.66 ps of setup at SS and +1.84 ps of hold at FF.
