==============================================
033 Top in the locked outline, landscape trial
==============================================

The fifth attempt at the locked outline lays the top out in the landscape
arrangement of the specification's section 10.7: two tile rows of four with
a row of banks between them, in place of the bank column that the four
attempts of run 023 kept. It was taken from synthesis to the judged global
route (``groute.tcl``) in nine trials. The patch beside this record holds
the arrangement as it stood after the last trial and applies to commit
9759e5c; the router settings of the trials are in the tool folder
(``tools/landscape_hooks.patch``). Each trial used 7 to 10 threads.

1 Arrangement
=============

The trials keep the tiles of 64.800 x 54.000 um, with the tile's bank-side
signals (line bus, row pixels, lane result, first deltas, row bases and the
beat, 1,173 pins on M3 and M5) on its south edge and the lane fields, cut
controls, test and reset (92 pins on M5) on its north edge. The tile routes
on M2 to M5, and its abstract leaves M6 free but for its supply straps.
Tile k stands R0 in the north row and tile k+4 MX below it. The bank pairs
face each other across 9.2 um gaps in the bank row, and the header store
stands between pairs 2 and 3. The RTL of the trials keeps four copies of
the fill beat, one for each tile column, each in a band of the north strip
over its column.

2 Figures
=========

Overflow counts three quarters of each layer's tracks, at the first global
route of the stage. The router's own reading, taken after the stage's two
rounds of repair, gives the share of the die that asks for more than
detailed routing can fill, the tightest spot and the tracks beyond 115%.
WNS is the stage's estimate at SS with ideal clocks, before and after its
repair.

=====  ======================================  =========  ==================  ==================
Trial  Change                                  Overflow   Router's reading    WNS ps
=====  ======================================  =========  ==================  ==================
base   section 10.7 as reviewed, 282.096 x     83,508     41%, 142%, 18,209   -312.7, -32.6
       184.140 um, return bus below the bank
       row with shared stage fences
A      base, placement density 0.45 and        86,894     40%, 146%, 20,974   -239.9, -62.6
       routability-driven placement
B      A, beat bands sized with their          96,186     43%, 157%, 23,177   -225.6, -64.6
       drivers, south strip 7 um
D      base, fill inputs and return bus held   73,159     39%, 143%, 13,365   -193.6, -33.7
       to M6 and M7
E      D, return-bus stages beside their pins  289,239    43%, 403%, 188,487  -205.0, -156.3
       over the south tiles (289.116 x
       179.820 um), top M6 straps every
       10.8 um, row prefix fenced by the bank
       row
F      E without the prefix fence              71,648     35%, 144%, 10,503   -282.2, -113.9
G      F with inner strips of 1.08 um          118,023    48%, 158%, 27,993   -167.5, -77.8
H      F with the tile's M6 straps every       56,912     29%, 145%, 7,466    -211.5, -13.3
       10.8 um
I      H with the tile's M6 straps and the     48,387     25%, 146%, 6,430    -234.8, -57.3
       top's M7 straps every 21.6 um
=====  ======================================  =========  ==================  ==================

For comparison, the frozen outline's stage (run 034, as run 032) reads 968
tracks of overflow, with 28% of the die over what detailed routing can fill
and 38,006 tracks beyond 115%.

The overflow of I, the last and best trial, by layer is listed below.

=======  =========  =========  ======  =========
Layer    Tracks     Demand     Usage   Overflow
=======  =========  =========  ======  =========
M2       332,834    203,362    61.1%   7,338
M3       512,121    296,728    57.9%   344
M4       380,107    257,362    67.7%   8,019
M5       585,022    351,707    60.1%   254
M6       858,932    748,462    87.1%   23,028
M7       917,386    671,221    73.2%   9,404
=======  =========  =========  ======  =========

The floorplan check of the placement of H, which I shares, passes every item
but utilization, which reads 48.6% (within its band) and fails only because
the pending list holds it. The die of H and I is 289.116 x 179.820 um,
51,988.8 um2, 1.608:1.

3 Cause
=======

The die has room for the cells but not for the wires along it. Over the
tiles and the banks only M6 runs east-west, and the landscape puts the
three long buses on that axis: the fill inputs to the four beat copies
(512 wires across three column pitches, 208 um), the line bus (384 along the
bank row) and the return bus (513 across the die). The stage's wires are
1.42 m long against 1.19 m in the frozen outline, and M6 carries twice the
wire (363 mm against 190 mm). In I, the horizontal layers carry 77% of the
tracks that global routing may use after the quarter it leaves to detailed
routing, and the vertical layers 66%, so even a perfect spread would leave
the horizontal layers little room, and the buses gather in the bands beside
the blocks.

Each trial moved the congestion rather than removing it. The base put the
fill inputs and the return bus into the north and south strips and left M6
over the tiles almost free; D held them to M6 and M7, and they then climbed
to the tiles' M6 on M7 over the north tiles, where the beat already takes
512 tracks of each column. F moved the return bus over the south tiles and
cleared the south strip, and the north strip, 14.8 um high in that outline,
became the tightest band. H and I opened M6 and M7 over the tiles by
thinning the straps, and left the line bus in the bank row and the beat and
fill jogs over the north tiles as the largest overflow. A lower placement density (A, B), thinner inner strips
(G) and the row prefix beside the bank row (E) made it worse: the prefix's
logic stayed by the fill engine, and its registers pulled 72,000 tracks of
vertical overflow over the north tiles.

The overflow fell by 42% over the trials, but I still stands 50 times above
the frozen outline's, and the largest cuts left (the beat, the line bus and
the fill inputs) are set by the arrangement itself. None of the
trials was taken to detailed routing, which run 015 showed fails at this
overflow, and the top stays in the frozen outline (specification, section
10.7).

4 Tile and RTL
==============

The tile with its bank-side pins on the south edge and the beat on the north
edge went through the sign-off command at -j 6: 26 items passed, and the
``record`` item failed on power (1.54 mW against 1.58 mW recorded for
release 1.1, 2.6% apart), with setup +27.5 ps at SS and hold +9.8 ps at FF.
The final pin split (the beat on the bank edge) passed the tile's floorplan
check and flow but was not signed off, and the sparser straps of H and I
were not signed off nor judged for drop at either level. The RTL
with four beat copies passed the sign-off command's lock, design, bench,
coverage and mutants items; the three control mutants of release 1.1
survive as before. The top's equivalence proof was not run on it.

5 Not checked
=============

No trial reached the clock stage, so port skew, hold cells and the clock
groups of the arrangement were not measured. The bump lattice and grid of
the new outline were built by the floorplan stage but not judged for drop.
The pictures beside this record are the placements of the base
(``as-specified.png``) and of I (``best.png``).
