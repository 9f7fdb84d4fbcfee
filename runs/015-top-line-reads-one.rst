=====================================================
015 Top at LINE_READS = 1 on the committed floorplan
=====================================================

The top was synthesized at ``LINE_READS`` = 1 with the synchronized core
reset (commits 3559244 and 739f0b4) and the tile of run 014, and taken from
the floorplan through detailed routing with the flow of run 010 unchanged:
logic strips sized by the outline's aspect, one beat register beside the
spine for all eight tiles, a quarter of each layer's tracks kept from the
global routes. Every layout stage used 8 threads.

1 Figures
=========

The run 010 column is copied from its record; its overflow counts three
quarters of the tracks, as here.

==========================================  ==================  ==================
Figure                                      Run 010             This run
==========================================  ==================  ==================
top cells at synthesis                      22,365 (RTL then)   22,327
registers at synthesis                      7,680               7,363
die                                         204.714 x 327.510   204.714 x 327.510
logic strips                                19.973 um           20.837 um
first global route, overflow after its      159,995             35,574
extra rounds
die above what detailed routing can         45%                 24.4% (148%)
fill, first route (worst spot)
WNS, first global route / after repair      -123.0 / -62.5 ps   -151.6 / 0 ps
clock stage, WNS and hold FF                +11.9 / -11.9 ps    +0.3 / -37.5 ps
route stage global route, overflow          247,048             76,730
route stage, die above limit (worst)        43% (550%)          27.1% (292%)
route stage after repair, WNS / hold FF     -130.6 / +7.9 ps    -138.4 / +7.8 ps
detailed route, violations after the        366,019             59,038
first iteration
detailed route, at the end                  stopped             14,878 after 10
                                                                rounds; the router
                                                                rests
==========================================  ==================  ==================

The detailed router's count went 59,038, 39,415, 30,589, 22,467, 14,883,
9,499, then up to 21,257 as it widened its repairs, and ended at 14,878.

2 Where it failed
=================

The violations of the last iteration (``5_route.drc.rpt``, 14,878 listed)
were placed on the floorplan by the tile and bank outlines of the run's
floorplan log:

===================================  ==========
Zone                                 Violations
===================================  ==========
channel 0 over the west tile column  5,436
channel 0 over the east tile column  3,878
channel 0 in the west strip          1,418
channel 0 in the east strip          931
spine beside tile row 1              702
spine beside tile row 0              423
all others                           2,090
===================================  ==========

The judged global route had told the same. Grouped by region and by the
register that drives each net named in the congestion report (traced back
through buffers and inverters), the overflow lay across the spine beside
tile rows 1 and 2 (24%: line bus, bank read data of the far set, write data
of the other column's tiles, return group 1, result data) and along channel
0 over both tile columns (29%). Of the wires named in channel 0 over the
west column, 53% were beat bits from ``u_fill.fir_data``, 26% return group 0
and 13% lane fields. The one beat register stood beside the spine, so each
beat bit ran across the channels to the north pins of all eight tiles. The
strips beside tile rows 0 and 1 held most of the rest, vertical wire of the
line bus and the beat.

3 What followed
===============

Halving the bus took the first global route's overflow from 159,995 to
35,574 tracks and the detailed router from more than 360,000 violations to
a count that fell, but the layout did not close. The beat and the spine
crossings were then worked on at global route (run 016).
