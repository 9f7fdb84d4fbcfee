===================================================
034 make signoff from a clean checkout, release 1.2
===================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` ran as one command in a
fresh clone of commit 9759e5c, the last commit that a layout or sign-off
input of release 1.2 reads. It rebuilt both levels from synthesis to GDS and
views, ran the sign-off command on the tile and then the top, and ran the
project's own checks. It took 120 minutes beside other runs and ended with
``signoff: 8 passed, 0 failed``. A run of the same command on commit 6451414
(release 1.1), made on the same machine for comparison and not recorded,
gave final DEFs of both levels equal to these byte for byte.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's only open item is the die-area goal (``dss_top:goals:die_area_um2``
in the pending list). The ``record`` item wrote 19 figures of the tile and
22 of the top to ``runs/signoff.csv``, and the file did not change: every
figure equals run 032's.

2 Figures
=========

The figures of run 032 hold unchanged, as listed below.

==========================================  ==================
Figure                                      Run 034
==========================================  ==================
tile setup, sign-off, SS / hold, FF         +41.4 ps / +8.4 ps
top setup, sign-off, SS / hold, FF          +42.9 ps / +4.0 ps
port skew of the clk port registers, SS     33.6 ps
clock slew at registers, TT                 46.3 ps
flat timing, setup SS / hold FF             +38.33 / +0.83 ps
hold cells, clock / route / repair stage    3,383 / 3,985 / 6
cells in the final netlist                  44,665
static drop (estimate), top / tile          1.44% / 0.13%
power (estimate)                            114.5 mW
mutants / control                           100% / 85%
utilization of the area left (placed)       20.0%
router violations / DRC                     0 / 0
==========================================  ==================

The clock stage's latency report gives the groups of the specification's
section 8.6 unchanged (ungated registers 392.5 ps, gated 377.6 ps, clock
gates 284.5 ps, tile clock pins 251.0 ps, SRAM clock pins 379.3 ps and
``hclk`` registers 75.3 ps on average at SS).

3 Hand-off
==========

The top's abstract now gives its supply pins as its 20 VDD and 20 VSS M9
straps, and its M9 obstruction is cut back from them (121 rectangles); the
view reads back with 2,528 pins. The abstract script of the closing commit
rewrote the view from this run's database before the hand-off was built.
