==========================================
019 Top in the frozen outline: bank gaps
==========================================

The floorplan of run 017 had grown the die to 217.350 x 347.760 um, away
from the outline fixed at RTL freeze (204.714 x 327.510 um). The frozen
outline was tried again with the bank gaps kept. The set 0 column then has
no room for the header store on top, so the store stands R0 in the north
strip over the west logic strip, a halo and a pin lane (3.58 um) clear of the
column's edge, and the column stands on the south strip. Each layout was
judged at global route, in a second checkout with its own build folder, with
the committed placement and global route scripts and 6 threads.

=======================================  ============  ============  ==============
Figure                                   Gaps 4.05 um  Gaps 8.37 um  Run 017 (wide)
=======================================  ============  ============  ==============
logic strips                             20.837 um     20.837 um     27.155 um
first global route, overflow             2,615         3,789         350
die above what detailed routing can      11.9% (128%)  9.9% (138%)   1.0% (110%)
fill (worst spot)
judged congestion report, total          2,971         1,124         not counted
WNS first global route / after repair    -124.6 / 0    -115.0 / 0    -86.2 / 0
=======================================  ============  ============  ==============

With 4.05 um gaps, half of the judged overflow lay across the spine beside
tile rows 1 and 2 and a third in the logic strips. The 8.37 um gaps took
all the height that the outline leaves and cleared the spine, but bank
s0_m0 then reached up beside the header store, and the north end of the
west strip held 62% of the overflow, around the store and the bank's upper
pins. The gaps are therefore sized to end below the store's lower edge,
which gives 4.05 um. That layout was taken through detailed routing (run
020).
