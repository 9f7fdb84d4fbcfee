======================================================
018 Top with the reset bypass as cells, and its repair
======================================================

The top of run 017 was built again from synthesis after the reset
synchronizer's bypass became library cells (commit 16b4d92), on the same
wide floorplan (217.350 x 347.760 um), and taken through the new repair
stage on the routed database (``eco.tcl``), fill, extraction and GDS. A
sign-off run followed on this layout before the outline went back to the
frozen one (run 020). Every layout stage used 8 threads, the sign-off 6.

1 Figures
=========

The figures are in ps. "Route stage" is on global routes after that stage's
repair; the repair stage and the final database are on extracted wires.

======================================  ============  ============
Figure                                  SS setup      FF hold
======================================  ============  ============
route stage after repair                +9.7          +9.9
extracted, before the repair stage      -70.3         +7.2
after the repair stage (final)          +15.6         +9.5
======================================  ============  ============

The detailed router went 9,483, 3,647, 2,702, 1,927, 258, 20, 20, 1, 7, 1
and 1. The repair stage resized 167 cells and added 172 hold buffers. It
took the wires off net ``_11051_`` and routed it again, and the same
spacing fault came back at the corner of bank s0_m0 under the header store.

2 Sign-off on this layout
=========================

The sign-off command ran on the final DEF and merged GDS. Its first items,
in the order they ended:

.. code-block:: text

   FAIL  structure    7 of 8 items passed
         fail pending/drivers: nothing fails under the pending row dss_top:structure:drivers: remove the row
   PASS  equiv        6 of 6 items passed
   PASS  bench        13 of 13 items passed
   FAIL  crossings    11 of 12 items passed
         fail pending/reset/rst_n: nothing fails under the pending row dss_top:crossings:reset/rst_n: remove the row
   FAIL  gatesim      0 of 18 items passed
         fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR 0.943 ns cycle 1:
              result beat with tag ffff and no request outstanding
   FAIL  rtl          7 of 9 items passed
         fail pending/registers: nothing fails under the pending row dss_top:rtl:registers: remove the row
         fail pending/loops: nothing fails under the pending row dss_top:rtl:loops: remove the row
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row dss_top:lvs: remove the row

The structure, reset-crossing, register and loop items of the earlier
pending list no longer fail. The gate-level runs start every flop at one.
With the reset synchronized on both edges the result port is undefined until
the second edge that samples rst_n low, and the bench's own copy of the
synchronizer also started at one, so it took ``res_valid`` in cycle 1 as a
result. The bench now starts its copy in reset and keeps ``res_ready`` low
until the core has first left reset (commit 1fe816c).

3 Not checked
=============

The later items of this sign-off run were not used: the outline went back to
the frozen one, and the whole sign-off was run on that layout (run 021).
