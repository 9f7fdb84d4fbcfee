====================================================
031 Top with held port wires and port-skew repair
====================================================

Two trial builds of the top started from run 030's synthesis, tile views,
floorplan and placement, in the main checkout. They answer the two items
that failed run 030's sign-off of the top: the port skew of the ``clk``
port registers (65.0 ps at SS against 47.15 ps) and the slew at one port
buffer's input (321.2 ps against 320 ps).

1 Causes read from run 030
==========================

Both were read on run 030's final database with its SPEF, at SS, in scratch
sessions of the layout tool.

* Slew. The thirteen port wires nearest the limit all belong to the first
  return-bus group, whose pins stand at the west edge in the 11.9 um channel
  between two tiles (y = 209 to 220 um). Their buffers sit 12 to 23 um
  inside the channel, and each wire was routed about 150 um: up over the
  tile above on M7, across at the next gap on M6 and back down. The flow
  read 299.5 ps at the worst buffer input, sign-off 321.2 ps. No repair may
  change a wire that a port drives (the resizer says so for 13 drivers).
* Port skew. ``u_request.request[169]`` and ``[374]`` hang on leaf buffers
  72 and 77 um from their driver in the request gate's branch. The leaves'
  input slew of 133 and 118 ps at SS put the registers 49.2 and 36.7 ps
  after the port registers' mean on the flow's extraction; sign-off read
  65.0 ps for the first. At the clock stage, on placement estimates, neither
  register stood out.

2 Changes
=========

* The wires between the ports and their kept buffers are routed first and
  held within 1.25 times their span plus 10 um (the router's settings for
  the top; 2,375 wires from the route stage on).
* The repair stage measures the port registers against their mean on the
  route stage's extraction and moves any register more than 30 ps out, or
  its leaf buffer, to a net of its own branch within 40 um whose pins see at
  most 50 ps of slew; a late register with no such net gets a buffer of its
  own. A move that the next extraction finds worse goes back. Slew is
  counted against 90% of each limit. A database passes through only inside
  both.

3 Trials
========

Trial 1 also moved port registers at the clock stage, aiming at 25 ps from
the mean on placement estimates, with a buffer for early registers too. The
first pass found 130 registers over, moved them, and left 62 over with the
farthest at 43.0 ps against 36.5 before (the new buffers landed other than
estimated, and 127 of 225 moves were put back). The run was stopped in the
route stage. The clock stage now only reports the port skew, and buffers are
kept for late registers.

Trial 2 is the committed flow (commits fea8ca3 and ee73d9d). The clock
stage's database equals run 030's byte for byte; the route stage is the
first that differs. Both new checks were seen to fail on this layout before
the repair: five pins stood over 90% of their slew limit (the worst
``u_tile_0/scan_mode``, 326.9 ps against 318) and three port registers lay
more than 30 ps from their mean (34.2 ps at the most). One repair round
moved three leaf buffers and cleared both.

==========================================  ==================  ==================
Figure (flow's extraction unless named)     Run 030             Trial 2
==========================================  ==================  ==================
route stage, extracted setup SS             not recorded        +51.4 ps
repair stage rounds                         1                   1
port skew before / after repair             49.2 ps / not       34.2 ps / 24.0 ps
                                            checked
pins over 90% of their slew limit           not checked         5 before, 0 after
final setup SS / hold FF                    +28.1 / +4.1 ps     +41.6 / +5.1 ps
hold cells, clock / route / repair stage    3,383 / 2,609 / 4   3,383 / 3,985 / 6
==========================================  ==================  ==================

The route stage added 1,376 more hold cells than in run 030. The held port
wires are straight, so the input paths that the detours had slowed now need
that delay from cells. Counted by the register that each chain of hold
cells in the final DEF ends at, the fill stage's registers have 2,165
(1,465 in run 030), the request stage's 2,089 (1,485) and the return bus's
1,509 (1,431), of 7,378 hold cells (5,544).

4 Sign-off groups of trial 2
============================

``signoff run signoff/dss_top.toml --only timing`` on trial 2's layout, with
run 030's pending list:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 536 s
   FAIL  electrical   13 of 14 items passed, 536 s
           fail pending/slew*: nothing fails under the pending row dss_top:electrical:slew*: remove the row
   PASS  slack        36 of 36 items passed, 538 s
   PASS  corners      11 of 11 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 2260 s
   FAIL  clocks       16 of 17 items passed, 2260 s
           fail pending/port_skew*: nothing fails under the pending row dss_top:clocks:port_skew*: remove the row
   PASS  constrained  19 of 19 items passed, 2261 s
   PASS  sdc          23 of 23 items passed, 2265 s

Port skew 33.6 ps at SS (``u_request.request[172]``), 32.5 ps at TT and
31.8 ps at FF, against 47.15 ps; the worst slew 270 ps at SS
(``output45374/Y``) against 320 ps; setup +42.9 ps at SS and hold +4.0 ps at
FF. Sign-off read the spread 1.40 times the flow's figure after repair (33.6
against 24.0 ps), against 1.32 in run 030. The two pending rows were then
removed (commit dbf5b37).
