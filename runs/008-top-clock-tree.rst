==============================
008 Top clock tree and hold
==============================

This run built the top's clock tree on the database of run 007 and repaired
setup and hold at SS and FF. The clock stage is new (``clock.tcl``). It
takes the SRAM clock pins off the tree, builds the tree with M5 values for
clock wire and a skew limit of 30 ps, hangs each SRAM on the nearest leaf
net of the ungated register tree, reads the constraints again with the tree
built, buffers the ports and repairs.

1 Causes
========

The first tree closed setup but left hold at -46.1 ps (SS) and -43.6 ps (FF),
with -46,219.8 ps of total hold slack. The repair stopped with two messages:

The hold repair found no room in the rows for more hold cells, and the setup
repair did not win back the slack that hold took (``tools/log_excerpts.rst``,
run 008).

The setup repair could not win back what hold took because the worst setup
path could not be mended at all:

.. code-block:: text

   rst_n -> fill_ready   max delay 943, output delay 472, arrival 690.8   -219.8
   rst_n -> hdr_ready                                                     -197.8
   rst_n -> req_ready                                                     -175.9

The RTL now masks the port handshakes with the synchronized reset, so rst_n
reaches these ports through the reset synchronizer's asynchronous clear.
Behind the tree its input delay counted from the mean clock arrival at the
registers (363.6 ps), which leaves only 108 ps for the path.

Of the 2,567 endpoints that missed hold at FF, 1,232 were scan links into
the result queue's gated entries, 471 the request register, 294 the
return-bus first stages and 107 the fill input register. The gated
registers there are clocked 30 to 50 ps after the mean arrival, which the
input budgets and the scan links count from.

2 Changes
=========

* Both mode constraints give rst_n its input delay against the clock edge
  (``-clock clk``) in place of the mean arrival, with the reason written
  beside it. The max delay of one core period and the false hold path from
  rst_n stay as they were, and nothing changes before the tree, where both
  forms are the same.
* Hold repair may use the platform's HB delay cells, which the platform
  bars with the other xp cells. They are barred again after the repair.
* Setup repair and the estimates for long wires use M6 and M7 in every
  stage, as at placement; hold repair at the clock stage uses the platform's
  values, which fit short wires on M2 and M3.
* Only the root nets of the tree take the double-spaced rule, and the clock
  stage aims at 5 ps of hold, the route stage at 10 ps.

3 Results
=========

The figures below are on placement estimates at the end of the clock stage.

==================================  ====================  ====================  ====================
Figure                              First tree            Delay cells freed     Root-only rule
==================================  ====================  ====================  ====================
clk latency (tree builder)          204.9 to 359.2 ps     204.9 to 359.2 ps     217.3 to 375.2 ps
register skew by the timer          66.7 ps               66.7 ps               70.2 ps
worst hold after the tree, SS       not reported          not reported          -95.7 ps
worst setup, SS                     -1.9 ps               +0.5 ps               +28.7 ps
worst hold, SS                      -46.1 ps              +11.6 ps              +14.1 ps
worst hold, FF                      -43.6 ps              +10.0 ps              +6.6 ps
total hold slack                    -46,219.8 ps          0 ps                  0 ps
hold cells added                    2,597                 6,459                 7,444
cell area                           not measured          7,309.6 um2           7,426.3 um2
==================================  ====================  ====================  ====================

The first global route behind the second tree overflowed by 13,993 tracks,
worst at (62.7, 198.4) um inside tile 1, and read -237.1 ps of setup at SS.
That route was stopped before its repair, because ``repair_design`` there
still used the platform's wire values, which had put 125,995 buffers into
the global-route stage of run 007.

4 What is left
==============

The register tree ends 70 ps apart by the timer, and the return-bus first
stages of group 3 at the west end read hold 95.7 ps short behind the tree
before repair, so they stand far from the mean arrival. The check of port
registers against the mean arrival (30 ps on ASAP7) is therefore likely to
fail at sign-off. The SRAMs take the nearest leaf by distance; one of them
(``u_bank_s0_m5``) ends at 500.9 ps, 125 ps after the latest register. A
leaf chosen by its arrival would do better.
