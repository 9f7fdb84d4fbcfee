==========================================
029 Top with clock gates put back, trials
==========================================

Two trial builds of the top took the flow of run 027 with the clock gates
that miss their aim by over 20 ps put back on the nets the tree gave them,
each from run 027's synthesis and tile views in a checkout of its own. The
sign-off command then judged the clocks, electrical and slack groups of the
second.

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

3 Clock skew at the ports
=========================

The clocks group of trial 2 failed too: one register of the request stage,
behind the gate that drives 471 of them, was clocked 65 ps after the mean of
the port registers at SS, against 47 ps.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 2286 s
           fail port_skew/func/SS/clk: 0.065026 ns (at most 0.04715),
           u_request.request[169]$_DFF_P_/CLK at 0.4273, mean 0.3622; 2 of
           3314 port registers over

The spread comes from inside the request gate's own subtree (its registers
span about 60 ps on the placement's estimate), not from where the gate hangs.
The flow has no check of port skew; it was found only by the sign-off.

4 Repair stage with the test controls
=====================================

The repair stage of commit a157aa8, run again on trial 2's routed database,
counted 3 pins over their slew limit with the case analysis of ``scan_en``
and ``scan_mode`` lifted, and one round left none, with +28.1 ps of setup and
+4.1 ps of hold at FF on the flow's extraction. The sign-off then passed
slack and found one pin over its slew limit, the input of the kept buffer of
``rb_in_data[30]`` at 321.2 ps against 320 ps; ``scan_mode`` was no longer
among them. Clean-checkout runs of
commits ada6200 and 08fa06b were stopped once trial 2 had shown their
faults.
