===========================================================
016 Top floorplan at LINE_READS = 1: beat copies, bank gaps
===========================================================

Run 015 left the top with 14,878 router violations, in channel 0 over the
tile columns and across the spine. This run judged each change of the
top's floorplan at global route, in a second checkout with its own build
folder, through the committed ``place.tcl`` and ``groute.tcl``: timing-driven
placement (seed 1), repair, and global route with a quarter of each layer's
tracks kept. The tile of run 014 was copied in. Every step used 6 threads.
Each step keeps the ones above it unless marked.

1 Steps
=======

Overflow is that of the first global route after its extra rounds. The share
of the die above what detailed routing can fill, and its worst spot, are the
global router's own estimate. WNS is at SS with ideal clocks, before and
after the two rounds of repair on the global routes.

======================================  ==========  ============  =================
Step                                    Overflow    Die above     WNS first / after
                                                    (worst)       repair, ps
======================================  ==========  ============  =================
committed floorplan (run 015)           35,574      24.4% (148%)  -151.6 / 0
beat copy for each tile column, placed  34,545      25.0%         -254.9 / -107.1
freely (commit f8d31d5)
copies fenced over their columns in     20,341      18.4% (140%)  -121.6 / 0
the north strip (commit 972ab7d)
five gaps of 4.05 um between the        9,847       7.7% (134%)   -38.9 / 0
banks; die 217.350 x 347.760 um
copy flops placed at the x of their     7,060       3.0% (132%)   -18.3 / 0
pins, fences dropped
M7 keeping a tenth of its tracks, not   7,227       7.3% (137%)   -36.0 / 0
a quarter (dropped)
output inverters INVx8, kept with       52          25.4% (143%)  -92.8 / 0
their nets out of repair (commit
c5260d5)
======================================  ==========  ============  =================

2 Reasons
=========

Beat copies. Run 015 traced 53% of the wires named in channel 0 over the
west column to the one beat register. With a copy for each column the beat
can run down over its own column to the four north pins. Placed freely, the
copies went into the logic strips, and the beat ran down the strips beside
the line bus (24.8% of the overflow named in the east strip beside tile row
0). Fenced in a band of the north strip over their column, the copies left
the strips, and the share over the spine grew to 65% of what remained.

Bank gaps. Only M6 crosses a bank. The nets that cross the spine were
counted on the placement: 760 row-pixel nets (write data of the other
column's tiles), 512 line-bus nets, 375 nets of the bank read data of the
far set, 328 beat nets and 384 return-bus nets, about 3,100 in all, against
about 2,540 usable M6 tracks over the six banks. Five gaps of 15 rows, one
between each pair of banks, add M2, M4 and M6 across both columns. The
gaps hold no cells: a hard placement blockage covers each, and the taps
that the row cutting left in them are taken out. The column grows by
20.25 um, and at 1.6:1 the die grows to 217.350 x 347.760 um, which also
widens each logic strip from 20.8 to 27.2 um. After this step 94% of what
the congestion report named lay in channel 0 over the two tile columns.

Copies under their pins. In the fence the copy flops stood in no order, so
a bit's trunk came down at its flop's x and ran along channel 0 to its pin.
Each copy flop now stands in one of 22 rows over its column at the x of the
north pin that it drives, found by a greedy fill of the rows in pin order
(mean offset 0.03 um). The channel still held 95% of the overflow.

M7 reserve. Over tile 0 the beat trunks, the lane fields and cut controls of
the tiles below come to about 760 wires against 0.75 x 950 M7 tracks beside
the straps. Keeping a tenth of M7 instead of a quarter made the overflow
worse (16,876 against 7,198 in the congestion report), so the idea was
dropped: the channel was not fed by a lack of M7.

Kept drivers. The guides of sampled beat nets showed why: each flop has only
QN, a synthesized inverter drives the tiles, and slew repair had put a
repeater for each tile in the channels and the strips (``load_slew`` cells
at x 56 to 70 um in channel 0, against pins at x 21 to 52 um). The beat ran
along the channel between them. The inverter now stands beside its flop as
INVx8, and it and its net are kept from repair: one strong driver is enough
for four tile pins and about 200 um of M7. The overflow fell to 52 tracks,
and the congestion report named 10 gcell edges. The router's estimate of
what detailed routing can fill rose to 25.4%, over the tile columns, where
the trunks now run on M7.

3 Not checked
=============

Each step was run once, on one placement seed, without a clock tree or
detailed routing. The utilization of the area left by tiles, macros and
halos fell to 16.9% (floorplan check on the last step), since the gaps and
the wider die add area that holds no cells. The first full route of this
floorplan is run 017.
