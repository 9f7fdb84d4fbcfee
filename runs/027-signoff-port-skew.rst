================================================
027 make signoff from a clean checkout, second
================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran as one command in a
fresh clone of commit 2d4c33c, which adds the bench's test-mode run and the
clear-value case, the slew margins of run 026 and the repair stage's rounds.
The tile and the top's layout repeated runs 025 and 026 exactly (same tile
views, same repair-stage counts in both rounds). It ended with ``signoff: 7
passed, 1 failed``.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, goals, faults, record
   FAIL  clocks       13 of 16 items passed, 2566 s
           fail port_skew/func/SS/clk: 0.076482 ns (at most 0.04715),
           u_return_bus.u_group2.first_data[125]$_DFF_P_/CLK at 0.291, mean
           0.3675; 391 of 3314 port registers over
   SIGNOFF FAIL dss_top (not signed off): 27 passed; failed: clocks; open:
     goals; not applicable: frozen, antenna, rebuilt, faults, record

Electrical passed, and with it the slew fault of run 025. The top's mutant
check reached 30 of 30 with the test-mode run.

2 Cause of the failure
======================

The port registers of ``clk`` must be clocked within 47 ps (5% of the
period) of their mean arrival. The clock stage had hung the gate of group 2's
first return-bus stage on a tree net that clocked its 128 registers 76 ps
ahead of that mean, where it aimed at 15 ps: one choice from the estimate,
not corrected. The stage now puts a gate back on the net the tree gave it
when its registers land more than 20 ps from their aim (commit ada6200).

3 Figures
=========

==========================================  ==================
Figure                                      Value
==========================================  ==================
setup, sign-off, SS                         +14.9 ps
hold, sign-off, FF                          +1.8 ps
hold cells, clock / route / repair stage    3,081 / 4,451 / 6
hold cells in the final netlist             6,723
cells in the final netlist                  43,992
static drop (estimate)                      1.44%
power (estimate)                            114 mW
clock slew at registers                     35.3 ps
mutants / control                           30 of 30 / 85%
utilization of the area left (placed)       20.0%
==========================================  ==================

The own checks all passed: the reset check, scan shift of every chain of both
levels, flat timing in every corner and mode, and both floorplan checks with
the top's utilization open.

4 Not checked
=============

The route stage inserted 4,451 hold cells against 1,861 in run 025, on a
placement that the slew margins had changed; its cause was not traced.
