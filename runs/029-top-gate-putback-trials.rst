==========================================
029 Top with clock gates put back, trials
==========================================

Two trial builds of the top took the flow of run 027 with the clock gates
that miss their aim by over 20 ps put back on the nets the tree gave them,
each from run 027's synthesis and tile views in a checkout of its own. The
sign-off command then judged the clocks, electrical and slack groups of the
second. A clean-checkout ``make signoff`` of commit ada6200, which holds the
second trial's flow, was stopped in the tile's sign-off once the trial had
failed.

1 Figures
=========

==========================================  ==================  ==================
Figure                                      Trial 1, route      Trial 2, route
                                            hold margin 10 ps   hold margin 5 ps
==========================================  ==================  ==================
gates put back by the clock stage           8                   8
hold cells, clock stage / route stage       3,383 / 2,188       3,383 / 2,609
detailed route                              1,487 violations    0 violations
                                            after 5 rounds
                                            (stopped)
repair stage                                not reached         1 round: +15.8 ps
                                                                setup, +4.1 ps hold
                                                                at FF, no fault
==========================================  ==================  ==================

Trial 1's route stage then stopped: extraction refuses a layout with router
faults, and the stage's database was deleted with it. The route stage now
hands the repair stage no SPEF in that case (commit ada6200).

2 Sign-off of trial 2
=====================

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 554 s
           fail slew/func/SS: 4 pins over; worst u_tile_0/scan_mode 0.3579 ns
           (at most 0.318), u_return_bus.u_group0.u_first_gate.u_icg/SE
           0.3271 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 555 s
           fail setup/func/SS: -0.005142 ns (at least 0), rb_in_data[109] to
           u_return_bus.u_group0.first_data[109]$_DFF_P_/D

Two gaps between the flow's timer and the sign-off's caused both. The
``scan_mode`` net is held at 0 by case analysis, so the flow's timer gives it
no slew and its repairs after placement never buffer it; the sign-off judges
its slew all the same. The port path met setup by 15.8 ps on the flow's
extraction and missed by 5.1 ps on the sign-off's. The repair stage now
buffers the nets of case ports too, aims 25 ps past zero for setup and
passes a database through only with 20 ps of setup on the flow's extraction
(commit 08fa06b).

3 Not checked
=============

The clocks group of trial 2 was not read before this record was written;
the closing run (run 030) judges the same clock tree.
