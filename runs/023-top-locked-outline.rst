=============================================
023 Top in the locked outline, three attempts
=============================================

The locked limits bound the top's die at 52,000 um2 with a long side 1.52 to
1.68 times the short one. Three arrangements of the specification's section
10.6 were taken from synthesis to the judged global route of the top's flow
(``groute.tcl``), each in a checkout of its own from commit fcf8070 with the
patch beside this record. The tile's sign-off views entered A; B and C
rebuilt the tile to GDS and views in their own outline first. Each stage used
3 to 5 threads.

1 Arrangements
==============

All three stand in 176.040 x 295.380 um (51,998.7 um2, 1.678), the one
portrait outline that holds the bank column inside the limits. The six banks
of each set abut on the south edge with the header store on top of set 0,
and the tile stack stands on a 12.15 um south strip.

========  ===============================================  ==============  =======
Attempt   Change                                           Logic strips    North
                                                                           strip
========  ===============================================  ==============  =======
A         tiles of 64.800 x 54.000 um (run 014)            6.50 um         31.5 um
B         tiles of 61.776 x 56.700 um, the same core area  9.52 um         20.8 um
C         as B, with the tile's signals on M2 to M5 and    9.52 um         20.8 um
          its LEF free on M6 but for the supply straps
========  ===============================================  ==============  =======

The tiles of B and C routed without a violation and met setup (+36.4 and
+34.4 ps at SS) and hold (+11.1 and +11.6 ps at FF). For C, the M6 cover was
taken out of the abstract's obstructions by hand; the supply straps stay as
the tile's pin shapes.

2 Figures
=========

Overflow counts three quarters of each layer's tracks. WNS is the global
route's estimate at SS with ideal clocks, before its repair.

==========================================  ==========  ==========  ==========
Figure                                      A           B           C
==========================================  ==========  ==========  ==========
first routes, overflow                      486,986     371,988     384,434
judged global route, overflow               253,395     154,046     147,616
M6 resource / usage                         379,712 /   379,203 /   737,623 /
                                            100.2%      99.5%       69.8%
M6 overflow                                 68,337      70,851      69,978
M7 overflow                                 101,888     42,887      38,395
die above what detailed routing can fill    69%         63%         50%
tightest spot                               456% at     357% at     337% at
                                            (71.8,      (71.8,      (74.1,
                                            270.2)      291.8)      291.8)
WNS at global route                         -310.6 ps   -155.9 ps   -188.8 ps
utilization of the area left (placed)       not run     not run     41.7%
==========================================  ==========  ==========  ==========

The router's own summary of C:

.. code-block:: text

   [WARNING GRT-9012] 50% of the die asks for more than detailed routing can
   fill, up to 337% near (74.1, 291.8) um.

Of C's congested gcells, 64% (by overflow) are horizontal edges across the
bank column and 29% vertical edges over the tile columns and logic strips.
The tightest spots of all three lie over the header store's west half, where
its pins face the fill engine in the north strip.

3 Cause
=======

Without gaps between the banks, every wire that crosses the spine has only
M6 over the banks and the header store: about 2,750 wires against about
2,970 usable tracks (specification, section 10.6), 93% of them before any
wire of the macros' own pins or of the logic strips' cells takes one. C doubled the M6 tracks
of the die by opening the tiles, but the tiles lie beside the spine, not
across it, so C's overflow stays at the bank column. Taller tiles (B) widen
the logic strips and cut the vertical overflow, but they leave the north
strip 20.8 um high, about what the fill beat alone needs. Gaps would make
the column taller than the locked outline allows, and the frozen outline's
height comes from them. None of the three was taken to detailed routing,
which run 015 showed fails at this overflow.

The outline goal stays open with the best figure of C (147,616 tracks at
global route, 41.7% utilization), and the top stays in the frozen outline.
The pictures beside this record are the placements of A, B and C.

4 Not checked
=============

A and B were not taken through the floorplan check. The landscape
arrangement of section 10.6 was sized, not laid out. The crosstalk cures of
the router were not tried on these outlines; run 017 shows why they are off.
