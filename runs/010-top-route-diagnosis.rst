================================
010 Top detailed-route diagnosis
================================

The top was rebuilt from synthesis after the fill engine lost its false
combinational loop, and the detailed-route failure of run 009 was traced in
that run's reports. Two changes followed in the top's flow, and the rebuild
was restarted from the floorplan with them. The tile was not rebuilt, since
make was told to take its LEF, Liberty views and GDS as current. Every layout
run used 8 threads.

The first global route of the new netlist, taken with the committed flow,
reached the same overflow (477,894 tracks in its first pass) and the same
crowding figures as run 009, so run 009 stands as the reference below.

1 Cause
=======

1.1 Violations of run 009
-------------------------

The violations of run 009's ``5_route.drc.rpt`` are classed by the nets
they name in the table below. Clock nets are those marked as clock in the
routed DEF (549 nets). The report names 321,571 of the 323,635 violations.

================================  ==========  =======
Nets named                        Violations  Share
================================  ==========  =======
signal nets only                  310,153     96.4%
signal and clock                  6,860       2.1%
signal and a cell                 3,069       1.0%
signal and VDD or VSS             1,443       0.4%
other                             46          0.0%
================================  ==========  =======

The 172,906 shorts lie on every layer from M2 to M7 (M6 40,280, M7 35,479,
M3 31,884, M5 29,294, M2 19,277, M4 16,692). Supply nets take part in 1,449
violations, nearly all end-of-line and corner spacing on M3 and M4 beside
supply shapes, so the straps are not the cause. The worst nets are line-bus
repeaters that drive two tiles of one column, for example:

.. code-block:: text

   violation type: Short
   	srcs: net:net179434 net:net181274
   	bbox = (65.0770, 134.4640) - (65.7950, 134.4960) on Layer M6

``net181274`` carries ``line_bus[26]`` to tiles 2 and 3 and is named in 495
violations.

The next table places the violations on the floorplan. The edge zones are
the halo and pin lane (3.58 um) beside a tile's spine edge or a bank's pin
edge, between the south edge of tile row 3 and the north edge of tile row 0.

===================================  ==========  =======
Zone                                 Violations  Share
===================================  ==========  =======
logic strip interior (2 x 12.8 um)   163,176     50.7%
beside the tiles' spine edges        41,650      13.0%
over the banks                       32,812      10.2%
beside the banks' pin edges          32,190      10.0%
north and south strips               32,082      10.0%
tile columns and channels            19,661      6.1%
===================================  ==========  =======

Per micron of strip width the interior (6,370) holds as many violations as
the tile edges (5,800) and more than the bank edges (4,500). The failure is
therefore one of track demand across the whole strip, not of pin access at
its edges. Beside tile rows 1 and 2 each strip holds 27,000 to 38,400
violations, beside row 0 about 20,000 and beside row 3 under 5,000.

1.2 Why global routing did not show it
--------------------------------------

The top's global routes used every track of every layer, while the tile
and the platform set aside a quarter for the detailed router. The overflow
of run 009's judged route (3,842 tracks) lay almost entirely at the banks'
pin edges, x 84.9 to 90 um and 114 to 119 um, and the logic strips read as
open. The global router's own estimate of what detailed routing can fill
already said that 43% of the die asked for more, up to 227% near
(85.5, 209.8) um, before the clock tree.

The wires of run 009's routed DEF show the demand. In each 20 um strip,
vertical wire took 61% of the M3 tracks, 62% of M5 and 78% of M7 over the
full height, while M7 over the tile columns took 30%. Each strip carries the
768-bit line bus to the four tiles on its side, the 512-bit fill beat and
the request lanes down the stack, and meets about 1,050 pins on each tile's
spine edge. Horizontal wire across the banks has M6 alone, which was 74%
full over the spine.

1.3 Hold cells in the strips
----------------------------

The routed layout of run 009 held 11,805 HB delay cells (882 um2), about
60% of them in the two strips. Their chains end at scan inputs (4,403), at
flop data inputs (4,196), at the write-data muxes (about 2,600) and at bank
write data (266). The scan links were traced through their hold cells to
the flop that drives them, and the clock net of each flop was read from the
placement:

================================  =======  ==================  ==========
Scan link                         Links    Links with hold     Hold cells
                                           cells
================================  =======  ==================  ==========
both flops on one clock net       4,790    193                 249
flops on different clock nets     2,928    2,761               4,152
================================  =======  ==================  ==========

The snake of each chain ran across the whole die in 5.4 um bands and so
changed clock gate about 2,900 times. The 30 to 50 ps by which the gated
branches arrive after the others then had to be paid in hold cells on
almost every such link.

2 Changes
=========

The following changes were made in the top's flow.

* Global routes at the route and global-route stages set aside 25% of each
  layer's tracks (``route_adjustment`` in ``setup.tcl``), as the tile and
  the platform do. The overflow then falls where the detailed router fails,
  and it is no longer comparable with the figures of runs 007 to 009.
* The scan stitch groups the top's flops by the net at their clock pin
  before the snake. Groups follow one another north to south by their
  centre. On run 009's placement the 7,602 clk flops change clock net 29
  times in this order. The chain lengths are unchanged (1,641 or 1,642
  flops, chain 16 with 133).

Neither change touches the constraints.

3 Results
=========

The committed flow with both changes was run from the floorplan to detailed
routing. A control run then took the same placement through the global
route, clock and route stages in a scratch copy of the flow, with the scan
order kept and the track reserve set to 0, to tell the two changes apart.

The figures of the three runs are listed below, in ps at SS unless marked.
Overflow counts full tracks in run 009 and the control, three quarters of
them in run 010. The share of the die above what detailed routing can fill
is the global router's own estimate and counts alike in all three. Cell
area is counted without taps on the routed layout (behind the tree it was
7,471, 7,680 and 7,642 um2).

========================================  ============  ============  ============
Figure                                    Run 009       Run 010       Control
========================================  ============  ============  ============
first global route, WNS                   -119.2        -123.0        -144.3
first global route, TNS                   -8,886.1      -7,635.8      -7,771.2
first global route, overflow              3,344         159,995       4,410
judged global route, WNS                  0             -62.5         -41.4
judged global route, TNS                  0             -847.7        -68.5
judged global route, overflow             3,842         over 128,184  10,865
judged global route, die over limit       42%           45%           42%
repeaters added on the global routes      0             3,726         5,146
hold ends at the clock stage              4,440         2,345         2,255
hold cells of the clock stage's repair    7,030         4,475         4,238
clock stage, WNS                          +12.3         +11.9         +10.4
clock stage, hold FF                      -14.4         -11.9         -13.8
route stage global route, WNS             -134.8        -93.8         -174.8
route stage global route, TNS             -14,227.9     -5,980.1      -16,531.3
route stage global route, hold FF         -17.6         -16.2         -51.4
route stage global route, overflow        7,434         247,048       18,446
route stage, die over limit (worst spot)  42% (242%)    43% (550%)    43% (526%)
repaired global route, WNS                -104.0        -130.6        -138.9
repaired global route, TNS                -2,383.4      -8,288.7      -4,240.1
repaired global route, hold FF            +1.6          +7.9          -32.7
hold cells at the route stage             4,978         5,151         5,526
HB cells in the routed layout             11,805        8,043         8,169
cell area, um2                            7,939         8,310         8,258
detailed route, violations                323,635       366,019       365,533
detailed route, shorts                    172,906       194,972       197,826
========================================  ============  ============  ============

The new scan order did what it was meant to do. Scan links with hold cells
fell from 2,954 to 250, and their hold cells from 4,401 to 332. The hold
cells of the clock stage fell by 2,555, and the HB cells of the routed
layout by 3,762. The repeaters that the repair on the global routes added
in both new runs took that room back. In run 009 sizing alone had closed
that repair, which began at -119.2 ps; on the new placement it began 4 to
25 ps worse and buffered. The two new runs ended detailed routing within
500 violations of each other, so the track reserve neither helped nor hurt
there. Their violations lie where run 009's did, with more over the banks
(14.1% against 10.2%) and in the channels.

The control run also left the write data of ``u_bank_s1_m1``, driven from
tile 1, 32.7 ps short of hold at FF after the route stage's repair. Run 010
ended that repair with 7.9 ps to spare.

4 Judgement
===========

With the reserve, the global route behind the tree shows 247,048 tracks of
overflow in the strips beside tile rows 0 to 2, in the channel mouths and
over the banks, the places where detailed routing fails. That route should
have been judged unroutable, and run 009's judged route would have been
judged so too. No setting of this flow makes the room that is missing. The
strips need fewer vertical trunks or more width:

* The line bus should be split at the floorplan into one trunk per strip,
  as in attempt 3 of run 011, so that each bit crosses the banks once.
* The beat and line-bus trunks should run on M7 over the tile columns,
  where run 009 used 30% of the tracks, and drop to the tiles' spine-edge
  pins from there.
* The write-data muxes and read-data registers of a set should stay in its
  own strip.

The hold cells left come from data paths into gated registers and into the
banks' write data, which the clock tree still clocks late.

5 Not checked
=============

Neither new run was taken past detailed routing, so there is no final
database, extraction, GDS or sign-off. The judged global-route overflow of
run 010 is a lower bound, because its congestion report stops at 20,000
gcell edges. Each setting was run once, on one placement seed. The
equivalence of the new netlist was not checked. The scan chains of the new
order were flushed afterwards on run 010's routed netlist
(``make scan-shift-top SCAN_TOP_STAGE=5_route``): all 17 chains pass, 16
of 1,641 or 1,642 flops and one of 133. The tile was not rebuilt
and its views were taken as they stood. The control run's files are kept
outside the build tree only.
