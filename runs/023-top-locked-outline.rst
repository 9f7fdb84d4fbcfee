============================================
023 Top in the locked outline, four attempts
============================================

The locked limits bound the top's die at 52,000 um2 with a long side 1.52 to
1.68 times the short one. Four arrangements of the specification's section
10.6 were taken from synthesis to the judged global route of the top's flow
(``groute.tcl``), each in a checkout of its own from commit fcf8070 with the
patch beside this record. The tile's sign-off views entered A; B, C and D
rebuilt the tile to GDS and views in their own outline first. D was added
after the review of section 10.6 (design review, O1). Each stage used
3 to 5 threads.

1 Arrangements
==============

All four stand in 176.040 x 295.380 um (51,998.7 um2, 1.678), the one
portrait outline that holds the bank column inside the limits. In A to C the
six banks of each set abut on the south edge with the header store on top of
set 0. In D the banks keep their 4.05 um gaps on the south edge, and the
header store stands at the west edge above tile 0. The tile stack stands on
a 12.15 um south strip.

========  ===============================================  ==============  =======
Attempt   Change                                           Logic strips    North
                                                                           strip
========  ===============================================  ==============  =======
A         tiles of 64.800 x 54.000 um (run 014)            6.50 um         31.5 um
B         tiles of 61.776 x 56.700 um, the same core area  9.52 um         20.8 um
C         as B, with the tile's signals on M2 to M5 and    9.52 um         20.8 um
          its LEF free on M6 but for the supply straps
D         tiles of 63.072 x 55.620 um, channels 5.82 um,   8.23 um         43.2 um
          gapped column, header store MY at the west
          edge, beat copies at density 0.4
========  ===============================================  ==============  =======

The tiles of B, C and D routed without a violation and met setup (+36.4,
+34.4 and +34.3 ps at SS) and hold (+11.1, +11.6 and +12.6 ps at FF). For C, the M6 cover was
taken out of the abstract's obstructions by hand; the supply straps stay as
the tile's pin shapes.

2 Figures
=========

Overflow counts three quarters of each layer's tracks. WNS is the global
route's estimate at SS with ideal clocks, before its repair.

==========================================  =========  =========  =========  =========
Figure                                      A          B          C          D
==========================================  =========  =========  =========  =========
first routes, overflow                      486,986    371,988    384,434    465,711
judged global route, overflow               253,395    154,046    147,616    135,761
M6 usage                                    100.2%     99.5%      69.8%      99.1%
M6 overflow                                 68,337     70,851     69,978     49,990
M7 overflow                                 101,888    42,887     38,395     41,839
die above what detailed routing can fill    69%        63%        50%        68%
tightest spot, share of what detailed       456%       357%       337%       359%
routing can fill
WNS at global route                         -310.6 ps  -155.9 ps  -188.8 ps  -196.0 ps
utilization of the area left (placed)       not run    not run    41.7%      42.4%
==========================================  =========  =========  =========  =========

The router's own summary of C:

.. code-block:: text

   [WARNING GRT-9012] 50% of the die asks for more than detailed routing can
   fill, up to 337% near (74.1, 291.8) um.

Of C's congested gcells, 64% (by overflow) are horizontal edges across the
bank column and 29% vertical edges over the tile columns and logic strips.
The tightest spots of A to C lie over the header store's west half, where
its pins face the fill engine in the north strip. D spreads its overflow:
31% across the bank column, 26% vertical over the tile columns (M7), 22%
horizontal in the 5.82 um channels and 15% vertical in the logic strips,
with the tightest spot in channel 1 (18.2, 126.5 um).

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
height comes from them. With the gaps back (D), the channels
fall to 5.82 um and the return bus, the beat repeaters and the tiles' north
pins overflow them, while the tile columns' M7 and the strips stay over. None
of the four was taken to detailed routing, which run 015 showed fails at
this overflow.

The outline goal stays open with the best figure of D (135,761 tracks at
global route, 42.4% utilization), and the top stays in the frozen outline.
The pictures beside this record are the placements of A to D.

4 Not checked
=============

A and B were not taken through the floorplan check. C and D fail its
orientation item, which wants the header store beside the column, and D its
pin sides item, because the pins of chains 0 and 1 stand on the north edge
beside the store. The landscape
arrangement of section 10.6 was sized, not laid out. The crosstalk cures of
the router were not tried on these outlines; run 017 shows why they are off.
