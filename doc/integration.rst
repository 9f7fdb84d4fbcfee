==========================
Birr-DSS integration notes
==========================

1 Block
=======

Birr-DSS (``dss_top``) is the compressed-depth shadow sampler of one texture
processor, hardened on ASAP7 at 1.06 GHz and placed once per shader core. It
contains eight instances of the tile ``dss_tile``, twelve line-bank macros
(``fakeram_256x64``) and one header-store macro (``fakeram7_256x32``), and
carries the texture filter's 512-bit return bus from its west edge to its east
edge in exactly two cycles. Its function and ports are specified in the
interface specification. This document gives what the chip needs to place and
time the block.

The figures below come from the layouts of release 1.7, which run 048
built and signed off from a clean checkout (run table, ``runs/runs.rst``),
where a row or sentence names that run; figures that name an earlier run
were not measured again. Release 1.7's tile is release 1.5's, and its top is
release 1.5's routed top with the mends of two faults at the ports (interface
specification, sections 7.5 and 9.1) wired into its spare cells as a
metal-only ECO (specification, section 19). Floorplans, pins, port budgets,
cells, placement and clock trees are release 1.5's.

2 Hand-off views
================

2.1 Content
-----------

``make handoff`` writes the views of each level into ``build/handoff/dss_tile``
and ``build/handoff/dss_top``. Each folder holds the files below, named after
the level, and a ``MANIFEST.txt``.

=====================  ===========================================================
File                   Content and origin
=====================  ===========================================================
``.gds``               routed DEF merged with the standard cells' layouts, and in
                       the top with the tile's own GDS
``.lef``               abstract with pins and obstructions, written from the final
                       database
``_ss.lib``            timing model at SS, 0.63 V, 100 C
``_tt.lib``            timing model at TT, 0.70 V, 25 C
``_ff.lib``            timing model at FF, 0.77 V, 0 C
``.v``                 routed netlist with the scan chains stitched, without taps,
                       fill and decaps
``.spef``              parasitics of the routed level, one extraction for every
                       corner
``.func.sdc``          functional constraints, written from the level's constraint
                       files on the final database
``.shift.sdc``         scan shift constraints, written in the same way
``.pins``              side, order, layer and position of every pin
=====================  ===========================================================

The views come from the database that the sign-off command passed, and the
make target never reruns a layout stage. A level rebuilt after sign-off must
be signed off again before its views are handed over. The top's Liberty views
stand alone, while timing the top from its netlist and SPEF also needs the
tile's views and the kit's SRAM views.

2.2 How each view was made
--------------------------

Each Liberty view was written in a session that loaded one corner only, with
the level's functional constraints less their driving cells, on the routed
database with its extracted parasitics and propagated clocks. The SRAM macros
have a typical-only Liberty view in the kit, which the top reads at every
corner, with their delays derated by 10% each way in place of the cells' 5%.
Every timing, power and drop figure that involves a bank or the header store
is therefore an estimate. The SRAMs have no layout in the kit, so they are
empty cells in the top's GDS, and the chip must merge their layout.

The kit's extraction rules (``rcx_patterns.rules``) hold a single corner.
The SPEF is therefore one extraction that serves SS, TT and FF, and no corner
scaling is applied to it. The sign-off command extracts the routed level
again with the same rules and also uses one file for all three corners.

The constraint files of the levels find the mean clock arrival at the port
registers with a procedure of the sign-off installation. The SDC of each mode
is therefore written by the timer from a session that has read them on the
routed database at all three corners, so it needs nothing else. Its setup
budgets refer to the register clock pin nearest the mean at SS and its hold
budgets to the one nearest the mean at FF (``-reference_pin``), as the
sign-off picks them one corner a session. It keeps the driving cell
``BUFx2_ASAP7_75t_L`` on every input and 5 fF on every output. Times are in
ps and capacitances in fF.

2.3 Checks
----------

``make handoff`` fails unless every check of the manifest passes. The checks
are listed below.

==================  ================================================================
Check               Passes when
==================  ================================================================
report              the level's sign-off report has every check run and the
                    verdict PASS, or OPEN with no check failed
inputs              every input that the report hashes, the benches aside, is
                    unchanged
database            a DEF written from ``6_final.odb`` equals the signed-off DEF
gds                 the GDS equals the signed-off GDS
netlist             a netlist written from the database equals ``6_final.v``
parasitics          the final stage's extraction, repeated on the database, gives
                    ``6_final.spef`` byte for byte
rules               the extraction rules hold one corner
view inputs         LEF and Liberty are newer than their stamp, whose database,
                    netlist and constraint hashes are current
view constraints    the constraints of the Liberty sessions are the functional
                    ones without driving cells
liberty             each view carries its corner's voltage and temperature and a
                    clock tree path for each clock, and insertion falls from SS
                    to TT to FF
sdc                 each written SDC names the level and its clocks, holds
                    ``scan_en`` at its mode's value, and gives the same worst slack
                    at every corner as the constraint files
pins                the committed pin order file (``doc/pins``) equals the one
                    written from the database
commit              ``git rev-parse HEAD`` gives the commit, which the manifest
                    records with the state of the tree
sign-off run        ``SIGNOFF_RUN``, the sign-off report or ``runs/signoff.csv``
                    names the run
==================  ================================================================

The sign-off command writes no run number into its report or into
``runs/signoff.csv``, so the run is named on the command line from the run
table (``make handoff SIGNOFF_RUN=043``). Without ``SIGNOFF_RUN``
the manifest says "sign-off run: not found" and ``make handoff`` fails on that
check. Each check has been seen to fail on a changed copy of its input.

2.4 Pin order files
-------------------

The committed pin order files ``doc/pins/dss_tile.pins`` and
``doc/pins/dss_top.pins`` are written from the routed databases by ``make
pins``. Their first line names the script and the target. After a new layout,
``make pins`` refreshes both. Supply pins appear with their first shape only,
and their full shapes are in the LEF.

The top's pins of release 1.4 are those of release 1.3: the hand-off of run
043 found the committed pin order files equal to its databases. Against
release 1.2 most of them moved along their edge (by 1.8 um at the median and
74.4 um at most, on the AHB write data), because release 1.3's top was
synthesized against the views of its new tile, and a few pins of the south
edge changed layer (section 4).

3 Clocks
========

3.1 Clocks and modes
--------------------

The block has two clocks, listed below. Both run at 10 ns in scan shift.

=========  ======  ===========  ===========  ===============================================
Clock      Edge    ``func``     ``shift``    Domain
=========  ======  ===========  ===========  ===============================================
``clk``    south   943 ps       10 ns        core, request, fill, result and return-bus ports
``hclk``   south   2.5 ns       10 ns        AHB-Lite slave and its registers
=========  ======  ===========  ===========  ===============================================

``clk`` and ``hclk`` are asynchronous. Every crossing between them is a
handshake through two-stage synchronizers, and every path between them is
constrained to one core period without a hold check. The chip therefore needs
no phase or balance between the two clocks. The crossings are built for
``clk`` at 943 ps and ``hclk`` at 2.5 ns, and other periods are not supported
in functional mode, because the settle counts of the crossings (3 ``hclk``
cycles after ``hresetn`` and 15 ``clk`` cycles after a core reset) rest on
that ratio.

3.2 Insertion delay
-------------------

The Liberty views carry the block's own clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin. The
chip's clock tree balances the block's clock pins with them. The values below
are read from the views at a rising clock with 20 ps at the pin, beside the
mean arrival at the port registers that the sign-off measured with the port
driven by ``BUFx2_ASAP7_75t_L`` (run 048). The port budgets of section 4
count from that mean. The hand-off constraints name the register that
stands for it, the one nearest the mean in release 1.5's base, which the
metal-only ECO keeps: for ``clk`` ``u_result.g_entry[0].data[82]`` at SS and
``u_fill.beat_copy[534]`` at FF.

========  =====  ======  ==============  ===============  ===
Level     Clock  Corner  Liberty min     Mean at port     Run
                         and max, ps     registers, ps
========  =====  ======  ==============  ===============  ===
dss_top   clk    SS      324.2, 410.0    387.1            048
dss_top   clk    TT      251.6, 317.0    296.6            048
dss_top   clk    FF      210.2, 264.5    245.8            048
dss_top   hclk   SS      56.4, 61.4      67.1             048
dss_top   hclk   TT      42.7, 46.8      49.4             048
dss_top   hclk   FF      34.4, 38.0      39.1             048
dss_tile  clk    SS      115.7, 134.4    146.5            048
dss_tile  clk    TT      85.8, 102.0     106.5            048
dss_tile  clk    FF      68.7, 84.3      84.5             048
========  =====  ======  ==============  ===============  ===

The top's ``clk`` tree is built from a root buffer on the clock pin
(``clk_root``), which the tree builder copies by region, with the SRAM clock
pins taken off it; the clock gates stay where the builder puts them. Each
SRAM clock pin then gets a ``BUFx8_ASAP7_75t_L`` fed from the net aimed to
clock it 25 ps ahead of the registers, chosen by timing the candidate nets
in turn, one such buffer a net (plan, section 8.6, and run 045). Release
1.7 keeps release 1.5's tree, whose SRAMs lead the registers by 14.0 to
49.1 ps at SS (run 045). Release 1.3's tree, built from the pin alone, reached the registers
about 70 ps later at SS on the same placement (run 042). The clock stage
reports the arrival of each group at SS in ``4_cts.latency.rpt``, on its
estimated parasitics. The figures of run 043 are listed below.

=====================  =====  ==========================
Group                  Pins   Arrival at SS, mean (min
                              to max), ps
=====================  =====  ==========================
ungated registers      3,344  377.2 (367.2 to 398.0)
gated registers        4,776  374.6 (366.1 to 390.5)
clock gates            27     282.9 (166.2 to 348.2)
tile clock pins        8      235.8 (231.6 to 239.2)
SRAM clock pins        13     365.8 (311.0 to 421.7)
``hclk`` registers     139    72.9 (72.5 to 73.8)
=====================  =====  ==========================

After the route, the repair stage moves any port register that lies more
than 30 ps from the port registers' mean on the flow's extraction, or its
leaf buffer, to a nearer net of its own branch (plan, section 8.6). One clock
net takes at most 16 such moves in a round, because the slew that they add
shows only on the next extraction. In run 043 the port registers of
``clk`` lay within 21.4 ps of their mean on the flow's extraction after the
route, and no move was needed (``5_eco.port_skew.rpt``). On the extracted
routes at SS the ``clk`` tree reaches the tiles' clock pins from 197.4 ps and
its last pin, an SRAM clock pin, at 428.6 ps (clock report of the SS view,
run 043). At sign-off of release 1.7 the port registers of ``clk`` lay
within 30.8 ps of their mean at SS, 27.3 ps at TT and 25.4 ps at FF, against
a limit of 47.15 ps, and the largest clock slew at a register was 43.4 ps
(run 048).
The top's SS view gives ``clk`` a minimum period of 895.4 ps. It was timed
on the flow's extraction, on which the worst setup slack at SS is +41.5 ps,
while the sign-off's own extraction gave +40.9 ps (run 043). Release 1.7's
sign-off gives +50.1 ps, from ``u_tile_1/first_delta[7]`` to
``u_fill.u_prefix.row_base[167]`` (run 048). In the flat
hierarchy the tiles' registers are clocked within 8.2 ps of the top's
registers' mean at SS (run 043).

3.3 Scan shift clock
--------------------

In scan shift both ``clk`` and ``hclk`` run at 10 ns (100 MHz) with
``scan_en`` and ``scan_mode`` at 1 and ``rst_n`` held high. The ``shift``
constraints give every port half the period outside the block. The worst
shift slacks at sign-off were +635.0 ps for setup at SS and +6.51 ps for hold
at FF (run 043).

4 Ports and budgets
===================

The budgets below are the delay outside the block, counted from the mean
clock arrival at the block's port registers (section 3.2). A neighbour whose
registers are clocked at that mean has the budget for its clock-to-output time
and its wire. The ready of an interface carries the budget of its data. Every
minimum delay is 0. Edges, layers and pin counts are those of the top of run
040 (``doc/pins/dss_top.pins``).

=================================  =====  ======  ====  =====  ========  ========
Ports                              Edge   Layers  Pins  Clock  Input     Output
                                                               budget    budget
=================================  =====  ======  ====  =====  ========  ========
``req_valid``, ``req_data``,       north  M5, M7  473   clk    377 ps    377 ps
``req_ready``
``fill_``                          north  M5, M7  578   clk    472 ps    472 ps
``hdr_``                           north  M5, M7  42    clk    472 ps    472 ps
``res_``                           south  M5, M7  274   clk    424 ps    424 ps
``rb_in_``                         west   M4, M6  513   clk    472 ps
``rb_out_``                        east   M4, M6  513   clk              472 ps
``scan_in[7:0]``,                  west   M4, M6  16    clk    471.5 ps  471.5 ps
``scan_out[7:0]``
``scan_in[15:8]``,                 east   M4, M6  16    clk    471.5 ps  471.5 ps
``scan_out[15:8]``
``scan_en``, ``scan_mode``         south  M5      2     clk    471.5 ps
``ahb_``                           south  M5, M7  93    hclk   1.25 ns   1.25 ns
``hresetn``                        south  M5      1     hclk   1.25 ns
``scan_in[16]``, ``scan_out[16]``  south  M5, M7  2     hclk   1.25 ns   1.25 ns
``rst_n``                          south  M5      1     clk
``clk``, ``hclk``                  south  M5, M7  2
=================================  =====  ======  ====  =====  ========  ========

``rst_n`` is asynchronous. It is bounded by a maximum delay of 943 ps from the
port, without clock latency and without a hold check, and meets only the
reset synchronizer's first stage and its scan bypass cell. In ``shift`` every
port has 5 ns outside the block and ``rst_n`` is held high. The sign-off
drives every input with ``BUFx2_ASAP7_75t_L`` and loads every output with
5 fF.

The slack that the top leaves at its ports is listed below for the
functional mode (run 043, router's extraction, one corner a session). The
plain column is timed as the sign-off times. The coupled column adds the
router's coupling model (plan, section 17). Under it every port path misses
its setup budget and the inputs miss their hold budget, so a chip that times
the block with coupling has no margin at these ports.

=====================  ==============  ==============  ==============  ==============
Ports                  Setup SS plain  Setup SS        Hold FF plain   Hold FF
                                       coupled                         coupled
=====================  ==============  ==============  ==============  ==============
inputs                 +41.5 ps        -212.6 ps       +11.0 ps        -31.2 ps
outputs                +45.2 ps        -107.3 ps       +21.8 ps        +16.4 ps
=====================  ==============  ==============  ==============  ==============

Against release 1.3 (run 040: inputs +59.5, -143.4, +2.3 and -27.4 ps,
outputs +81.7, -70.7, +21.8 and +18.4 ps) the inputs gained 8.7 ps of plain
hold margin and lost 18.0 ps of plain setup margin, and the outputs lost
36.5 ps of plain setup margin to the hold cells that they now carry (plan,
section 17.5).

On the north edge the request lanes lie over the column of their tile, the
request's shared fields and handshake over the west column, ``fill_desc`` and
the fill handshake over the east column, and the header pins over the spine
(x 71.4 to 84.4 um). On the south edge ``res_data`` of lanes 0 to 3 lies under
the west column and of lanes 4 to 7 under the east column, with the rest under
the spine. The ``clk`` scan pins lie on the west and east edges (section 6).
The positions of every pin are in ``doc/pins/dss_top.pins``.

5 Resets
========

5.1 Reset ports
---------------

Each clock domain has its own reset, listed below. Both resets use
synchronous flops behind them, so the clocks must run while they are held.

=============  ======  =============================================  ==========================
Reset          Domain  Entry                                          Shortest assertion
=============  ======  =============================================  ==========================
``rst_n``      clk     both edges through a two-stage synchronizer    two ``clk`` edges
                       on ``clk``, in reset from the second edge
                       that samples it low
``hresetn``    hclk    synchronous to ``hclk`` as AHB-Lite requires,  one ``hclk`` edge
                       used directly
=============  ======  =============================================  ==========================

No order is needed between the two. In scan mode a library AO22 cell drives
the core reset from ``rst_n`` directly.

5.2 Core reset alone
--------------------

With edge E1 the first to sample ``rst_n`` low, ``req_ready``, ``fill_ready``,
``hdr_ready`` and ``res_valid`` are low from E2, and the core's state is
cleared at E3. Transfers at E1 and E2 are taken and then lost with the core's
state, and results not transferred by E2 are discarded. A burst cut by the
reset is abandoned, and a later beat of it is taken as a stray beat. The line
banks and the header store keep their contents, except that a header write
taken at E1 or E2 can still reach the store and a block whose top lines are
written at E3 keeps its old bottom lines. After the reset the core reloads
CONTROL and CLEAR_VALUE from the register block, and ``req_ready`` and
``hdr_ready`` rise once they have arrived, at most 12 ``hclk`` cycles plus 14
``clk`` cycles (44 ns at the rated clocks) after the later of the two resets
ends. The core-side registers answer ERROR for at most 18 ``hclk`` cycles
after ``req_ready`` rises. The return bus is not affected (interface
specification, section 9.1).

5.3 Fabric reset alone
----------------------

A fabric reset does not disturb sampling or fills, and the core keeps its
copies of CONTROL and CLEAR_VALUE. The ``hclk``-side registers return to 0
and are not sent until software writes one of them or a core reset asks for
a load. A fabric reset during a transfer of the control values leaves the
core with the old or the new values, never a mix. No transfer starts for 3
``hclk`` cycles after ``hresetn`` rises (interface specification, section 9.2).

5.4 Power-up
------------

The reset synchronizer has no reset, so ``req_ready``, ``fill_ready``,
``hdr_ready`` and ``res_valid`` are undefined from power-up until the second
``clk`` edge at which ``rst_n`` is sampled low. No neighbour may complete a
transfer on them in that window. The banks and the header store power up with
unknown contents, so headers are written and blocks filled before they are
sampled. The return bus needs no reset (section 7). The core-side registers
answer ERROR for at most 31 ``hclk`` cycles after the later of the two resets
ends, with every synchronizer resolving at the first edge that samples a change
(interface specification, section 6.3).

6 Scan
======

The block's chains are listed below. Each ``clk`` chain takes the top flops
that placement stitched into it (507, or 508 for chains 11 and 15, in run
040) and two chains of its tile. The port mends ECO adds one flop to chains
7, 13 and 14 and to the ``hclk`` chain (specification, section 19.3).

===========  ======  =================  ===========  ======================================
Chain        Clock   Ports              Flops        Path
===========  ======  =================  ===========  ======================================
0 to 15      clk     ``scan_in[k]``,    1,672;       two chains of tile k/2 rounded down
                     ``scan_out[k]``    1,673 for    (1,165 flops) and 507 or 508 top
                                        7, 11, 13,   flops
                                        14 and 15
16           hclk    ``scan_in[16]``,   134          the register block's ``hclk`` flops
                     ``scan_out[16]``
===========  ======  =================  ===========  ======================================

Chains 7, 11, 13, 14 and 15 deliver their data inverted at ``scan_out``,
and chain 16 does not. Each tile
has four chains of 582 or 583 flops. The synchronizer stages are on no chain.
The scan shift check of run 048 shifted every chain through the
routed netlists (all 17 chains of the top shifted without a wrong bit).

The pins of ``clk`` chain k stand on the west edge for k below 8 and on the
east edge for k from 8, on M4 and M6, in the band just above the tile row that
the chain runs through. For row 0 this is the north strip, and for rows 1 to 3
it is the channel above the row, which the chain shares with return-bus group
0, 1 or 2 (section 7). ``scan_in[16]``, ``scan_out[16]``, ``scan_en`` and
``scan_mode`` stay on the south edge. The pin bands of run 040 are listed
below.

======  =====  ====  =====  ==================
Chains  Tile   Row   Edge   Pin span, y um
======  =====  ====  =====  ==================
0, 1    0      0     west   274.96 to 275.05
2, 3    1      1     west   212.32 to 212.41
4, 5    2      2     west   143.25 to 143.34
6, 7    3      3     west   77.92 to 78.01
8, 9    4      0     east   274.96 to 275.02
10, 11  5      1     east   209.15 to 209.23
12, 13  6      2     east   143.24 to 143.31
14, 15  7      3     east   77.71 to 77.78
======  =====  ====  =====  ==================

The test controller holds ``scan_mode`` at 1 throughout test, which takes the
core reset from ``rst_n`` and opens every clock gate, and ``scan_en`` at 1
during shift. Shift runs at 10 ns on both clocks (section 3.3). In functional
operation ``scan_mode`` and ``scan_en`` must be 0. The testbench's
``test_mode`` run takes the block into test mode with the core held in reset
and checks it there with ``scan_en`` at 0 (interface specification, section
10.3).

7 Return-bus crossing
=====================

The return bus enters on the west edge and leaves on the east edge in four
groups of 128 bits, group g holding bits 128g+127:128g. The groups run through
the channels below tile rows 0 to 2 and through the south strip, and each
group's pins lie within its corridor on both edges, as listed below for the
top of run 040. The wires from these pins to their port buffers are held
near their straight length (plan, section 8.6).

=======  =================  ==============================
Group    Bits               Pin span on both edges, y um
=======  =================  ==============================
0        127:0              209.1 to 219.9
1        255:128            144.5 to 152.7
2        383:256            77.4 to 88.1
3        511:384            1.4 to 11.6
=======  =================  ==============================

``rb_in_valid`` (y 14.3 um) and ``rb_out_valid`` (y 11.6 um) lie with group 3.
The chip's wiring to the texture filter fans the bus out to these four bands
on each side. The scan pins of the ``clk`` chains of tile rows 1 to 3 lie in
the channels of groups 0 to 2 (section 6).

``rb_out_valid`` and ``rb_out_data`` in cycle k+2 follow ``rb_in_valid`` and
``rb_in_data`` of cycle k, always. The bus has no ready and belongs to no
reset. When ``rb_out_valid`` is 0, ``rb_out_data`` holds the last valid beat.
Once ``rb_in_valid`` is driven to a defined value, ``rb_out_valid`` is defined
two cycles later, also after power-up. The bus flops are on the scan chains,
so in scan shift the bus carries scan data. Both sides have a budget of 472 ps
(section 4), and the crossing measured 2 cycles in the
workload run of the top's sign-off (run 043).

8 Outline, layers and power
===========================

8.1 Outline and layers
----------------------

The outline is a rectangle of 204.714 x 327.510 um (1.600:1, 67,046 um2),
fixed at RTL freeze. The locked limits ask for a die of at most 52,000 um2,
but none of the five arrangements laid out within them could be routed
(runs 023 and 033), so the top stays in this outline and the area goal is
open (plan, sections 10.6 and 10.7). The placed cells and taps fill 20.0% of the area left by tiles,
macros and halos (floorplan check on the placed top of run 040). The block
routes signals on M1 to M7, and M8 and M9 carry its power grid only. The LEF
covers M1 to M8 with one obstruction over the whole outline and M9 beside its
supply straps, so the chip routes nothing across the block. The tile is 64.800 x 54.000 um and routes on
M1 to M6.

8.2 Supplies and bumps
----------------------

The block has one supply pair, VDD and VSS, at 0.63, 0.70 and 0.77 V by
corner. The top's grid runs on M8 and M9 and reaches the tiles through M7
straps on their M6 supply pins. The M9 straps are 1.6 um wide and run north to
south, each net every 10 um, with the two nets 5 um apart. The grid is fed
from a flip-chip bump array on M9. The bumps of each rail are assumed on a 50
um square lattice over the die, with the VSS lattice offset by half a pitch in
x and y, and have 16 um pads. The sign-off configuration holds 28 VDD and 24
VSS bumps (``signoff/dss_top.bumps.toml``). These positions are the supply
sources of the block's static drop analysis. The chip's bump map must provide
bumps at that pitch over the block, or the analysis is repeated with the real
positions.

The LEF gives the top's supply pins as its M9 straps, where the bumps land:
20 straps of VDD and 20 of VSS, 1.6 um wide, each a port of its net. Its M9
obstruction covers the rest of the outline and leaves the straps free; the
lower layers are covered whole.

8.3 Static drop
---------------

The static drop limit of 3% per rail, from the bumps to the cells, is shared
as 0.6% in each tile and 2.4% in the top. Drop in the package and above the
bumps is outside it. The measured drops are listed below.

=========  ========  ==============================  ==========  =====
Level      Limit     VDD                             VSS         Run
=========  ========  ==============================  ==========  =====
dss_tile   0.6%      0.237% (1.66 mV)                0.236%      040
dss_top    2.4%      1.45% (10.1 mV)                 1.44%       048
=========  ========  ==============================  ==========  =====

Both are static, with ideal supplies at the tile's M6 supply pins and at the
top's bump positions. Each SRAM macro is counted at 3 mW, so the top's figure
is an estimate.

8.4 Power
---------

The block draws 114.7 mW at TT in the sign-off of run 048, of which
1.8 mW is leakage and 5.0 mW is in the top's clock network, as in release
1.5 (run 045: 114.7, 1.8 and 5.0 mW). The activity comes from
the testbench's workload run (sustained fills, then sampling at 8 samples per
clock) with ``clk`` at 943 ps and ``hclk`` at 2.5 ns, over a window of
3389.6 ns. It is a zero-delay simulation, so glitch power is left out.
Each tile counts with the 1.60 mW of its own sign-off on the tile's workload
run (run 040), and each SRAM macro with what its Liberty view and the 3 mW of the
sign-off configuration state, so the figure is an estimate.

9 Expectations of the neighbours
================================

The block relies on its neighbours for the following:

* Every sender keeps valid high and its data unchanged from the cycle it
  raises valid until the transfer. A sender may drop valid without a transfer
  while ``rst_n`` is low (interface specification, section 9.3).
* The requester sends only footprints that lie inside one line, and uses a tap
  position of 3 only at a texture edge.
* The L1 control writes a burst's headers no later than the cycle in which it
  first offers the burst's first beat, sends exactly the number of beats that
  the headers give, and restarts a burst cut by a core reset from its first
  beat.
* The texture filter drives ``rb_in_valid`` to a defined value from power-up
  on, and accepts ``rb_out_`` two cycles after ``rb_in_`` with no back-pressure.
* The result consumer may hold ``res_ready`` low for any time. The block keeps
  its results and stops taking requests as its credit count gives
  (interface specification, section 7.3).
* The requester, the L1 control and the result consumer complete no transfer
  in the power-up window of section 5.4.
* The chip delivers both clocks during reset and meets the port budgets of
  section 4 at the block's pins.

10 Spare cells and metal revisions
==================================

10.1 Spare cells
----------------

Both levels carry clusters of spare cells for metal-only changes after
tape-out (specification, section 18). A cluster holds one cell of each kind
below and a tie-high and a tie-low cell of its own, which hold every input.
The outputs are open, and every spare and tie is fixed. The spare
flip-flops are clocked by their domain's tree, balanced with the registers,
and are not on the scan chains; D, SI and SE are tied low.

======================  ====================================================
Level                   Clusters and kinds
======================  ====================================================
``dss_tile``            12 clusters on a 4 x 3 grid, each with INVx1, INVx2,
                        BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1,
                        AOI22x1, OAI22x1, XOR2x1, XNOR2x1, AO22x1 and SDFHx1
                        (168 spares); no logic cell lies more than 20 um
                        from a spare of each kind
``dss_top``             37 clusters in the logic strips and return-bus
                        fences, each with the tile's kinds (BUFx4f for
                        BUFx4) and an ICGx1 (555 spares); no logic cell lies
                        more than 40 um from a spare of each kind; the
                        flip-flop of cluster 35 is on ``hclk``
======================  ====================================================

An ECO wire of 20 um adds about 19 ps at SS from an x1 cell, and one of
40 um about 41 ps, so a spare wired into a top path and back needs about
80 ps of slack on it. The spare maps below are written by
``scripts/check_spares.py`` from the layouts of release 1.6, whose clusters
are release 1.5's.

The port mends ECO of release 1.7 uses 21 of the top's spares and one
tie-high, listed below by cluster. The clusters keep their places, and the
other 534 spares stay tied with open outputs. Near the control link no
unused spare of a kind is left within the bound: the farthest logic cell
lies 70.3 um from an unused SDFH or BUF, 56.6 um from an AO22 and 42.0 to
44.7 um from an INV, NAND2, NOR2, AOI21 or OAI21 (spare check, run 048), so
a later change there needs longer wires than the 40 um bound allows for.

=======  ==============================================================
Cluster  Spares in use
=======  ==============================================================
c00      SDFH (``sync_filled[0]``), both BUFs (its scan links)
c03      SDFH (``armed``), both INVs, OAI21, AO22, AOI21, NAND2, both BUFs
c04      SDFH (``sync_filled[1]``), NOR2, both BUFs
c31      the tie-high (the first-offer term)
c35      SDFH (``send_reload``, ``hclk``), INV (INVx2), AO22, both BUFs
=======  ==============================================================

.. include:: spares/dss_tile.rst

.. include:: spares/dss_top.rst

10.2 Revision field
-------------------

Bits 7:0 of the ID register are wired in the layout to tie cells of the
revision group beside the AHB registers (interface, section 6.1.1). A metal
revision moves a bit's wire to the other cell of its pair. The top's flow
does this as a stage of its own on the routed top
(``make revision-eco-top REVISION=NN``), with the RTL change as a patch in
``eco/`` and a sign-off configuration of its own
(``signoff/dss_top_eco.toml``). The dry runs of runs 045 and 046 set the
revision to 0x02 on the bases of releases 1.5 and 1.6, each with no cell
added, moved or resized and the layers above M3 unchanged. The stage starts
from the base's final stage, so a revision of release 1.7 needs it to start
from the port mends stage ``7_eco``, which is not done; release 1.7 reads
revision 0x01.

11 Open items
=============

The sign-off of the top in run 048 gave ``SIGNOFF OPEN dss_top``, open on
its die-area goal and on sign-off's equivalence check, and the tile's gave
``SIGNOFF PASS``. Only PASS is signed off. The items below are open for
integration:

* The top is not signed off at the locked outline. The die area goal of at
  most 52,000 um2 is open, and the top stays in 204.714 x 327.510 um with its
  cells at 20.3% of the area left by tiles, macros and halos, against a
  target of 46% (section 8.1).
* Sign-off's equivalence check leaves 7 of 8,263 registers of the fill
  engine's prefix sums (``u_fill.u_prefix.row_base[185]`` to ``[191]``)
  undecided between the ECO's netlist and the mended RTL synthesised again.
  Its check against the RTL passes, and the equivalence checker of the flow
  proves the ECO's netlist equal to the mended RTL (run 048).
* The top carries 3,197 hold cells, as release 1.5 does, which the
  specification accounts for in its section 8.6. The worst hold slack at FF
  is +4.19 ps at sign-off, on a scan link into ``u_request.lane_go[6]``, and
  flat timing across both routed levels, with the budgets of the written
  constraints, meets hold at FF by 4.25 ps and setup at SS by 52.67 ps (run
  048).
* The SRAM macros have typical-only timing views and no layout. Every timing,
  power and drop figure that involves them is an estimate, and the chip must
  merge a layout for them.
* The bump pitch of 50 um is an assumption until the chip's bump map is known.
* Crosstalk. The router's cures are off at the top (run 028). The tile is
  laid out under the router's coupling model and meets it, with +34.0 ps of
  setup at SS and +7.0 ps of hold at FF. Under the model the top misses
  setup by 164.8 ps at SS and hold by 22.9 ps at FF, and the flat hierarchy
  by 206.1 and 24.2 ps (run 048, plan section 17), as release 1.5 does. The
  top did not close
  under the model with its own flow (run 039), and the release keeps the top
  that the sign-off judged. Apart from the coupled columns of section 4, no
  figure of sections 3 and 4 includes coupling.
* ASAP7 has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins, and extracted no devices.
* Capture in test, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not a
  constrained mode and is not timed. The testbench's ``test_mode`` run checks
  it in simulation only (section 6).
