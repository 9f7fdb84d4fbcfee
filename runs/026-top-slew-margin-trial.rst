======================================
026 Top with slew margins, trial build
======================================

The top was rebuilt from run 025's synthesis and tile views with the flow of
commit 283704c, which repairs slew and load 15% inside their limits, in a
checkout of its own with 7 threads. The sign-off command then judged its
electrical and slack groups only (``--only electrical,slack``).

1 What happened
===============

The route stage ended without a router violation, but the repair stage found
99 pins over their slew limit on the route stage's SPEF, missed setup by
7.2 ps at SS and hold by 1.6 ps at FF, and took its repair path. Its one
round of repair inserted 231 buffers on 225 nets, repaired three setup ends
and added 6 hold cells, and met setup (+8.2 ps) and hold (+4.1 ps at FF). It
left two nets of return-bus group 0 over their slew limit, detoured to 284
and 199 um of wire.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 738 s
           fail slew/func/SS: 2 pins over; worst _41697_/A 0.5468 ns (at most
           0.32), _41688_/A 0.3499 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 740 s

The repair stage now repairs in rounds until a round leaves no fault, at
most three (commit 2d4c33c). Run again on this route stage's database, its
second round cleared both nets, with setup +8.2 ps and hold +4.1 ps and no
router violation.

2 Extraction and the router's shapes
====================================

The flow's comments held that extraction drops the router's patches from
the database in memory. The final database of this build was loaded, written
as DEF, extracted and written again in one session: the two DEF files were
identical byte for byte, with 124,180 patches each. The comments were
corrected.

3 Figures
=========

==========================================  ==================
Figure                                      Value
==========================================  ==================
hold cells, clock stage                     3,081
route stage, global route overflow, first   315,552 / 3,030
routes / final (run 025: 280,130 / 3,443)
router violations after detailed route      0
repair stage, round 1 / round 2             3 / 0 pins over
                                            their slew limit
==========================================  ==================

4 Not checked
=============

The repaired database of the second round was not taken to sign-off; the
closing build (run 027) repeats the whole flow.
