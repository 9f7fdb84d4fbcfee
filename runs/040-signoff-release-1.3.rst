=============================
040 Sign-off of release 1.3
=============================

Release 1.3 takes the tile laid out under the router's coupling model (the
flow of run 036 with hold margins of 6 and 10 ps) and the top laid out by
its plain flow on that tile, both with the port budgets set per corner (run
038). The run is one ``make signoff`` from a clean checkout of commit
4f95ca4 with 7 threads::

   make signoff THREADS=7 SIGNOFF_FLAGS=--record

1 First build
=============

A first ``make signoff`` from a clean checkout of commit b8a53c7, before
the last flow fix, built the same tile and a top that the sign-off failed on
clock slew:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2652 s
           fail slew/func/TT: 91.978 ps (at most 60), u_request.request[317]$_DFF_P_/CLK; 50 of 8259 pins over
   SIGNOFF FAIL dss_top (not signed off): 27 passed; failed: clocks; open: goals

The top's clock tree of this build reaches its port registers about 55 ps
later than release 1.2's (447 against 392 ps at SS on the clock stage's
estimates, one level deeper), and 74 port registers came more than 30 ps
from their mean after the route. The repair stage's first round moved 47
of them onto one leaf net, which then drove 65 clock pins and gave them
92 ps of slew at TT; the stage judges its moves only on the next
extraction. The make run was stopped after the top's sign-off, so the
project's own checks did not run on this build.

A net now takes at most a fixed number of moves a round. Three trial builds
of the repair stage, on the same route stage, were judged by the sign-off's
slack, electrical and clock checks:

=====================  ===============  =================  ==========================
Moves a net takes      Spread after     Clock slew at TT   Sign-off
a round, rounds        repair (flow)    (flow's own)
=====================  ===============  =================  ==========================
unlimited, 3           29.9 ps          93.9 ps            clocks fail (first build)
8, 3                   46.2 ps          61.0 ps            slack fails, hold -0.4 ps;
                                                           clocks stopped unfinished
8, 5                   28.3 ps          61.0 ps            slack fails, hold -1.8 ps;
                                                           clocks stopped unfinished
16, 3                  29.9 ps          61.0 ps            slack, electrical and
                                                           clocks pass
=====================  ===============  =================  ==========================

The 61.0 ps pins are two clock gates of the result stage, which the
sign-off's clock slew limit does not count among the register pins.
Commit 4f95ca4 keeps 16 moves a round.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   RESET CHECK PASS
   SCAN SHIFT PASS                                (tile, then top)
   FAIL flat timing FF func: negative slack (ps)  (and FF shift; SS and TT pass)
   FAIL crosstalk timing dss_top SS func: negative slack in state coupled: setup scan -40.45 ps (1 endpoints); ...
   FAIL case: no hold buffer on the worst hold path to window_prev[330]$_DFF_P_/SI
   8 passed, 0 failed, 1 open                     (top floorplan check; the tile's passes)
   signoff: 7 passed, 3 failed

The final DEFs of both levels are byte-equal to those of the trial builds
(the tile to the first build's, the top to the trial of 16 moves). The
sign-off's worst hold at FF is +0.44 ps, from ``fill_data[291]`` to
``beat_copy[803]``; flat timing reads the same path at -4.72 ps (51.1 ps in
all at FF), since in the flat hierarchy the port budgets' reference register
is taken among the tiles' registers too. The top's scan shift, reset and
floorplan checks pass; the crosstalk check fails on the top and the flat
hierarchy, with the figures of the specification, section 17.4.

Two scripts were mended after the run, neither of which a layout stage
reads. The crosstalk check's failing case found no hold buffer on the new
tile's worst hold path under the model; it now takes the worst of the 200
worst paths that has hold buffers (commit 7868ad1), and on this build it
removes the hold buffers before ``window_cur[349]`` and the check then fails
as it must (hold -0.21 ps). The hand-off read back its written constraints
through the per-corner budget step, which stopped on constraints that name
their own reference registers (commit f5d1930). Both levels were then
rebuilt in the same checkout from commit f5d1930, and their final DEFs, GDS,
netlists and views equal this run's byte for byte.

3 Against release 1.2
=====================

The figures of release 1.2 are run 034's (sign-off) and run 038's (coupling
model); those of release 1.3 are this run's.

====================================  =================  ===================
Figure                                Release 1.2        Release 1.3
====================================  =================  ===================
tile cells, final netlist             13,219             13,773
tile hold cells, clock / route stage  1,773 / 561        1,825 / 812
tile setup SS / hold FF, sign-off     +41.4 / +8.4 ps    +77.8 / +9.9 ps
tile under the model                  -14.0 / -2.8 ps    +37.5 / +8.4 ps
tile cell area, sign-off              1,962.6 um2        2,024.7 um2
tile power / static drop              1.582 mW / 0.134%  1.596 mW / 0.237%
tile wire length                      70,694 um          73,458 um
top cells, final netlist              44,665             42,196
top hold cells, clock/route/repair    3,383 / 3,985 / 6  3,180 / 2,299 / 136
top repair buffers / port buffers     5,042 / 2,378      4,241 / 2,391
top clock buffers and gates           627                548
top setup SS / hold FF, sign-off      +42.9 / +4.0 ps    +55.5 / +0.4 ps
top port skew SS / clock slew TT      33.6 / 46.3 ps     29.7 / 45.2 ps
top under the model                   -212.0 / -42.7 ps  -172.8 / -30.2 ps
flat timing, setup SS / hold FF       +38.33 / +0.83 ps  +55.02 / -4.72 ps
flat under the model                  -210.0 / -41.6 ps  -199.4 / -32.5 ps
top cell area, sign-off               6,640.6 um2        6,535.1 um2
top power / static drop               114.5 mW / 1.44%   114.3 mW / 1.44%
top wire length                       1,231,017 um       1,289,277 um
router violations / DRC               0 / 0              0 / 0
====================================  =================  ===================

4 Not checked
=============

The sign-off command models no coupling; the figures under the model are
the router's, on its own extraction. The top's longer clock tree was not
analysed further. SRAM figures rest on typical-only views.
