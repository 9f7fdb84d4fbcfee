==============================================
021 Top in the frozen outline, to sign-off
==============================================

The top was built from synthesis to GDS and hand-off views with the flow
of commit 920b17c: the frozen outline with the header store beside the bank
column and 4.05 um bank gaps (run 020), a repeater in each channel for each
beat bit, port buffers kept from repair, a buffer of its own for each macro
clock pin, and the repair stage on the routed database. It was built in a
second checkout with 8 threads and copied into the main build folder, where
the stage stamps matched. The whole sign-off command then ran on it.

1 Steps that led here
=====================

Three builds of this floorplan came before the committed one, each taken
to the final database:

* Repeaters in the channels, return-bus fences at density 0.5: no router
  violation, setup +20.7 ps at SS, hold -8.2 ps at FF. The hold misses were
  on ``rb_in_data`` into the first stage of groups 0 and 1, whose hold cells
  found no room in the fences.
* Fences at density 0.3: the longer fences crowded the channel rows, and
  the detailed router stood at 9,944 violations after five iterations. The
  run was stopped and the density went back to 0.5; the repair stage now
  drops the fences instead.
* The repair stage with a hold margin of 3 ps on a route that met both
  ends (+17.7 ps setup, +4.2 ps hold) padded 711 narrowly met ends and left
  -95.0 ps of setup. The stage now passes such a database through, and
  repairs hold only where it fails. A length repair of the clock nets at
  its default (254 um) left 31 clock pins over 60 ps of slew at TT; the
  macros' clock pins were the cause (section 2).

2 Figures
=========

The figures are in ps at SS unless marked, from the flow's own reports.

==========================================  ==================
Figure                                      Value
==========================================  ==================
top cells at synthesis                      25,539
registers at synthesis                      8,259
die                                         204.714 x 327.510
repair buffers at placement                 1,750 on 1,332 nets
first global route, overflow                2,344
WNS first global route / after repair       -30.0 / 0
clock stage, WNS / hold FF                  +13.5 / +6.5
hold buffers, clock and route stages        4,487 and 3,842
route stage global route, overflow          6,953
route stage after repair, WNS / hold FF     -81.6 / +8.6
detailed route, violations by iteration     9,741, 3,350, 2,527,
                                            1,649, 1,144, 290, 18,
                                            52, 18, 0
final, extracted, setup SS / hold FF        +5.7 / +7.7
register and macro clock pins over 60 ps    0
at TT
utilization of the area left (placed)       19.8%
scan chains                                 16 of 1,672 or 1,673
                                            flops, one of 133
==========================================  ==================

Hung straight on the nearest leaf of the tree, the banks' clock pins
(25 fF each) had taken one leaf to 70 fF across the spine, with 100.5 ps of
slew at ``u_bus.bottom_phase[11]`` at TT. With a BUFx4 beside each macro
clock pin no register or macro clock pin is over 60 ps at TT.

3 Sign-off
==========

The whole sign-off command ran on the final DEF and merged GDS with 10
threads in 45.7 minutes and recorded its figures in ``runs/signoff.csv``
(``--record``). Its verdict and main lines:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dss_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   figures: setup_slack_func_SS_ns=0.012825 hold_slack_func_FF_ns=0.008042
            ir_drop_pct=1.466 clock_slew_ps=47.3 drc_violations=0 router_violations=0
            synth_cells=25518 placed_cells=46831 power_mw=123.96
            mutants_percent=96.7 control_mutants_percent=85.0
            lines_percent=99.88 branches_percent=99.32

The project's own checks on the same layout: the floorplan check passed 8
items with utilization open at 19.8%; the scan shift simulation passed all
17 chains; flat timing across both routed levels, with sign-off's
extraction, passed every corner and mode (setup +14.73 ps at SS, hold
+8.09 ps at FF).

4 Not checked
=============

The macros' timing views are typical only, so every figure that involves a
bank or the header store is an estimate. The tile was not rebuilt for this
run; its sign-off is run 014.
