===================================================
011 Top floorplan study: utilization against outline
===================================================

The top was floorplanned again in a separate checkout of commit 3da4527. The
aim was 46% utilization of the area left by tiles, macros and halos at an
outline of 1.6:1. Every attempt was taken through the committed
``place.tcl`` and ``groute.tcl`` unchanged. Those run timing-driven global
placement, repair with M6 and M7 estimates and setup repair without
buffering, and then global route. Synthesis was not rerun. The top netlist
and the tile views (LEF and SS, TT and FF Liberty) were copied from the main
build, and the netlist's input stamp matched the clone. Each run used 8
threads, one run at a time.

1 Reference
===========

The tile views had been written again shortly before the copy, so the
committed floorplan was run once more on the same inputs. That run is the
reference for the attempts. The recorded run 002 figures are listed beside
it.

===================================  ==================  ==================
Figure                               Run 002 (recorded)  Reference rerun
===================================  ==================  ==================
die                                  204.714 x 327.510   204.714 x 327.510
worst setup slack, placed            +78.8 ps            +75.1 ps
worst setup slack, global route      -156.4 ps           -91.2 ps
total negative slack, global route   -15,773.7 ps        -6,153.7 ps
global-route overflow                6,679               7,512
utilization                          23.9%               23.9%
===================================  ==================  ==================

2 Outline and strip widths
==========================

Attempt 1 derives the outline as follows. The tile stack is 3 x 67.008 +
55.080 = 256.104 um. The row pitch is 55.08 + 12 um rounded down to the
0.192 um block grid, which gives channels of 11.928 um. The stack starts at
12.288 um, the south strip rounded up to that grid.

The header store (8.36 x 42.0 um) is turned R90 and placed against the north
edge over the spine, with its pins facing south. Its x is set so that the
pins fall on M5 tracks. Across the store only M6 is free, 8.36 um x 15.6 x
0.7 = 91 usable tracks. The rest of the 512-bit beat then needs (512 - 91) /
25.5 = 16.5 um of M4 and M6 beside the store, so the north strip is 24.9 um,
drawn as 93 rows (25.11 um).

This gives a height of 12.288 + 256.104 + 25.11 = 293.502 um, which rounds up
to 293.760 um on the row grid. At 1.6:1 the width is 183.600 um, so each
logic strip is (183.6 - 2 x 65.664 - 2 x 16.72) / 2 = 9.416 um, of which
7.26 um is left between the halos.

The two targets fix the strips on their own. The tiles, macros and halos
cover 39,385 um2. For 46% of about 6,240 um2 of cells and taps, the die must
be 39,385 + 13,560 = 52,945 um2. At 1.6:1 that is 181.9 x 291.1 um, which
leaves logic strips of 8.6 um. Moving area between the north strip, the
south strip and the channels does not change this width.

3 Attempts
==========

Attempt 1 changed the outline only, as derived above. The banks keep set 0
R0 and set 1 MY back to back, and the column is centred on the stack. The
header store gets its own power grid. Its M4 supply pins now run
vertically, beside the M5 straps, so they are reached from the M6 straps
through M4 to M6 via stacks (110 per net). The floorplan check was changed
to accept the store in the north strip over the spine. It still finds a
turned bank (``check-floorplan-top-cases`` passed).

Attempt 2 also opened the 32 um of each channel next to the spine to
placement. In attempt 1 the logic strips were 69% and 81% full. The
write-data muxes of one set had been pushed into the other strip, which
added crossings over the macro columns. The open channel ends add about 570
um2 a side at the placement density.

Attempt 3 also split every line-bus bit at the floorplan. One BUFx4f, kept
from removal, drives the four tiles across the spine. In attempt 2 the two
tiles of a row (52 um apart across the spine) were closer than the next row
on the same side (67 um away). Repair therefore clustered the loads by row,
and each bit crossed the macro columns about four times. Nets crossing the
columns fell from 5,655 to 2,992, and line-bus segments among them from
2,984 to 136. Each bit then runs two vertical trunks, one per strip, and the
strips ran out of vertical tracks.

The figures of each attempt are listed below. Placed figures are at SS with
ideal clocks. Global-route figures come from the session's estimate on the
global routes.

==============================  ============  ============  ============  ============
Figure                          Reference     Attempt 1     Attempt 2     Attempt 3
==============================  ============  ============  ============  ============
die, um                         204.714 x     183.600 x     183.600 x     183.600 x
                                327.510       293.760       293.760       293.760
aspect                          1.600         1.600         1.600         1.600
logic strip, um                 19.973        9.416         9.416         9.416
cell area after repair, um2     6,410.7       6,398.0       6,096.1       5,968.8
buffers from repair_design      11,611        11,191        11,019        9,978
utilization                     23.9%         44.9% pass    42.9% fail    42.0% fail
WNS placed, ps                  +75.1         +59.8         +68.0         +55.0
TNS placed, ps                  0             0             0             0
WNS global route, ps            -91.2         -243.7        -115.0        -189.7
TNS global route, ps            -6,153.7      -21,890.5     -5,401.5      -15,004.6
overflow M2                     2,304         31,526        30,024        19,965
overflow M3                     160           4,490         856           9,982
overflow M4                     2,736         33,097        30,567        21,930
overflow M5                     153           4,867         937           11,029
overflow M6                     2,059         40,452        41,087        26,073
overflow M7                     100           5,448         1,037         11,719
overflow total                  7,512         119,880       104,508       100,698
wire length, um                 1,931,631     1,668,630     1,548,243     1,586,587
nets crossing the macro         3,189 (1)     not counted   5,655         2,992
columns
==============================  ============  ============  ============  ============

(1) Counted on the main build's placement of the committed floorplan, which
was written from the same inputs.

The utilization band is 43% to 49%. Attempts 2 and 3 fall just below it
because less congestion meant fewer repair buffers.

4 Where the overflow sits
=========================

The congestion report's gcells were grouped by floorplan region. The shares
of the reported overflow are listed below. For the attempts, the report
lists between half and three quarters of the total that the router gives,
so only shares are compared.

=================================  ==========  ==========  ==========
Region                             Reference   Attempt 2   Attempt 3
=================================  ==========  ==========  ==========
over the macro columns (H, M6)     18%         73%         25%
macro pin edges (mostly H)         37%         19%         23%
logic strips (mostly V in 2, 3)    12%         7%          26%
tile spine edges and tile area     29%         0.5%        25%
channels, north and south strips  4%          0.3%        0.4%
=================================  ==========  ==========  ==========

Only M6 crosses the macro columns, about 730 usable tracks per 67 um tile
row. Attempt 2 had about 1,400 crossing nets per row. The worst gcell was at (106.0,
172.1) um, at the set 1 pin edge:

The global router put the tightest area at (106.0, 172.1) to (108.3, 174.4)
um, at 394% of what detailed routing can fill, with 65.9% of the die above
100% (``tools/log_excerpts.rst``, run 011).

Splitting the bus by side fixes the crossing, but the spine then needs
about 1,536 bus trunks and about 400 other vertical wires. That is against
0.7 x (1,217 over the macros + 128 per um of strip) usable tracks. The
router kept the trunks in the strips rather than over the macros, and the
overflow moved there and into the tiles' spine edges. The vertical count
alone asks for strips of about 12 um. That is an estimate, and it was not
run.

The worst global-route paths are the fill engine's, as in run 002. In
attempt 2 they run from ``u_fill.fir_valid`` to ``u_fill.cut_offset[23]``
(-115.0 ps) and from ``u_fill.age[1][2]`` to the row-base registers. In
attempt 3 they run from ``u_tile_0`` to ``u_fill.u_prefix.row_base[46]``
(-189.7 ps).

5 Result
========

No attempt met the stop condition, which is 46% at 1.6:1 with overflow and
global-route WNS no worse than the committed floorplan. Attempt 2 is the
best. Its WNS at global route (-115.0 ps) beats run 002's recorded -156.4
ps but not the -91.2 ps of the reference rerun, and its overflow is 14
times the reference. Both targets together leave strips of about 9 um,
which carry neither the crossings (one bus trunk a bit) nor the trunks (two
a bit).

The recommendation is not to adopt this floorplan. The committed floorplan
should stay, and the utilization target should stay pending at 23.9%,
caused by the logic-strip width that the buses need. The plan's remaining
remedy is ``LINE_READS`` = 1, which halves the bus. It was not tried here.
Strips of about 12 um would give about 35% at 1.6:1, or 39% at 1.55:1 with
the height of attempt 1. That is an estimate and was not run.

6 Files
=======

The flow changes of each attempt are kept as patches against commit
3da4527 in ``runs/011-top-floorplan-study/`` (``a1.patch`` to ``a3.patch``; each
later attempt holds the earlier ones). They apply with ``git apply`` and
rerun through ``make place-top groute-top``.

7 Not checked
=============

Detailed routing was not run. Pin access to the turned header store on M5
is therefore shown by track alignment only. Hold, the clock tree, sign-off,
the bump map (``scripts/bumps.tcl`` was not rerun for the new outline) and
equivalence were not run either. Attempt 3's netlist change is buffers
only, and it was not proven. The plan document's floorplan section was not
updated. The least strip width that routes was not measured, because the
work stopped after three attempts.
