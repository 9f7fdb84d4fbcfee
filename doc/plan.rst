======================
Birr-DSS specification
======================

1 Design
========

Birr-DSS stores decoded depth blocks for one texture processor and answers
shadow-compare sample requests from them. It is built on ASAP7 at 1.06 GHz as
eight identical tiles (``dss_tile``) under one top level (``dss_top``), with 13
SRAM macros. Each tile decodes one row of a block during fills and serves one
sample lane during sampling. The top owns the line banks, the header store, the
fill engine, request and result handling, the AHB-Lite register interface and
the two-stage pipeline of the texture filter's return bus, which crosses the
block from west to east.

Depth maps arrive as compressed 8x8 blocks of 24-bit UNORM depth. A fill
decodes each block into four 4x4 lines of 384 bits and writes them to the line
banks. A sample request carries two pixel quads. Every clock the top reads one
line and broadcasts it to all tiles, and each tile converts its
reference, compares it with its four taps and returns the sum of the passing
bilinear weights as an exact FP32 value. Tag lookup and miss handling stay in
the L1 control outside the block.

The main figures are listed below. The measured figures and the runs that
gave them are collected in section 15.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk``             943 ps (1.06 GHz) at SS, 0.63 V, 100 C
Fabric clock ``hclk``          2.5 ns (400 MHz), asynchronous to ``clk``
Scan shift                     10 ns (100 MHz) on both clocks
Tile cells                     9,294 each at synthesis, 8 instances
Top cells of its own           25,539 at synthesis
Total                          about 99,900 cells before placement, 13 macros
Line banks                     12 x ``fakeram_256x64``, two sets of six
Header store                   1 x ``fakeram7_256x32``
Sampling throughput            4 x ``LINE_READS`` samples per clock (``LINE_READS``
                               = 1), 8 when both quads name one line
Fill throughput                one block per two clocks inside a burst
Request to result              8 cycles, bound 9 (interface, section 7.1)
Return bus                     512 bits west to east, exactly 2 cycles
Die                            204.714 x 327.510 um (1.600:1)
=============================  ==============================================

2 Formats
=========

The bit positions of every format are given in the interface specification,
section 3, and the decoding rules in its section 5. This section gives the
structure only.

A block header is 32 bits: a 2-bit mode (clear, delta, two reserved codes), a
6-bit payload length in 32-bit words and a 3-bit delta-width code for each of
the eight rows. A delta payload is a 24-bit base followed by the eight rows,
each as eight two's-complement deltas of the row's width. The first pixel of a
row is predicted from the first pixel of the row above, with the base standing
in for row -1, and the other pixels from their left neighbour. Sums wrap
modulo 2^24.

A fill burst packs the payloads of consecutive blocks back to back into 512-bit
beats. The first beat's 64-bit descriptor gives the start word, the block
count and the first header and block slots. The length field, not the width
codes, sets where a block ends, and every block advances the stream pointer by
its length.

A block slot holds four 4x4 lines, one per quadrant, each 16 pixels of 24 bits.
The 9-bit line address is {block slot, y_half, x_half}. The lines are split
between two bank sets by x_half XOR y_half, a checkerboard, so that the
horizontal and vertical neighbours of a line lie in the other set.

3 Units
=======

The top's units are listed below with their instance names and their place in
the floorplan (section 10).

======================  ==================  ===============  ==========================================
Instance                Module              Place            Function
======================  ==================  ===============  ==========================================
u_reset_sync            dss_reset_sync      south strip      core reset synchronizer
u_request               dss_request         north strip      request input register, line compare, set
                                                             check, read issue, lane controls,
                                                             ``req_ready``
u_fill                  dss_fill_engine     north strip      fill input register, pointer, cut
                                                             strobes, base capture, burst control,
                                                             bank write strobes
u_fill.u_header_port    dss_fill_header     north strip      header store port, header write register,
                                                             read-ahead queue of two headers
u_fill.u_decode         dss_fill_decode     north strip      header decode: row starts, bit counts,
                                                             ``short`` check
u_fill.u_finish         dss_fill_finish     north strip      base schedule, three-entry finish queue
u_fill.u_prefix         dss_row_prefix      north strip      row-base prefix, two block entries
u_header                dss_sram_header     north strip      header store, beside the top of the set 0 column
u_bank_s0_m0..m5        dss_sram_line       spine            set 0 line banks, west macro column
u_bank_s1_m0..m5        dss_sram_line       spine            set 1 line banks, east macro column
u_bus                   dss_line_bus        logic strips     bank addresses, write data assembly, bus
                                                             registers
u_result                dss_result          south strip      lane result collection, zero forcing,
                                                             result FIFO, credit count
u_regs                  dss_regs            south strip      AHB-Lite slave, registers, counters,
                                                             crossings
u_return_bus            dss_return_bus      channels, south  two 512-bit stages in four groups, no
                                            strip            reset
u_tile_0..u_tile_7      dss_tile            tile array       lane i and block row i
======================  ==================  ===============  ==========================================

Each tile contains a two-beat window, a 64-position field funnel, a delta
unpacker, a two-entry row buffer, a row prefix adder, the tap select, the
reference converter, the four compares, the weight unit and the FP32 packer.

4 Sampling pipeline
===================

The request is accepted at clock edge E0, and cycle k is the time between edges
Ek and Ek+1. The table below gives the register loaded at each edge for a
request that needs one line read.

====  =============================================================================
Edge  Register loaded
====  =============================================================================
E0    request input register, with line compare and set check in cycle 0
E1    bank address and enable captured by the macros, tile stage 1 (lane fields)
E2    bank read data in the bus registers of the spine strips, tile stage 2
      (truncated UNORM24 reference with its rounding bit, tap positions)
E3    tile stage 3: taps selected from the broadcast bus, rounded reference
E4    tile stage 4: pass bits and weights
E5    tile stage 5: sum of passing weights
E6    tile stage 6: FP32 lane result
E7    result FIFO write, ``res_valid`` high in cycle 7
====  =============================================================================

At ``LINE_READS`` = 1 one bus register per bit takes the line from either
set through a 2:1 multiplexer. When both quads name the same line it is read
once. When they name two different lines, the second line is read at E2 and
the request completes one cycle later, with ``res_valid`` in cycle 8.
``req_ready`` is then low in cycle 1. A request accepted at E1, while the
second read is pending, waits one cycle in the input register and issues in
its cycle 1 instead of cycle 0, so it completes one cycle later too. In a
stream of such requests every request after the first therefore takes 10
cycles, which counts as contention (interface specification, section 7.1). The pipeline behind the input register never
stalls. Back-pressure acts through the credit count of the result FIFO
(interface specification, section 7.3).

``lane_load`` and ``tap_load`` go to all eight tiles for every request,
including lanes whose sample is absent. The tile ignores them for an absent
sample, and the result stage forces +0.0 from the carried present bits.

The bank read data is registered beside the macros. The broadcast and the
tile's tap select therefore share cycle 2, and the wires reach at least
230 um from a bus register beside bank m5 to the corner of a tile of
row 0 across the spine, before the path inside the tile.

5 Fill pipeline
===============

5.1 Burst start
---------------

A first beat is taken one cycle after it is first offered. When it is offered
in cycle o while no burst is open, ``fill_ready`` is high in cycle o+1 only,
and the beat is taken at the end of o+1. The descriptor is registered at the
end of cycle o, and the engine starts the burst from the registered copy,
which belongs to the beat being taken because the sender holds it. The beat is
then held in the fill input register while the first header is read. The
register keeps the 24-bit base field of each word for the pointer and one full
copy of the beat for each tile column, all loaded in the same cycle, so the
four tiles of a column take the beat from a copy placed over them (section
10.1). The header read is
issued in cycle o+1, block 0 takes its stream pointer in about cycle o+4 and
its first rows are cut in about cycle o+6. Later headers are read ahead into a
two-entry queue.

A new burst starts only after the previous one has fully finished, that is
after its last beat has left the input register and its last block has been
written. Until then a first beat, or any beat offered after the last one of
the burst, waits with ``fill_ready`` low. Outside a burst a stray beat is taken
in the same way as a first beat, so strays are accepted at most one per two
cycles.

5.2 Pointer and base capture
----------------------------

The fill engine's single-cycle loop is the length decode, a 6-bit add of the
word pointer and the beat select, so that back-to-back blocks pack into beats.
At most one block takes its pointer per cycle, and the pointer moves on by the
block's length without waiting for the beat that holds the block's base. It
records where the base lies, and the base is captured in a cycle in which the
fill input register holds that beat. A beat stays in the register for at least
one cycle after the pointer has passed it, so no base is lost, including a
base in bits 480 to 503. The register is freed once its beat is in the tiles'
window and the pointer has passed it.

The ``short`` and ``reserved`` events pulse when a block takes its pointer, and
the clear value of a clear or reserved block is sampled in that cycle.

5.3 Cuts
--------

The engine keeps two blocks in flight, one per tag, and tags its cut strobes
and the returned first deltas with the block bit. A row is cut while its start
beat is the window's current beat, when the field ends in that beat, or the
window's previous beat. A row with no bits (clear, reserved, zero length or
fully clipped) is cut without waiting for a beat, with ``cut_bits`` 0 and
``cut_offset`` 0. Its ``cut_width`` still carries the header's code. The older
block is served first, and blocks finish their cuts in order, one per cycle at
most.

5.4 Bases and bank writes
-------------------------

The cycles of one block are listed below. Cycle 0 is the cycle in which the
block's last rows are cut. Rows cut earlier wait in the row entries and the
prefix unit.

=======  ============================================================================
Cycle    Work
=======  ============================================================================
0        ``cut_valid`` with offset, width, bit count and block tag for the last rows
1, 2     tile funnel and delta unpack, row entry written at the end of cycle 2
3        ``delta_valid`` and ``first_delta`` from the tiles
b        ``base_valid`` with the eight row bases, b from 4 to 6
b+1      ``pixels_valid`` and ``write_top``, set 0 takes quadrant (0,0) and set 1
         takes quadrant (1,0)
b+2      ``write_bottom``, set 0 takes quadrant (1,1) and set 1 takes quadrant (0,1),
         ``block_written`` pulses
=======  ============================================================================

Bases leave in block order through the three-entry finish queue
(``dss_fill_finish``), each at least two cycles after the previous one, so bank
writes are also spaced by two cycles. The last cuts of consecutive blocks may
come one cycle apart, and the queue absorbs the difference. A tag takes its
next block's first cut no earlier than two cycles before the old block's base
in that tag, because the tile writes the entry at the end of the second cycle
after the cut, no earlier than the edge at which the old base reads it.

A clear or reserved block decodes to the clear value without payload bits. A
delta block of length 0 has a base of 0 and decodes to all zeros without
waiting for a beat. Both still take their two write cycles. Inside a burst of
blocks of at most 32 words the engine writes one block per two clocks
(section 15).

6 Arbitration and ordering
==========================

The fill engine's ``fill_hold`` register holds ``req_ready`` low from the cycle
after a first beat is first offered until the burst's last bank write and its
last beat have passed. A request accepted in the offer cycle or earlier reads
the data from before the burst. Its reads finish at E2 or E3, well before the
burst's first bank write. Requests never delay a first beat, because
``fill_ready`` does not depend on them.

``hdr_ready`` is low from the cycle after a first beat is first offered until
the burst's last header read has been issued. A first beat offered during the
tail of a burst, after its last header read, also lowers it. A header write
accepted no later than the cycle in which the first beat is first offered is
seen by that burst. Such a write may still wait in the header write register
when the burst reads its slot, and the read then takes the waiting data.
Header reads of the fill engine win the store's port over a waiting write, and
every accepted write reaches the store.

The full set of outcomes where requests meet on one address or resource is
given in the interface specification, section 8.

7 Memories
==========

Every macro is reached through a wrapper (``dss_sram_line``,
``dss_sram_header``). The memories are listed below.

================  ===============  =====  ============  =====================================
Instance group    Macro            Count  Size (um)     Use
================  ===============  =====  ============  =====================================
u_bank_s0_m0..m5  fakeram_256x64   6      16.72 x 42.0  set 0, macro m holds line bits 64m+63:64m
u_bank_s1_m0..m5  fakeram_256x64   6      16.72 x 42.0  set 1, same split
u_header          fakeram7_256x32  1      8.36 x 42.0   256 block headers
================  ===============  =====  ============  =====================================

The macros have one read-write port with pins on the left edge in M4, are
obstructed on M1 to M4 over their whole area, and have a typical-only Liberty
view (218 ps access, 50 ps setup and hold). Their timing carries a 10% derate,
and every timing, power and drop figure that rests on them is an estimate.

A set entry is {block slot, y_half}, 256 entries of 384 bits across six
macros. A read captures the address at one edge and the data is registered at
the next. The header store returns its data in the cycle after the enable edge.

8 Clocks, resets and test
=========================

8.1 Clocks and modes
--------------------

Two modes are timed, ``func`` and ``shift``. The clocks are listed below.

=========  =======  =======  ================================================
Clock      func     shift    Domain
=========  =======  =======  ================================================
``clk``    943 ps   10 ns    everything but the register block's bus side
``hclk``   2.5 ns   10 ns    AHB-Lite slave and its registers
=========  =======  =======  ================================================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV, a setup uncertainty of 28 ps and a hold uncertainty of 8 ps. At
most 28% of the cells may be SLVT. Flops are LVT. The port budgets are given
in the integration notes, section 4.

8.2 Resets
----------

``rst_n`` resets the ``clk`` domain. Both of its edges pass the two-stage
synchronizer ``u_reset_sync``, so the core enters reset on the second rising
edge after ``rst_n`` falls and leaves it on the second after it rises. Every
other flop uses a synchronous reset, because ASAP7 scan flops have none. The
architecture asserts the reset asynchronously; with synchronous resets behind
it, an asynchronous clear of the synchronizer reached the data inputs of 288
flops at any time in the clock period (sign-off ``crossings`` item
``reset/rst_n`` of the first routed top), so the assertion is synchronized
too. The tiles
receive the synchronized core reset. ``hresetn`` is synchronous to ``hclk`` by
the AHB-Lite rules and is used directly as the ``hclk`` domain's synchronous
reset, timed as an input, so a transfer in the first cycle after its release
is taken.

The port readies and ``res_valid`` are registers with a synchronous reset, and
would stay high for a cycle after the core enters reset. The top therefore
ANDs ``req_ready``, ``fill_ready``, ``hdr_ready`` and ``res_valid`` with the
synchronized core reset, so no port takes a transfer while the core is in
reset (interface specification, section 9.1).

Each reset can occur alone. The core's ``core_ready`` register is low from
reset until the core has received its control values from the register block,
and while it is low ``req_ready``, ``fill_ready`` and ``hdr_ready`` stay low.
``res_valid`` is held low one cycle behind it. The register block sends the full set
whenever it is out of reset and sees ``core_ready`` low, and only such a reload
raises ``core_ready``. A fabric reset alone
does not disturb sampling or fills. The core keeps its copies of the control
values. The return-bus stages belong to no reset. The outcomes at the ports
are given in the interface specification, section 9.

8.3 Scan
--------

Every flop is on a scan chain except the synchronizer stages. ``scan_mode``
passes ``rst_n`` straight to the reset net and forces the clock gates open
through their test enable. ``scan_en`` selects shift. The top has 16 ``clk``
chains and one ``hclk`` chain at its ports. Each tile has four chains, and
tile i's chain c has the global index 4i + c. Top chain k runs from
``scan_in[k]`` through global tile chains 2k and 2k+1 to ``scan_out[k]``, so
chains 2i and 2i+1 pass through tile i. The top's own ``clk`` flops are
stitched into the 16 chains by the layout flow, and its ``hclk`` flops form
chain 16. Chains of one domain are balanced to within 10%. In the RTL the
tile's ``scan_out`` and ``scan_out[16]`` are tied to 0.

8.4 Clock gating
----------------

Clock gates sit behind ``dss_clock_gate`` on ``ICGx1_ASAP7_75t_L``. Each gate
serves the data registers of one stage and is enabled by the valid entering
that stage, with ``scan_mode`` as test enable. Valid and control flops run on
the free clock and have a synchronous reset. Data flops have no reset. The
gated stages are the six lane stages, the window, funnel and decode stages,
the row-buffer entries and the pixel register in each tile. In the top the
request register and its copy for a second read, the line-bus registers, each
result FIFO entry and result stage, and each return-bus data stage of each
group are gated, 27 gates in all.

A gate enabled by its own stage's valid would close behind a single request
and leave it stranded, so the enable is always the valid entering the stage.

8.5 Crossings
-------------

The crossings between ``hclk`` and ``clk`` are listed below. Each uses
two-stage synchronizers behind ``dss_sync``, carries its data on registers
that are stable while the synchronized request is seen, and is constrained with
a maximum delay of one core period (943 ps).

==========================  ===========  ====================================================
Crossing                    Direction    Scheme
==========================  ===========  ====================================================
CONTROL, CLEAR_VALUE        hclk to clk  holding registers without reset, loaded only when a
                                         transfer starts, with a four-phase request and
                                         acknowledge handshake and a flag that marks a
                                         reload
STATUS and counters         clk to hclk  snapshot registers with a second four-phase
                                         handshake that repeats after one idle cycle
``core_ready``              clk to hclk  level, low from core reset until the control values
                                         have arrived, one synchronizer for both of its
                                         uses: it starts a full transfer and selects the
                                         ERROR response for core-side registers
==========================  ===========  ====================================================

Their timing at the bus is given in the interface specification, sections 6.3
and 9.2. After ``hresetn`` the control sender waits until its acknowledge
synchronizer shows the old transfer's acknowledge, and only starts when that
reads low. After a core reset the snapshot sender waits 15 ``clk`` cycles
before its first handshake.

The control receiver's synchronizer and acknowledge are cleared by a core
reset, while the register block may still hold the request of a transfer that
started before it. After the reset the receiver therefore takes no transfer
until its refilled synchronizer has shown the request low, and acknowledges a
request seen before then without a load. While ``core_ready`` is low it loads
only a transfer that the register block started while it saw ``core_ready``
low, and acknowledges any other without a load. The reload then carries the
values that stand on the ``hclk`` side when it starts.

The holding registers therefore never change while the core may be loading
them, and a fabric reset during a transfer leaves the core with either the old
or the new values, never a mix. A core reset can cut a snapshot handshake
short, and the 15-cycle wait is longer than the fabric side takes to finish
such a load. The first snapshot after ``core_ready`` is seen high may still
date from before a core reset, so the fabric side treats the copy as valid only
from the second one.

8.6 Clock tree
--------------

The ``clk`` tree is built by the router's tree builder with a skew limit of
30 ps, and balances the top's registers against the tiles' internal latency
(106 to 138 ps at SS in release 1.3's tile view). Before it is built, a
root buffer of the design's own (``clk_root``) is hung on the clock pin on
the south edge, and the SRAM clock pins are taken off the tree. The builder
copies the root buffer by region and builds each half of the die from its
own copy. Fed from the pin alone, it had taken its first branch 186 um
north of the pin and sent the south half back down from there, which cost
release 1.3 one level and about 50 ps against release 1.2 (run 042): on the
same placement the root buffer gives 373 ps to the ungated registers
instead of 442 ps, and 11 levels instead of 14.

After the tree is built, each SRAM gets a BUFx4 beside its clock pin, fed
from the tree net within 60 um that aims to clock it 60 ps ahead of the
registers at SS; a tree net takes at most one such buffer, since each adds
its load to the net and delays the registers below it. Hung on the nearest
leaf, the banks came 75 ps after the registers at SS.

The clock gates stay where the builder puts them. Release 1.3 and earlier
hung each gate on the net that brought its registers 15 ps ahead of the
ungated ones, for the port registers behind gates. On the tree built from
the root buffer the builder keeps gated and ungated registers within 25 ps
of each other, and the hung gates put the request registers 26 ps before
the port registers' mean and spread the port registers to 41 to 50 ps after
the route, which the repair stage could not bring back (run 042, trials 1
and 3).

Run 044 read the step's result on release 1.4's routed top. The SRAMs
stand 56.5 ps behind to 67.9 ps ahead of the registers at SS, and setup
into and out of every SRAM keeps 190 ps or more, so only hold at the SRAM
inputs at FF bounds the lead. The extremes are what the flat timing check
lists as the top's earliest and latest "registers" (320.2 and 447.7 ps),
since its report counts the SRAMs' clock pins. The one SRAM that met its
aim stood 103 ps ahead on an unbuffered address wire at the clock stage,
and the setup repair, started on that single miss, resized 17,228 cells and
added 2,706 buffers. A step that times each candidate net at the SRAM's pin
reached its aim within -29.8 to +10.3 ps at the clock stage (run 044, trial
1.6); it is recorded in run 044's patch and not part of release 1.4.

The lead that an SRAM needs follows from its hold check at FF. A register's
data reaches the SRAM after its clock-to-output delay (about 30 ps) and at
least one cell, while the SRAM holds 50 ps with 8 ps of uncertainty, less
about 11 ps of common clock path. Clocked with the registers, a bank input
therefore lacks about 20 ps, and an SRAM clocked about 15 ps ahead at FF
(25 ps at SS) needs no delay cell. The 60 ps aim leaves room for the
estimate, which misses by up to 80 ps in one pass: on the root buffer's tree
the SRAMs landed 0 to 110 ps after their aim (run 042, trial 9). Aimed 25
ps ahead they landed 35 to 80 ps after it and the route left a slew fault
(trial 7). A second pass that corrected each choice by the arrival it gave
brought the SRAMs to their aim, but the tile-to-row-base paths then missed
setup by 63 ps (run 022), so one pass is kept.

The clock stage reports the latency of each group (``4_cts.latency.rpt``).
The figures below are the mean (minimum to maximum) at SS of run 042's
trial 9, whose clock stage release 1.4 repeats (run 043), against release
1.3's (run 040). The tile registers follow their clock pins by the tile's
106 to 138 ps.

======================================  ==========================  ==========================
Group                                   Release 1.3 (ps)            Release 1.4 (ps)
======================================  ==========================  ==========================
ungated ``clk`` registers               446.7 (439.1 to 456.9)      377.2 (367.2 to 398.0)
gated registers                         442.2 (413.5 to 466.8)      374.6 (366.1 to 390.5)
clock gates                             350.1 (214.3 to 417.8)      282.9 (166.2 to 348.2)
tile clock pins                         297.3 (291.7 to 302.1)      235.8 (231.6 to 239.2)
SRAM clock pins                         435.6 (391.0 to 477.1)      365.8 (311.0 to 421.7)
``hclk`` registers                      72.9 (72.5 to 73.8)         72.9 (72.5 to 73.8)
======================================  ==========================  ==========================

The hold cells that remain sit on port paths, which are short by design:
the input budgets count from the mean register arrival, and the 5% early
and late derates of the reference and capture clocks, about 230 ps into the
tree at FF, take about 23 ps beyond the 8 ps uncertainty, which no placement
of a register inside the tree gives back. Run 021 inserted 8,329 hold cells,
release 1.2 7,374 and release 1.3 5,615 (3,180 at the clock stage, 2,299 at
the route stage, 136 at the repair stage). The router's hold repair, at a
margin of 0 or more, also pads the ends that meet the margin narrowly; the
clock, route and repair stages now repair only the ends under their margins
(the option stands in the router's settings file), and release 1.4 inserts
3,148 (2,333, 430 and 385, run 042 trial 9 and run 043), 62% fewer than run
021. The repair stage repairs hold up to 10 ps on extracted wires, since
sign-off, which picks the budgets' reference register on its own
extraction, read hold 2.8 to 3.9 ps under the flow's figure (run 042).

Registers on port paths must lie within 5% of the period (47.15 ps) of
their mean arrival at every corner. The tree builder serves sparse registers
from far leaves: in run 030 two registers of the request stage hung on leaf
buffers 72 and 77 um from their driver, whose input slew of 118 to 133 ps at
SS put them 37 to 49 ps after the mean on the flow's extraction and 65 ps on
sign-off's. Placement estimates do not show that spread, and moves aimed on
them made it wider (run 031, trial 1), so the clock stage only reports it
(``4_cts.port_skew.rpt``). The repair stage measures it on the route stage's
extraction and moves each register more than 30 ps from the mean, or its
leaf buffer, to a net of its own branch within 40 um whose pins see at most
50 ps of slew; a late register with no such net gets a buffer of its own,
and a move that the next extraction finds worse goes back
(``5_eco.port_skew.rpt``). The 30 ps leave room for sign-off's extraction,
which read the spread 1.3 to 1.4 times the flow's (runs 030 and 031).

The repair stage's moves are judged on the next extraction, so the slew
that they add to a net shows only then. In a build on the coupled tile one
round put 47 early registers on one leaf net, whose 65 clock pins then saw
92 ps of slew at TT against sign-off's 60 ps (run 040), so a net takes at
most a fixed number of moves in one round.

Port budgets count from the register whose clock arrival lies nearest the
mean, which the constraints pick as they are read. Sign-off reads them after
extraction with one corner loaded. A flow session with both corners picked
one register for the two, 10.8 ps before the mean at FF and 15.1 ps at SS on
release 1.2's top, and its repair targets on port paths were off by that
much (run 038). In sessions with several corners the flow therefore counts
setup budgets from the slow corner's own register and hold budgets from the
fast corner's, and the clock stage, the repair stage and the final reports
read the constraints after the parasitics that they time.

The wires from the ports to their kept buffers are routed first and held
near their straight length. Left to the router, the first return-bus
group's inputs, whose pins stand in the 11.9 um channel at the west edge,
ran about 150 um round the tile above to buffers 12 to 23 um away, and one
buffer input read 321.2 ps of slew against 320 at sign-off (run 030). The
straight wires take that delay off the input paths, and the route stage
then pads them with more hold cells (run 031).

9 Tile interface
================

9.1 Ports
---------

The tile's ports are listed below. ``BUS_BITS`` is ``LINE_READS`` x 384 and
``LANE_BITS`` is 57. Every output comes straight from a register. Every input
is driven from a register of the top without logic between, or through the
inverter that stands beside a beat copy flop.

================  ===  =========  =============================================================
Port              Dir  Width      Function
================  ===  =========  =============================================================
clk               in   1          core clock
rst_n             in   1          synchronized core reset, synchronous, active low
line_bus          in   BUS_BITS   the line read, from either set; at ``LINE_READS`` = 2 bus A (set 0) at
                                  bits 383:0 and bus B (set 1) at bits 767:384
lane_load         in   1          stage 1 captures ``lane_fields`` at the end of this cycle
lane_fields       in   LANE_BITS  reference, u, v, tap x, tap y, compare, present, bus select
tap_load          in   1          stage 3 captures the taps at the end of this cycle, sent for
                                  absent lanes too
lane_go           in   1          stage 4 loads at the end of this cycle
lane_result       out  32         FP32 lane result, bits 31, 30 and 6:0 constant 0, bit 29
                                  equal to bit 28
beat_data         in   512        fill beat from its column's copy of the fill input register
beat_load         in   1          shift the window and load the beat
cut_valid         in   1          cut a row field from the window in this cycle
cut_tag           in   1          row-buffer entry (block bit) for the cut
cut_offset        in   6          field start, window bit 16 x offset + 8
cut_width         in   3          width code of the row
cut_bits          in   8          field bits inside the block, later bits read as zero
delta_valid       out  1          first delta of a cut row is ready
delta_tag         out  1          entry of that row
first_delta       out  24         delta 0 of the row, sign-extended
base_valid        in   1          row base for entry ``base_tag`` in this cycle
base_tag          in   1          entry for the base
row_base          in   24         pixel (r, 0) of the row
pixels_valid      out  1          ``row_pixels`` loaded, high for one cycle
row_pixels        out  192        pixel c at bits 24c+23:24c
scan_en           in   1          shift enable
scan_mode         in   1          test mode, clock gates open
scan_in           in   4          scan chain inputs
scan_out          out  4          scan chain outputs
================  ===  =========  =============================================================

The lane fields are packed as follows (offsets from ``dss_pkg``).

=========  ======  ====================================================
Field      Bits    Content
=========  ======  ====================================================
reference  31:0    FP32 reference depth
u          39:32   8-bit horizontal fraction
v          47:40   8-bit vertical fraction
tap x      49:48   column of the top-left tap in the line
tap y      51:50   row of the top-left tap in the line
compare    54:52   compare code
present    55      sample present
bus        56      0 takes bus A, 1 takes bus B; driven 0 and not read at ``LINE_READS`` = 1
=========  ======  ====================================================

9.2 Sampling timing
-------------------

The rules below fix the tile's sampling timing.

* ``lane_load`` in cycle c makes stage 1 capture ``lane_fields`` at the end of
  cycle c. The top drives both from its request input register, so c = 0 and
  the capture is at E1.
* Stage 2 (truncated UNORM24 reference with its rounding bit, tap positions,
  carried fields) loads one cycle after stage 1.
* ``tap_load`` in cycle t makes stage 3 capture the four taps from the bus
  named by the bus select bit, with the carried fields from stage 2, at the
  end of cycle t. The rounding increment is added to the reference as stage 3
  loads, and the tap weights are computed between stages 3 and 4. t is 2 for a one-read request and 2 or 3 for a two-read one.
  The top never overwrites stage 2 before the ``tap_load`` of its own request.
* ``lane_go`` in cycle g, with g one after the last ``tap_load`` (3 or 4),
  loads stage 4 at the end of g. Stage 5 loads one cycle later and stage 6
  (``lane_result``) one cycle after that, and then holds until its next load.
  ``lane_result`` is valid in cycle g+3 (cycle 6 for a one-read request), and
  the top writes the result FIFO at the end of that cycle.
* An absent sample loads no lane stage, and ``lane_result`` keeps its old
  value. The top forces +0.0.
* ``lane_result`` is an exact N/65536 (interface specification, section 4.5),
  and its constant bits (section 9.1) have no register.

9.3 Decode timing
-----------------

The rules below fix the tile's decode timing.

* ``beat_load`` in cycle c moves the current beat to the previous half of the
  window and loads ``beat_data`` into the current half at the end of c.
* ``cut_valid`` in cycle c takes the field from the window as it is in cycle c,
  before a ``beat_load`` of the same cycle takes effect. The window is 1024
  bits, the previous beat at bits 511:0 and the current beat at bits
  1023:512. Bits 7:0 of the previous beat are not stored, because no field
  starts there. The field starts at window bit 16 x ``cut_offset`` + 8 and is 192
  bits long. Field bits at index ``cut_bits`` or above read as zero, and so do
  window bits past 1023. Delta c of the row is field bits [c x w +: w] for the
  width w of ``cut_width``, sign-extended after masking.
* ``delta_valid``, ``delta_tag`` and ``first_delta`` appear exactly 3 cycles
  after ``cut_valid``, for one cycle. By then row-buffer entry ``cut_tag``
  holds the prefix sums S_c = delta_1 + ... + delta_c for c = 1 to 7.
* ``base_valid`` in cycle b, at least one cycle after the ``delta_valid`` of
  the same entry, loads ``row_pixels[24c +: 24]`` = ``row_base`` + S_c (with
  S_0 = 0) at the end of b and raises ``pixels_valid`` for cycle b+1 only.
  ``row_pixels`` holds until the next base.
* A ``cut_valid`` in cycle c writes entry ``cut_tag`` at the end of cycle c+2.
  The top may cut into an entry whose old base is in cycle b from cycle b-2
  on, because the old base reads the entry at the same edge at the latest.
* The top never sends two bases less than 2 cycles apart. ``write_top`` is cycle b+1 and ``write_bottom`` is
  cycle b+2, and ``row_pixels`` holds through both.

Every field of a delta payload starts on an odd multiple of 8 bits, because
the base is 24 bits and every delta width is even, so 64 funnel positions
cover the two-beat window.

10 Floorplan
============

10.1 Arrangement
----------------

The die is 1.6 times taller than wide. A vertical spine in its middle holds the
two bank sets back to back, with a logic strip on each side against the tiles.
The tiles stand in four rows of two on either side of the spine, west tiles
placed R0 at x 0 and east tiles MY at x 139.896 um, so that every tile's spine
edge faces the spine. A north strip and a south strip span the die's width, and
a channel lies between each pair of tile rows. The banks of each column stand
apart by a wire gap of 4.05 um, and the header store stands in the north
strip over the west logic strip. The sketch below is not to scale.

.. code-block:: text

               north edge: req_ and fill_ over the tile columns, hdr_ over the spine
         +-------------------------------------------------------------------+
         | north strip        +---+ request stage, fill engine, prefix       |
         | beat copy          |HDR| beat copy                                |
         +--------------------+---++-------+-------+----+--------------------+
         |  tile 0   R0       | w  |  S0m0 |  S1m0 | e  |  tile 4   MY       |
         |                    |    | ~~~~~~~~~~~~~ |    |                    |
   rb_in =-- channel 0: group 0 ---   S0m1    S1m1  -----------------------= rb_out
         |  tile 1            | e  | ~~~~~~~~~~~~~ | a  |  tile 5            |
         |                    | s  |  S0m2 |  S1m2 | s  |                    |
   rb_in =-- channel 1: group 1 -- ~~~~~~~~~~~~~~~~~ -----------------------= rb_out
         |  tile 2            | t  |  S0m3 |  S1m3 | t  |  tile 6            |
         |                    |    | ~~~~~~~~~~~~~ |    |                    |
   rb_in =-- channel 2: group 2 ---   S0m4    S1m4  -----------------------= rb_out
         |  tile 3            |    | ~~~~~~~~~~~~~ |    |  tile 7            |
         |                    |    |  S0m5 |  S1m5 |    |                    |
         +--------------------+----+-------+-------+----+--------------------+
   rb_in =   south strip: group 3, result stage, register block             = rb_out
         +------------------------------------------------------------------+
               south edge: res_, ahb_, clocks, resets, scan      ~~~ bank gap

Tile i decodes block row i and serves lane i. Tile row k holds tiles k and
k+4, which write quadrant row k of the top and bottom lines. That row lies in
line bits 96k+95:96k, in macros m(1.5k) to m(1.5k+1.5) of each set, and those
macros are stacked beside tile row k so that the write-back stays local. Set 0
is placed R0 with its pins facing the west logic strip and set 1 MY facing the
east strip. The two columns abut back to back, where no pins face. The header
store stands R0 with its pins facing west, next to the fill engine, a halo and
a pin lane clear of bank s0_m0's pin edge.

Signals are spread over these resources:

* The line bus (384 at ``LINE_READS`` = 1) runs along the spine in the strips
  on M3, M5 and M7 and enters each tile's spine edge on M4 and M6. Each bit
  crosses the spine once from its register, and the bank read data of the far
  set crosses once to the register.
* The beat (512) runs down over each tile column on the top's M7 from a copy
  of the beat register of its own, and lands in the channel or strip above
  each tile on that tile's north-edge pins on M5. Each copy flop stands in a
  band of 22 rows of the north strip right over its column, at the x of the
  pin it drives, with an INVx8 beside it that drives the first tile. A
  BUFx4f in each channel, at the pin's x above the tile below, drives that
  tile and the next repeater, so that each net reaches one tile over about
  66 um. These cells and nets are kept out of repair. The lane fields and
  row controls run down over the columns on M7 too.
* First deltas, row bases and lane results run in the spine strips. Row pixels
  go straight to the macros beside the tile, half to the near set and half
  across the spine to the far set.
* Wires that cross the spine use M6 over a bank and M2, M4 and M6 in the five
  gaps between the banks, which hold no cells.

The return bus is cut into four groups of 128 bits (bits 128g+127:128g). Group
g, for g = 0 to 2, runs through channel g below tile row g, and group 3 runs
through the south strip. Each group has its own valid copy and clock gate, its
first stage at the west end of its corridor and its second stage at the east
end, each fenced at density 0.3 so that the hold cells of the ``rb_in`` paths
have room. Channels 0 and 2 lie beside banks m1 and m4, where a group crosses
the spine on M6; channel 1 lies partly beside the gap between banks m2 and
m3. ``rb_out_valid`` is driven from group 3's second stage.

10.2 Outline
------------

The outline was fixed at RTL freeze (section 16). The tile's own floorplan
sizes its outline from its synthesized cell area at 50% utilization. Heights
are whole placement rows of 0.27 um, widths whole sites of 0.054 um, and block
positions lie on the 0.192 um grid on which the M4 and M6 tracks of block and
top coincide.

=========================================  ===============================================
Item                                       Value
=========================================  ===============================================
die                                        204.714 x 327.510 um, 67,046 um2, 1.600:1
tile                                       64.800 x 54.000 um
bank column                                6 x 42 banks + 5 x 4.05 gaps + 2 x 0.54 halo =
                                           273.33 um, from the 12.15 um south strip
bank gaps                                  the height left below the header store,
                                           (327.510 - 42 - 0.54 - 12.15 - 0.54 - 252) / 5,
                                           4.05 um in whole rows
header store                               R0 at x 73.697 um, y 284.976 um, beside the
                                           column's top
logic strips                               (204.714 - 2 x 64.800 - 2 x 16.72) / 2 =
                                           20.837 um each, halos included
tile row pitch                             54.000 + 12 um rounded down to the block grid,
                                           65.856 um
channels                                   65.856 - 54.000 = 11.856 um
tile stack                                 4 x 54.000 + 3 x 11.856 = 251.568 um, centred
                                           on the banks, from y 22.848 um
north strip over the tile columns          327.510 - 274.416 = 53.094 um
=========================================  ===============================================

With the bank gaps and the store on top, the set 0 column would have left
no north strip above the spine (12.15 + 273.33 + 42 = 327.48 um of 327.51),
so the store stands beside it. Gaps of
8.37 um, which the height over the column would allow, put bank s0_m0 beside
the store and crowded the north end of the west strip (run 019).

The top's utilization of the area left by tiles, macros and halos is
19.8% against its target of 46% (floorplan check, run 021). The strips,
channels, gaps and the north strip are sized by the macro column, routing and
pins rather than by cells. Three compact outlines at 1.6:1 and
``LINE_READS`` = 2 reached up to 44.9% and overflowed global route by
100,698 to 119,880 tracks (top floorplan study, run 011), and at
``LINE_READS`` = 1 the committed floorplan without gaps still failed
detailed routing (run 015). The target stays open (section 14).

10.3 Spine, strips and channels
-------------------------------

The widths follow from the layer pitches of ASAP7. Horizontal routing uses M2
(about 26 tracks per um between the rails), M4 (48 nm pitch, 20.8 tracks per
um) and M6 (64 nm, 15.6 tracks per um). Vertical routing uses M3 (36 nm), M5
(48 nm) and, in the top only, M7 (64 nm). The global routes keep a quarter of
each layer's tracks for the detailed router.

* North strip. The beat crosses between the tile columns in the north strip
  (each copy takes the half of ``fill_data`` whose pins lie over the other
  column), because the tiles block M1 to M6 and M7 runs vertically. Above the
  tile columns the strip is 53.1 um high, and above the bank column 42.5 um,
  beside the header store.
* Channels. A channel carries one return-bus group (128 data wires and a
  valid) and the M7-to-M5 landings for the north-edge pins of the tile below
  it. Channels are drawn at the 12 um limit, 11.856 um after the row pitch is
  rounded to the block grid.
* South strip. It carries group 3 and holds the result stage and register
  block.
* Logic strips. They hold the bus registers, write-data muxes and hold buffers
  for the macro pins of one set, and carry the line bus, first deltas, row
  bases and lane results on M3, M5 and M7. They are 20.837 um wide.
* Bank gaps. Only M6 crosses a bank. About 2,750 nets cross the spine at
  ``LINE_READS`` = 1 on the placement of run 025: 718 row-pixel nets and 341
  line-bus nets that reach a tile pin across it, and about 1,690 nets of the
  top's own, among them the far set's read data, the return-bus groups and
  the beat. About 2,540 usable M6 tracks lie over the six banks, and each
  4.05 um gap adds about 250 tracks on M2, M4 and M6.

10.4 Track counts per cut
-------------------------

The busiest cuts at ``LINE_READS`` = 1 are listed below for the outline as
built. Usable tracks are three quarters of the raw count beside the straps.

=====================================  =========================================  =======  ===========
Cut                                    Wires                                      Count    Usable
                                                                                           tracks
=====================================  =========================================  =======  ===========
tile column, over tile 0 (M7)          beat 512, lane fields and cut controls of  about    about 710
                                       tiles 1 to 3, strobes                      760
spine, one tile row pitch (M6 over     line bus, far read data, far row pixels,   about    about 830
the banks, M2, M4 and M6 in the gaps)  return group, fill and result wires        750      with gaps
logic strip, vertical                  line bus 384, deltas, bases, results,      about    about 960
                                       clear value, scan                          800
=====================================  =========================================  =======  ===========

M7 over tile 0 is the one cut above three quarters. Its wires run straight
and drop only at the channels. The spine's counts spread about 2,750
crossing nets evenly over the banks' 272 um; without the gaps, about 660 usable M6
tracks a row pitch stood against them, and the spine held most of the
overflow of run 015.

10.5 Pins
---------

The top's pins are placed by interface as listed below. Edge pins may use
every track of their layers.

========  ==============================================  =====  =============
Edge      Interfaces                                      Pins   Layers
========  ==============================================  =====  =============
north     ``req_``, ``fill_``, ``hdr_``                   1,093  M5, M7
south     ``res_``, ``ahb_``, clocks, resets, ``scan_``   407    M5, M7
west      ``rb_in_``, four groups of 128, valid in the    513    M4, M6
          south strip
east      ``rb_out_``, four groups of 128, valid in the   513    M4, M6
          south strip
========  ==============================================  =====  =============

On the north edge, the reference, fractions and tap position of each sample
lie over the column of its tile, and each half of ``fill_data`` over one tile
column. The request's shared fields (tag, compare, lines, valids, line
selects) and its handshake lie over the west column, ``fill_desc`` and the fill
handshake over the east column, and the header pins over the spine. On the
south edge, the results of lanes 0 to 3 lie under the west column and those of
lanes 4 to 7 under the east column, and the rest under the spine. The north
edge offers 7,464 slots on M5 and M7, of which 15% are used. A return-bus group's 128 pins
lie within its corridor, and an 11.856 um channel offers 432 slots (30%).

The tile's 1,265 pins at ``LINE_READS`` = 1 are split between two edges as
follows.

==========  ===============================================================  =======  =======
Tile edge   Signals                                                          Pins     Slots
==========  ===============================================================  =======  =======
spine       line bus 384, row pixels 192, first delta with valid and tag     660      1,971
            26, row base 24, lane result 32, ``base_valid``, ``base_tag``
north       beat 512, lane fields 57, lane and beat strobes 4, cut controls  605      1,348
            19, ``pixels_valid``, clock, reset, scan 10
==========  ===============================================================  =======  =======

The spine edge uses M4 and M6 (54.0 um x 36.5 slots per um) and the north
edge uses M5 (64.8 um x 20.8 per um). The spine edge is 33% used and the
north edge 45%. The lane result leaves on the spine edge because it is
collected through the spine strips.

10.6 Outline of the locked limits
---------------------------------

The locked limits bound the top's die at 52,000 um2 with its long side 1.52
to 1.68 times its short side. The bound comes from the utilization target.
In the frozen outline the tiles and macros cover 36,771.6 um2 and their halos
1,916.8 um2, and the placed cells and taps 5,623.8 um2 (floorplan check, run
021). At 46% these cells need 12,226 um2 beside the blocks, a die of about
50,914 um2, and 52,000 um2 leaves them 42.2%. Beside the 295.08 um column
a 50,914 um2 die is at most 172.54 um wide, 1.71 times as high as wide, so no
portrait outline meets the utilization target and the locked ratio together.

The bank column sets the height. Six banks of 42 um and the header store make
294 um, with halos 295.1 um, and the tile stack with its channels is 252 um.
A die 295.38 um high may be at most 176.04 um wide for the area and must be
at least 175.8 um wide for the ratio, so every portrait outline in the limits
is close to 176.04 x 295.38 um (51,998.7 um2, 1.678). The header store must
head the set 0 column, because beside the column it would cover the pin edge
of a bank, and above the tile stack the north strip is 31 um high. The logic
strips then take (176.04 - 2 w - 33.44) / 2 for tiles w um wide.

A landscape outline with the tiles in two rows of four needs the tile's pins
on its north and south edges instead of its spine edge. With the banks in a
row between the tile rows (six pairs back to back and the header store, about
251 um with pin lanes), the line bus and row pixels need strips of about 29 um
above and below the banks and the fill beat 20 um outside each tile row, so
the die is about 265 x 248 um (1.07, 66,000 um2). An arrangement of that
kind in the locked outline, with narrower strips, was laid out as the fifth
attempt (section 10.7).

The four arrangements that were laid out are listed below (run 023). Each
keeps the pins by edge of section 10.5, the power grid of section 11, and
the bump lattice at 50 um over the new outline.

========  =================================================================
Attempt   Arrangement
========  =================================================================
A         Tiles of 64.800 x 54.000 um, logic strips 6.50 um, the column on
          the south edge without gaps, header store on set 0, tile stack
          on a 12.15 um south strip, north strip 31.5 um over the tiles
B         Tiles of 61.776 x 56.700 um (the same core area), logic strips
          9.52 um, north strip 20.8 um, otherwise as A
C         As B, with the tile routed on M2 to M5 and its abstract free on
          M6 but for its supply straps, so that the top routes over the
          tiles on M6
D         Tiles of 63.072 x 55.620 um, the column with its 4.05 um gaps on
          the south edge, channels of 5.82 um, the header store MY at the
          west edge above tile 0, logic strips 8.23 um, north strip 43.2 um
========  =================================================================

The busiest cuts of these arrangements are listed below with the usable
tracks of each attempt, counted as in section 10.4. Without gaps, the wires across the spine have only M6 over the
banks and the header store, 93% of its usable tracks.

.. list-table::
   :header-rows: 1
   :widths: 46 14 10 10 20

   * - Cut
     - Wires
     - A
     - B
     - C
   * - spine, across the banks and the header store (M6, 294 um)
     - about 2,750
     - 2,970
     - 2,970
     - 2,970
   * - both logic strips, vertical (M3, M5 and M7, with M5 and M7 over the
       banks)
     - about 1,600
     - 1,540
     - 1,830
     - 1,830
   * - north strip over a tile column (M4 and M6): beat half and request
       fields
     - about 660
     - 850
     - 570
     - 570, and 580 on M6 over tile 0

Every attempt overflowed global route by 135,761 tracks or more, most on M6
and M7 (run 023). In A to C the tightest spot was the corner of the header
store beside the fill engine, and C, which doubled the M6 tracks, still
overflowed M6 by 70,000, with 64% of its congestion in horizontal wires
across the bank column. D, with the gaps back, moved the worst of it into
its 5.82 um channels, where the return bus, the beat repeaters and the tiles'
north pins meet, and left the tile columns' M7 and the strips over as well.
The top stays in the frozen outline and the outline goal stays open (section
14). The fifth attempt, in a landscape arrangement, is given in section
10.7.

10.7 Landscape arrangement
--------------------------

This arrangement replaces the bank column by a bank row, so that no bus
crosses the banks between the tiles and their pins. It was laid out as the
fifth attempt at the locked outline (run 033) and did not reach a routable
global route, so the top keeps the frozen outline of section 10.2. The
arrangement below is the one that was reviewed and laid out first; the
outcome at the end of this section gives the changes of the later trials.
The die is 282.096 x 184.140 um (51,945 um2, 1.532:1). The tiles stand in two rows of four: tile k in
column k of the north row, placed R0, and tile k+4 below it in the south
row, placed MX, so that both tiles of a column turn their south edge (the
bank edge) towards the bank row and write the same quadrant row (line bits
96k+95:96k). The sketch below is not to scale.

.. code-block:: text

        north edge: req_ lanes over their columns, fill_ over column 0, hdr_ over the store
     +--------------------------------------------------------------------------+
     | north strip 16.28 um: beat copies 0 to 3 over their columns, request     |
     | stage, fill engine                                                       |
     +--+-----------+--+-----------+--+-----------+--+-----------+--+
   w |  |  tile 0   |c | tile 1    |c | tile 2    |c | tile 3    |  | e
   e |  |  R0       |h |           |h |           |h |           |  | a
   s |  +-----------+  +-----------+  +-----------+  +-----------+  | s
   t |   inner strip, pin lane of the tiles' bank edges               | t
     |  |s0 m0|s1 m0|s0 m1|s1 m1|s0 m2|s1 m2|HDR|s0 m3|s1 m3| ...    |
     |   inner strip                                                   |
   c |  +-----------+  +-----------+  +-----------+  +-----------+  | c
   o |  |  tile 4   |c | tile 5    |c | tile 6    |c | tile 7    |  | o
   l |  |  MX       |h |           |h |           |h |           |  | l
     +--+-----------+--+-----------+--+-----------+--+-----------+--+
     | south strip 9.02 um: return-bus stages at the ends, result stage,        |
     | register block                                                           |
     +--------------------------------------------------------------------------+
        south edge: res_ lanes under their columns, ahb_, clocks, resets, scan

The positions below are those of the floorplan script, on the 0.192 um block
grid.

=========================================  ===============================================
Item                                       Value
=========================================  ===============================================
die                                        282.096 x 184.140 um, 51,945 um2, 1.532:1
tile columns                               x 4.800 + 69.312 k, channels 4.512 um, edge
                                           columns 4.800 and 4.560 um
south row, bank row, north row             y 9.024, 67.392 and 113.856 um
strips                                     south 9.024 um, inner 3.288 and 3.384 um
                                           between the halos, north 16.284 um
bank pairs                                 set 0 MY (pins east) facing set 1 R0 (pins
                                           west) across a 9.2 um gap, pairs abutting
                                           back to back; pairs 0 to 2 from the west edge
                                           column and 3 to 5 from the east one
header store                               R0 at x 136.896 um, pins west, between pairs
                                           2 and 3
=========================================  ===============================================

Column k writes line bits 96k+95:96k, in pairs 1.5k to 1.5k+1.5. Pair 0
lies under column 0, pair 2 under column 1, pair 3 under column 2 and pair 5
under column 3, and pairs 1 and 4 lie under channels 0 and 2 and serve the
columns on both sides. Each pair's gap holds its read select, bus register
and write data, next to the pins of both sets.

The top's data flows as follows.

* Line bus. Each bus register stands in the gap of its pair and drives all
  eight tiles. Its wire runs along the bank row on M6 over the macros, or
  in the inner strips, and drops on M5 and M7 to the tiles' bank edges.
  Its repeaters stand in the pair gaps and inner strips, since no channel
  reaches the bank row.
* Row pixels drop from each tile's bank edge to the pairs of its column.
* First deltas and row bases use the bank edge too, so that the row prefix
  stands by the bank row between the two tile rows.
* Fill beat. The attempt's RTL keeps four copies of the fill input
  register, one for each tile column, where the frozen RTL keeps two. Copy k stands in a band of 22 rows of
  the north strip over column k, each flop at the x of the pin that it
  drives, with an INVx8 beside it that drives both tiles of the column. Its
  bits are spread evenly along the bank edge, so each runs straight down on
  M7 over the north tile to its bank edge and across the bank row to the
  south tile's. With one copy for each tile row, 1,024 beat wires would run
  along the rows instead of 512.
* Lane fields and cut controls use the tiles' north edge. Those of the
  south row run down over the north tile and the bank row on M7.
* Lane results leave the bank edge and run to the result stage in the
  south strip.
* Return bus. It crosses below the bank row, whose M6 the line bus takes.
  Group g (bits 128g+127:128g) enters in the g-th quarter of the band from
  the bank row's halo down to the south edge, counted from the north, and
  the valids in group 3's quarter. The first stages of all groups share a
  fence of the west edge column and the south strip's west end, the second
  stages one of the east side, sized at density 0.5 for their cells and
  the hold cells of the ``rb_in`` paths. The bits cross on M6 over the
  south tiles and on M2 to M6 in the strips, with repeaters in the channels
  and strips. ``rb_out_valid`` comes from group 3's second stage.

The tile's pins are split between its edges as follows. The bank edge uses
M3 and M5 (62.6 um at 27.8 and 20.8 slots per um, less the M5 straps) and the
north edge M5. The tile routes on M2 to M5 and its abstract leaves M6 free
but for its supply straps.

==========  ===============================================================  =======  =======
Tile edge   Signals                                                          Pins     Slots
==========  ===============================================================  =======  =======
bank        line bus 384, row pixels 192, lane result 32, beat 512,          1,173    2,950
(south)     ``beat_load``, first delta with valid and tag 26, row base with
            valid and tag 26
north       lane fields 57, lane strobes 3, cut controls 19,                 92       1,300
            ``pixels_valid``, clock, reset, scan 10
==========  ===============================================================  =======  =======

The top's pins by edge are listed below. The request lanes of samples s and
s+4 stand over column s mod 4 and their results under it, the scan pins of
the chains through a tile over or under its column on the edge that the
tile's scan pins face, and the request's shared fields and the result
handshake over and under columns 1 and 2.

========  ===================================================  =====  =======  ======
Edge      Interfaces                                           Pins   Layers   Slots
========  ===================================================  =====  =======  ======
north     ``req_``, ``fill_`` (over column 0), ``hdr_``, scan  1,109  M5, M7   10,280
          of chains 0 to 7
south     ``res_``, ``ahb_``, clocks, resets, scan of chains   391    M5, M7   10,280
          8 to 16
west      ``rb_in_``, 128 a quarter and the valid in group     513    M4, M6   2,430
          3's quarter, below the bank row
east      ``rb_out_``, likewise                                513    M4, M6   2,430
========  ===================================================  =====  =======  ======

Over column 0 the north edge takes about 690 pins of its 2,360 slots.

The busiest cuts are counted below as in section 10.4, with three quarters
of the tracks usable. Over a tile only M6 runs east-west (less 13% for the
tile's straps) and only M7 north-south (less 6% for the top's straps). Over
a bank M5 to M7 are free but for the top's straps. Each band is counted on
its own.

=====================================  ===========================================  ======  =======
Cut                                    Wires                                        Count   Usable
                                                                                            tracks
=====================================  ===========================================  ======  =======
across the north band (north strip,    fill beat to the copies 512, lane and cut    about   1,150
north tiles, inner strip) over column  controls 150                                 660
1
across the bank row and inner strips   line bus 384, first deltas and row           about   800
                                       bases 200, bank controls 100                 680
across the south band (inner strip,    return bus 513, lane results 128, others     about   1,100
south tiles, south strip)              50                                           690
down one column over its north tile    beat 512, the south tile's lane fields 61,   about   710, and
(M7 over the tile, M3, M5 and M7 in    cut controls 19, scan and reset 6            600     220 in
the channel beside it)                                                                      a channel
down the bank row (M5 and M7 over the  beat 2,048, the south row's lane and cut     about   8,300
macros, M3 to M7 in the gaps)          wires 320, the north row's results 128       2,500
=====================================  ===========================================  ======  =======

The bank row is the tightest band: the line bus alone takes 90% of the
usable M6 tracks over the macros, and the row prefix and bank controls use
the inner strips. The beat takes 72% of the usable M7 tracks over a north
tile.

The longest wires are these, against the budgets of the tile's constraints
and the period.

=========================================  =========  =======================================
Path                                       Length     Budget
=========================================  =========  =======================================
bus register in pair 0 to the line-bus     about      the tile's 350 ps input delay, about
pins of tiles 3 and 7, with the drops      310 um     150 ps of wire and repeaters
``fill_data`` pins over column 0 to copy   about      472 ps input delay, 443 ps left
3                                          260 um     before uncertainty and setup
request stage to a south tile's lane       about      the tile's 300 ps input delay
fields                                     175 um
beat copy to the south tile's bank edge    120 um     the tile's 300 ps input delay, one
                                                      INVx8 on M7
return bus, first to second stage          272 um     one cycle, about 200 ps with repeaters
                                                      in the channels and strips
north tile's lane result to the result     about      the tile's 450 ps output delay less
stage                                      250 um     28 ps and the setup of the stage
=========================================  =========  =======================================

The bank read data are registered in the gap beside the pair, as before, so
the macro's 218 ps access and its wire to the register stay within one
cycle as in section 4.

The power grid keeps the structure of section 11 over the new outline: M5
and M6 straps over the top's rows and the macros, M7 straps every 10.8 um
that land on the tiles' M6 straps, and M8 and M9 at 10 um under the bump
lattice of section 11.3, which the bump script places anew over the die. The
clock tree keeps the groups of section 8.6 from the ``clk`` pin under the
middle of the south edge.

At 46% of the area left the band runs from 43% to 49%. The tiles and macros
cover 36,771.6 um2 and their halos, as the floorplan check measures them,
about 2,600 um2, which leaves about 12,570 um2. The four beat copies add
about 280 um2 of cells to the 5,624 um2 of the frozen outline, and the first
trial placed 6,135 um2 with its taps, 48.8% (floorplan check, run 033).

The arrangement routed no better than the portrait attempts of section
10.6. Its first global route overflowed by 83,508 tracks, and the best of
nine trials by 48,387, against 968 in the frozen outline (run 033). That
trial held the fill inputs and the return bus to M6 and M7, moved the return
bus over the south tiles with its stages in 8.64 um edge columns (die
289.116 x 179.820 um, 1.608:1), and thinned the M6 straps of the top to
10.8 um, the tile's M6 straps to 21.6 um and the top's M7 straps to 21.6 um.
It placed at 48.6% of the area left, within the utilization band. Over the
tiles and banks only M6 runs east-west, and this arrangement lays the fill
inputs, the line bus and the return bus all along that axis: its M6 stood
at 87% and its horizontal layers at 77% of the tracks that global routing
may use, against 66% for the vertical layers.

11 Power grid
=============

11.1 Structure
--------------

Each tile has M1 and M2 rails in its rows and M5 and M6 straps, and its M6
straps are its supply pins. The top has rails in its own rows, M5 and M6
straps over the macros to reach their M4 supply pins, M7 straps that land on
the tiles' M6 straps between the M7 signal tracks, and M8 and M9 straps fed
from a flip-chip bump array on M9. M8 and M9 carry power only. Over tile 0
the column cut needs about 760 of the 1,012 M7 tracks (section 10.4). The M7
straps, 0.288 um wide every 10.8 um for each net, take about 70 of them, so
the signals use about 80% of what is left, above the router's usual three
quarters; their wires run straight and the top routed without a violation
there (runs 020 and 021).

11.2 Static drop budget
-----------------------

The static drop limit of 3% per rail is shared between the levels, since
their drops add. A tile holds 0.6% and the top 2.4%. At the typical corner's
0.70 V these are 4.2 mV and 16.8 mV, 21 mV in all. Each of the 13 macros is
counted at 3 mW, 39 mW in all.

11.3 Bumps
----------

The bumps of each rail lie on a 50 um square lattice about centered on the die, and
the VSS lattice is offset by half a pitch in x and y, so the nearest pads of
the two rails are about 35 um apart. The pads are 16 um square and each spans at
least two M9 straps of its net. The pitch is an assumption until the chip's bump map
is known. The bump positions are the sign-off's supply sources for the top's
static drop.

12 Verification and sign-off names
==================================

The levels are ``dss_tile`` and ``dss_top``, the modes ``func`` and
``shift``, and the clocks ``clk`` and ``hclk``. The top-level testbench is
self-checking against a reference model and is run once for each of the runs
below.

==============================  ===================================================================
Run                             Content
==============================  ===================================================================
workload                        sustained fills, then sampling, bit-exact against the model, which prints
                                the figures below and gives the activity for power
random, seeds 1 and 2           random requests with result back-pressure, set conflicts,
                                equal-line pairs and random fills between
fill_edges                      32-word blocks from word 8, a base in bits 480 to 503, 16-word and
                                mixed 20 and 12-word bursts, a first block with a row across beats
                                0 and 1, clear blocks at a beat boundary, mid-burst and last, an
                                all-clear burst, twelve clear blocks in one beat, short blocks
                                mid-burst and last, a delta block of length 0, reserved mode, a
                                stray beat
arbitration                     a fill offered into a sustained request stream, back-to-back
                                same-set requests, header writes offered during a burst and in the
                                cycle a first beat is offered
isolated                        isolated requests and single return-bus beats with gaps, absent
                                samples after non-zero results, edge taps at position 3, every
                                compare function, reference edge values
resets                          each reset alone in mid-traffic, the clear-block case after a core
                                reset, an access in the first cycle after each reset, a fabric
                                reset during the control reload and during a transfer
registers                       every register, reset values, ERROR responses, counters
return_bus                      pulses and streams with the two-cycle check, core reset during
                                return-bus traffic
==============================  ===================================================================

The workload run prints the lines below, which the top's sign-off goals read.

===============================  ===================================================================
Line                             Meaning
===============================  ===================================================================
FIGURE samples_per_cycle         samples returned per clock over the steady sampling window, with no
                                 fills, no result back-pressure and no two-read requests
FIGURE line_reads                the ``LINE_READS`` value of the design under test
FIGURE fill_blocks_per_cycle     blocks written per clock over a steady window inside one burst of
                                 blocks of at most 32 words
FIGURE latency_cycles            the longest latency (interface specification, section 7.1) in the
                                 sampling window
FIGURE crossing_cycles           the return bus's measured delay in cycles
===============================  ===================================================================

The project's own scripts check the targets that the sign-off command does not
measure: utilization, SLVT share, channel widths, pin sides, macro
orientation, scan chains, the four-state reset simulation, flat timing across
the hierarchy, timing under the router's coupling model (section 17) and the
outline's aspect. A scan shift simulation runs through every chain.

Flat timing links the top with the tile's netlist in all eight places and
reads each level's parasitics, one corner and mode a session. It holds the
block to the budgets that its hand-off gives the chip: the port budgets
count from the reference registers that the top's written constraints of
the mode name, the slow corner's register for the -max budgets and the fast
corner's for the -min budgets, at every corner. The written constraints are
made from the routed top by the hand-off's own writing step. Picked in the
flat session itself, the register nearest the mean would be one of all the
tiles' registers too, which neither the top's sign-off nor the chip counts
from (run 041). The flat session of the crosstalk check counts its budgets
the same way. Flat timing also reports the mean clock arrival at the top's
registers and at each tile's registers, which shows how well the top's tree
meets the tiles' own.

13 Sizing parameter LINE_READS
==============================

``LINE_READS`` in ``dss_pkg`` is 1 or 2. It sets how many 384-bit lines the top
reads and broadcasts per clock, and with it the width of the tile's line bus
and tap select. Its effects are listed below.

=============================  ================  ================
Item                           LINE_READS = 2    LINE_READS = 1
=============================  ================  ================
tile ``line_bus``              768 bits          384 bits
samples per clock              8                 4
two-read request               two lines of one  any two
                               set               different lines
tile spine-edge pins           1,044             660
nets across the spine,         3,189 (run 011)   3,120 (run 015)
placed
=============================  ================  ================

The value was first set to 2, the larger allowed value: synthesis gave about
8 x 9,700 + 22,400 = 99,900 cells before placement, against the requirements'
estimate of 209,000, and 2 came nearest. No logic was added to reach a size.
The top then failed detailed routing twice with 323,635 and 366,019
violations in the logic strips (runs 009 and 010), after the strips had been
widened from the planned 6 um to 20 um and three compact outlines had
overflowed (run 011). Each strip carried a vertical trunk for all 768 bus
bits beside the row bases, deltas, results and the cells' own wiring, on
about 0.75 x 1,280 usable vertical tracks. ``LINE_READS`` is therefore 1, the
last remedy of section 14 (commit 3559244). The workload run still reaches 8
samples per clock, because each of its requests names one line; a request
that names two lines takes two cycles.

14 Risks
========

1. Center wiring. At ``LINE_READS`` = 2 the top's detailed routing stopped
   with 323,635 and 366,019 violations (runs 009 and 010). ``LINE_READS`` = 1,
   a copy of the beat for each tile column placed under its pins, a repeater
   in each channel for each beat bit, and five wire gaps between the banks
   brought the route to no violation in the frozen outline (runs 015 to 021).
   M7 over the top tile of each column carries about 80% of its free tracks
   (section 11.1), and the logic strips are 20.837 um wide, so a larger beat
   or lane format has no room left.
2. Top utilization and outline. The target of 46% and the locked outline of
   at most 52,000 um2 are missed (sections 10.2 and 10.6). In the frozen
   outline the banks, their gaps, the header store and the strips that the
   wiring needs leave the top's cells about a fifth of the area left by
   tiles, macros and halos (20.0%, run 032). Four arrangements within the
   locked outline overflowed global route by 135,761 tracks or more (run
   023), and a 46% die beside the bank column lies outside the locked ratio.
3. Bank read to tap register. The broadcast and the tile's tap select share
   one cycle over at least 230 um (section 4).
4. Tile pins. The tile's spine edge and north edge use a third and a half of
   their slots (section 10.5).
5. Typical-only macro views. Timing, power and drop figures that involve the
   macros are estimates.
6. Bump pitch. The 50 um pitch per rail is assumed. A coarser pitch in the
   chip's bump map lengthens the current paths in M8 and M9 and raises the
   top's drop.
7. Latency of two-line requests. At ``LINE_READS`` = 1 every request whose
   quads name two different lines reads twice, and in a stream of them
   every request after the first takes 10 cycles (section 4). The bound of 9
   holds for requests without contention only.
8. Hold cells at the top. Port paths keep most of the 3,148 hold cells of
   release 1.4 (section 8.6), against an aim of about 2,080.
9. Crosstalk. The router's crosstalk cures are off at the top, and no
   sign-off figure models coupling. With them on, the top took 28% more
   cells and its repair did not close (run 028). Under the router's
   coupling model the tile meets timing, but the top misses setup by
   241.4 ps and hold by 34.5 ps in release 1.4 (section 17). Three attempts
   have missed the top under the model (runs 036, 039 and 044), and no
   fourth follows.

15 Measured results
===================

The testbench figures below are from the RTL at ``LINE_READS`` = 1, where
every run of section 12 reports ``BENCH PASS`` (commit of the README's
figures). The workload run prints the ``FIGURE`` lines, and the latency of
two-read requests comes from the other runs.

====================================  ==============  ===================================
Figure                                Value           Run
====================================  ==============  ===================================
``samples_per_cycle``                 8.000           workload, requests that name one
                                                      line each
``line_reads``                        1               workload
``fill_blocks_per_cycle``             0.500           workload
16-word blocks                        0.513           workload
32-word blocks from word 8            0.500           workload
mixed 20 and 12-word blocks           0.500           workload
``latency_cycles``, one read          8               workload, all 700 requests of the
                                                      window
latency, two reads                    9               isolated
latency, two reads back to back       10              arbitration
``crossing_cycles``                   2               workload
====================================  ==============  ===================================

At ``LINE_READS`` = 2 (commit 4aa2ab4) the same runs gave the same figures,
with ``line_reads`` 2. Before the base capture of section 5.2 (commit
e6dfda1), 32-word blocks from word 8 filled at 0.333 blocks per clock.

The synthesis and layout figures are listed below with the run that gave
them (run table and run records).

====================================  ===============================  ==========
Figure                                Value                            Source
====================================  ===============================  ==========
tile cells at synthesis               9,294, 2,330 of them flops       run 014
tile cell area after the scan swap    1,614.3 um2                      run 014
tile outline                          64.800 x 54.000 um               run 014
tile setup and hold at sign-off       +77.8 ps SS, +9.9 ps FF          run 040
tile under the coupling model         +37.5 ps SS, +8.4 ps FF          run 040
top cells of its own at synthesis     25,491, 8,259 of them registers  run 040
total cells before placement          99,721 by the sign-off's count   run 040
top outline                           204.714 x 327.510 um, 1.600:1    run 040
top utilization, placed               20.0%, target 46%                run 040
top setup and hold at sign-off        +40.9 ps SS, +6.51 ps FF         run 043
top clk insertion at sign-off         365.7 ps SS, 227.7 ps FF (mean   run 043
                                      at the port registers)
top hold cells                        3,148 (2,333 clock stage, 430    run 043
                                      route stage, 385 repair stage)
flat timing, both levels routed       setup +39.40 ps SS, hold         run 043
                                      +6.93 ps FF, every corner and
                                      mode met
top static drop                       1.44% (estimate)                 run 043
top router violations                 0                                run 043
top scan chains                       16 ``clk`` chains of 1,672 or    run 040
                                      1,673 flops, one ``hclk`` chain
                                      of 133
====================================  ===============================  ==========

16 RTL freeze
=============

The RTL was frozen at commit 4aa2ab4 with ``LINE_READS`` = 2. Later RTL
changes need a reason from a report, a review or a failing test, and
coverage of lines and branches runs in continuous integration from that
point on. The changes that followed are listed below with their reasons.

==========  ===============================================================
Commit      Change and reason
==========  ===============================================================
1973734     The fill engine's row takes are formed by age and placed by
            tag. Written through a tag-indexed array they read as 138
            combinational loops (the sign-off ``rtl`` check of the first
            routed top).
3559244     ``LINE_READS`` = 1. The top's detailed routing stopped twice with
            more than 320,000 violations in the logic strips at 2 (runs 009
            and 010), and the floorplan study found no outline that routed
            (run 011); the plan names this the last remedy (section 13).
739f0b4     Both edges of ``rst_n`` pass the reset synchronizer. Its
            asynchronous clear reached the data inputs of the synchronous
            resets at any time in the period (sign-off ``crossings`` item
            ``reset/rst_n``).
f8d31d5     A copy of the fill beat for each tile column. One register beside
            the spine fed all eight tiles, and 53% of the wires named in
            channel 0's overflow were its beat bits (run 015).
16b4d92     The reset synchronizer's scan bypass as library cells. Written as
            a multiplexer, synthesis folded ``rst_n`` into the reset logic
            through a term that ``scan_mode`` held at 0 does not block
            (routed top's setup report, run 017).
a865efa     Bits 7:0 of ID come from the revision group, tie-cell pairs
            read as signals (section 18.8). In release 1.4's synthesized
            netlist the ID bits have no cell of their own, since synthesis
            folded the constant into the read multiplexer, so no metal
            revision could change them. Commit 2ef8d89 keeps the locked
            bench files as they were (design review E1).
be10d15     Every offered first beat lowers ``hdr_ready``, also in the tail
            of a running burst. The fill engine took a first beat as offered
            only outside a burst or once every block had its stream pointer,
            so a header write taken in the tail reached the waiting burst
            (interface specification, sections 7.5 and 8; run ``races``).
be10d15     After a core reset the control receiver acknowledges without a
            load any transfer begun before it, and with ``core_ready`` low
            loads only a reload. It had taken a transfer in flight at the
            reset as its reload, with the older values, and raised the
            readies before the register block could see the reset
            (interface specification, section 9.1; run ``races``). The
            readies now rise at most 12 ``hclk`` plus 14 ``clk`` cycles
            (44 ns) after the later reset ends, and a transfer offered in
            the first cycle after a core reset is taken 23 to 27 cycles
            later instead of 4 (run ``resets``).
==========  ===============================================================

Since release 1.7 both changes of commit be10d15 are carried as
``eco/port_mends.patch`` and wired into the routed top as an ECO (section
19), and ``rtl/`` holds the RTL of release 1.5.

The outline frozen with the RTL is kept. It was derived from the measured
areas at ``LINE_READS`` = 2 as listed below. The tile's outline follows its
own area, and shrank with ``LINE_READS`` = 1 to 64.800 x 54.000 um inside the
same top outline.

=====================================  ===================================
Item                                   Value
=====================================  ===================================
tile cell area after the scan swap     1,663.4 um2 (``LINE_READS`` = 2)
tile core at 50%                       3,326.8 um2, drawn 63.504 x 52.920 um
tile outline with its 1.08 um margin   65.664 x 55.080 um, 3,616.8 um2
top height                             south strip 12.29 + set 0 column
                                       295.08 (header store, six banks,
                                       halos) + north strip 20.25 um
top width at 1.6:1                     204.714 um
top outline                            204.714 x 327.510 um,
                                       67,045.9 um2, 1.600:1
=====================================  ===================================

An outline that met 46% would be about 50,914 um2, which beside the bank
column lies outside the locked ratio (section 10.6). The floorplan study tried three such outlines
at ``LINE_READS`` = 2; none routed (section 10.2 and run 011). In the frozen
outline the header store now stands beside the bank column (section 10.1),
and the top's utilization target stays open (section 14).

17 Crosstalk
============

17.1 Method
-----------

The sign-off command models no coupling. Timing with coupling is taken with
the router's coupling model: late edges are put off and early ones hastened
by each net's share of coupled wire, read from the routed wires of the
database, and by the timing windows of its neighbours, at the model's
default factor and with no other term of the router's sign-off aim. Each
level is timed on its routed database and the router's extraction, and the
flat hierarchy on one flat copy of both routed layouts, so that its
extraction also sees the top's wires over the tiles' wires. Every corner and
mode is timed in a session of its own, once as the sign-off times (plain)
and once with the model (coupled). The constraints are read after the
parasitics, so that the port budgets count from the register that sign-off
picks (section 8.6); in the flat hierarchy they count from the registers
that the top's written constraints name, as in flat timing (section 12,
since run 041). ``make signoff`` runs this check (``crosstalk-timing``)
beside the sign-off command; it fails on negative setup or hold slack in the
coupled state, and its failing case removes the hold buffers of one victim
path from the routed tile. For each failing group it reports the worst path
stage by stage in both states, and the 20 nets of largest delta with their
routes, driver, fan-out and the floorplan structures they cross.

17.2 Release 1.2
----------------

The worst slack of release 1.2 is listed below (run 038), in ps, over every
mode, with the failing endpoints of the functional mode in the coupled
state.

========  ===============  ===============  ===============  ===============
Level     Setup SS plain   Setup SS         Hold FF plain    Hold FF
                           coupled                           coupled
========  ===============  ===============  ===============  ===============
tile      +38.2            -14.0 (27)       +9.8             -2.8 (2)
top       +41.6            -212.0 (1,118)   +5.1             -42.7 (262)
flat      +37.0            -210.0 (2,957)   +3.5             -41.6 (490)
========  ===============  ===============  ===============  ===============

On every failing path of the top the clock stages keep their delay under the
model, so the change lies on data, and at FF also in the hold times of the
SRAM pins and registers, which the model raises by 16 to 25 ps. The deltas
sit on weak cells that drive the north strip's wires (delay cells of the
hold repair on the fill inputs, request and cut registers driving their
broadcasts, the return-bus output buffers in channel 0) and on the fill
engine's decode logic. No net of the lists is longer than 224 um and no scan
branch longer than 4 um at the top.

17.3 Closure
------------

The tile is laid out with the model on from placement on, with hold margins
of 6 and 10 ps at the clock and route stages, and meets it at every corner
(runs 036 and 040). The top was laid out with the model on in every stage in
eight trials (runs 036 and 039). The best reached -76.4 ps of setup and
-6.0 ps of hold at FF at the clock stage and -234.8 and -70.3 ps on global
routes. Under the model the top's hold repair needs 5,900 to 7,800 cells at
the clock stage, against 3,180 in the plain flow, which crowd the north
strip round the fill-input registers and the fill engine, and the coupled
repairs double the global-route overflow. Closing the top needs room in the
north strip, repeaters on the line bus along the spine and clock arrivals
skewed for the row-base prefix paths, which is a change of floorplan and
clock plan. Release 1.3 therefore takes the coupled tile with the top laid
out in the plain state.

17.4 Release 1.3
----------------

The worst slack of release 1.3 is listed below (run 040), in the same form
as in section 17.2.

========  ===============  ===============  ===============  ===============
Level     Setup SS plain   Setup SS         Hold FF plain    Hold FF
                           coupled                           coupled
========  ===============  ===============  ===============  ===============
tile      +71.6            +37.5            +10.1            +8.4
top       +50.1            -172.8 (1,162)   +1.3             -30.2 (768)
flat      +41.9            -199.4 (2,984)   -1.8 (8)         -32.5 (1,088)
========  ===============  ===============  ===============  ===============

The flat copy's plain hold of -1.8 ps lies on eight port inputs, the worst on
request inputs whose registers the repair stage moved to later clock nets to
hold the port registers' spread. The flat timing check, on the sign-off's
extraction of each level, reads -4.72 ps at FF on fill and request inputs
(section 15), where the top's own sign-off reads +0.4 ps on the same path. In
the flat hierarchy the constraints took the port budgets' reference register
among the tiles' registers too, which the top's sign-off leaves out; since
run 041 the flat checks count them from the top's written constraints, and
on release 1.3's layouts flat timing then reads +1.48 ps at FF.

17.5 Release 1.4
----------------

The worst slack of release 1.4 is listed below (run 043), in the same form
as in section 17.2, with the flat hierarchy's budgets counted from the top's
written constraints.

========  ===============  ===============  ===============  ===============
Level     Setup SS plain   Setup SS         Hold FF plain    Hold FF
                           coupled                           coupled
========  ===============  ===============  ===============  ===============
tile      +71.6            +37.5            +10.1            +8.4
top       +41.5            -241.4 (1,549)   +10.1            -34.5 (1,051)
flat      +33.9            -266.4 (3,096)   +8.6             -37.6 (1,364)
========  ===============  ===============  ===============  ===============

The tile is release 1.3's. The top's plain hold rose to the repair stage's
10 ps margin, and its setup fell by 8.6 ps, most on port outputs, which now
carry hold cells. Under the model the top and the flat hierarchy lose more
than in release 1.3: setup at SS by 68.6 and 67.0 ps more, on internal
paths, port inputs and scan links, and hold at FF by 4.3 and 5.1 ps more,
on port inputs, tile-to-top paths and the SRAM inputs (run 043, section 3).
The clock stage's setup repair of release 1.4 rebuilt much more logic than
release 1.3's, which is the likeliest source; it was not analysed further.

17.6 Third attempt
------------------

Two attempts laid out the top with the model on in every stage and changed
repair settings only (runs 036 and 039). The third (run 044) kept the
locked outline, RTL, port budgets, channel rule and pin edges, mended the
SRAM clock step and the route stage's budget references first, and then
changed structures after a review of its plan (design review, findings X1
to X10). The plan rested on these measurements of release 1.4 and run
039's trials.

* The north strip is 53.1 um tall (197 rows, 9,920 um2) and holds 1,850
  um2 of cells at release 1.4's clock stage and 2,090 to 2,139 um2 in
  trials F and H, about 21%. The crowding is local: the beat band beside
  the bank tops is at 57 to 58%, with bins of 10.8 by 5.4 um at 93%.
* Fitted on release 1.4's coupled stages longer than 30 um, the coupled
  delay is 2.11 ps/um behind BUFx4f, 1.46 behind BUFx5 and 0.93 behind
  BUFx6f, estimates from one or two stages each. Most of the added delay
  sits behind weak drivers on stages under 60 um, not on long wires.
* The prefix paths' apparent 51.8 ps between launch and capture is the 5%
  derate. The row-base registers stand 2.8 ps after the port registers'
  mean, between two coupled misses (into them from the tiles and out of
  them to the tiles), so no clock shift was kept.

The structures tried are listed below. The first trial took the plan as
written; the others took the review's fixes.

=================================  ==============================================
Structure                          Outcome (run 044)
=================================  ==============================================
60 um cap on every wire            18,447 buffers, 23,556 tracks of overflow;
                                   dropped
row-base clock lag                 no gain (derate, not skew); dropped
BUFx4f, INVx1, INVx2 left out of   kept in trials 2.2 to 2.9
the repairs
beat band counted with its         34 rows instead of 22
drivers, sized at 0.45
SRAM lead 60 ps at SS under the    reached within the step's tolerance
model
hold margins -10, -10 and 0 ps     3,200 fewer hold cells than margins of 0
under the model, plain hold to
10 ps at the repair stage
repair stage ends after a round    avoids a third round that lost 64 ps
that gains no setup
=================================  ==============================================

With these the top alone read -50.3 ps of setup at SS and met hold under
the model (trial 2.8), and the flat copy -93.8 ps of setup (trial 2.7), all
within half of release 1.4's misses. The flat copy's hold at FF did not
come within half: the fill inputs read -32.3 ps there, where the top alone
meets hold, because the model raises the beat copies' hold time by about 30
ps and the beat band has no room for more delay cells (a margin of 15 ps
left router faults). The router's power report reads these layouts 4.9%
over release 1.4's. No candidate met a rule of the release plan, so
release 1.4 stays, and no fourth attempt follows.

17.7 Not modelled
-----------------

The model gives delay only, so glitch noise on quiet nets is not judged.
Level timing does not see a top wire coupling to the tile's wires beneath
it; the flat copy does. The SRAMs have a typical view only and their
internal coupling is not modelled.

18 ECO readiness (release 1.5)
==============================

18.1 Aim
--------

A block that is placed many times on a die is mended after tape-out by metal
revisions: the base layers stay, a few masks above them change, and the ID
register says which revision a die carries. Release 1.4 has no spare cell
and an ID register that synthesis folds into the read multiplexer. Release
1.5 adds spare-cell clusters to both levels and a metal-programmable
revision field, proves on a dry run that a metal-only change passes the
flow and sign-off's ``frozen`` check, and changes nothing else: the
function (ID reads 0x44535301), the limits, both outlines (top 204.714 x
327.510 um, tile 64.800 x 54.000 um), the port budgets, the pin edges and
orders and the pending list stay.

18.2 Mix
--------

The final netlists of release 1.4 (rebuilt from its commit) hold, by kind,
in the tile BUF 4,245, SDFH 2,330, INV 2,097, AO32 1,163, FA 694, AO221
483, OA332 351, AO21 269, OR2 256, AND2 221, XOR2 122, NOR2 98, OAI21 83,
NAND2 74, AO22 72, OAI22 68, XNOR2 45, AOI21 37 and AOI22 25 among others,
and at the top BUF 9,816, INV 9,330, SDFH 8,247, AO32 3,178, AO21 1,827,
AND2 1,179, OA332 852, XNOR2 304, XOR2 259, OAI22 221, NOR2 212, OAI21 145,
NAND2 116, AOI21 98 and AO22 97. The most used drives are INVx1, BUFx2,
SDFHx1 and, in the tile, BUFx4 (1,248) and INVx2, at the top BUFx4f (4,356)
and INVx2. Every cluster holds one cell of each of these kinds:

=================  ==========================  ==========================
Kind               Tile cluster                Top cluster
=================  ==========================  ==========================
inverter           INVx1, INVx2                INVx1, INVx2
buffer             BUFx2, BUFx4                BUFx2, BUFx4f
NAND2, NOR2        NAND2x1, NOR2x1             NAND2x1, NOR2x1
AOI, OAI           AOI21x1, OAI21x1,           AOI21x1, OAI21x1,
                   AOI22x1, OAI22x1            AOI22x1, OAI22x1
XOR, XNOR          XOR2x1, XNOR2x1             XOR2x1, XNOR2x1
2:1 multiplexer    AO22x1 with an inverter     AO22x1 with an inverter
                   of the cluster on the       of the cluster on the
                   select                      select
flip-flop          SDFHx1 (the scan swap's     SDFHx1
                   twin of DFFHQNx1)
clock gate         none                        ICGx1
ties               TIEHIx1, TIELOx1            TIEHIx1, TIELOx1
cells              14 + 2 ties                 15 + 2 ties
width in one row   7.074 um                    8.100 um
area               1.910 um2                   2.187 um2
=================  ==========================  ==========================

The kit has no 2:1 multiplexer cell outside the excluded sizes, so the
multiplexer is an AO22 with the select inverted by the cluster's INVx1, as
in the reset synchronizer's bypass. One cluster takes a counter bit (the
flip-flop, the XOR for the sum, the NAND2 and an inverter for the carry)
or the fix of one small compare (an XNOR per bit and the NAND2, NOR2 and
AOI of the reduction for two bits, four across two clusters).

18.3 Count and area
-------------------

================================  =================  ==================
Figure                            Tile               Top
================================  =================  ==================
clusters                          12 (4 x 3 grid)    37
spare cells (ties aside)          168                555
tie cells                         24                 74, and 16 in the
                                                     revision group
share of release 1.4's final      1.22% of 13,773    1.35% of 41,248
cells
spare and tie area                22.9 um2           80.9 um2
================================  =================  ==================

The top's count is set by its places (section 18.4): the channels and the
strips' shape need 37 clusters for the 40 um bound, a third more than
1%. The tile's core is 62.640 x 51.840 um (3,247.3 um2); the clusters add
0.71% of it, so the project's floorplan check reads about 52.1% against
its 50% (release 1.4: 51.4%), within its 3%. The clusters go in after the
outline is computed, so the outline does not grow.

18.4 Places and the bound
-------------------------

An ECO wire runs on M2 and M3, at 0.032 kohm and 0.173 fF a micron on the
platform's estimate (M2 alone: 0.046 kohm and 0.185 fF). At SS an x1
cell's delay rises by about 5.1 ps a fF (INVx1, 20 ps input slew). A
BUFx4f adds about 1.6 ps a fF but about 26 ps of its own, so it shortens
none of these wires. The delay that one ECO wire adds at SS is given
below.

=========  ===========  ==========  ===================  ======================
Wire       Capacitance  Wire RC     From an x1 cell      Through the cluster's
                                                         BUFx4f
=========  ===========  ==========  ===================  ======================
20 um      3.5 fF       1.1 ps      about 19 ps          about 33 ps
40 um      6.9 fF       4.5 ps      about 41 ps          about 36 ps
=========  ===========  ==========  ===================  ======================

The tile's bound keeps one ECO wire near 20 ps, about 2% of the 943 ps
period. The top's logic regions cover about six times the tile's core, and a
20 um bound there would need about 150 clusters, so its bound is 40 um and
one ECO wire costs about 40 ps, about 4% of the period. A gate wired into a
top path and back therefore needs about 80 ps of setup slack on that path,
or a cluster nearer than the bound; the spare check reports each kind's
distances, and the ECO's own timing check judges the result. The bound is
measured from the origin of a placed logic cell to the origin of the
nearest spare of each kind, along x plus y.

Tile: the clusters stand at the centres of a 4 x 3 grid over the core, at
a pitch of 15.66 x 17.28 um; the farthest point of the core lies 16.5 um
from a centre, and a cell of a cluster lies within 1.4 um of its centre.

Top: the logic regions are the two spine strips (x 68.38 to 82.06 and
122.66 to 136.32 um between the pin lanes, y 12.2 to 285), the north strip
over and beside the beat band, the south strip, and the return-bus fences
at the channels' ends. The channels between the fences carry wires and
repair buffers only, the beat band and the bank gaps are full, and the
macro halos and pin lanes are kept out; no cluster stands there. The 37
places are:

======================================  ======  ==========================
Where                                   Count   Centres (um)
======================================  ======  ==========================
spine strips at each channel's height,  6       x 69.75 and 134.9, y 82.8,
tile side                                       148.6, 214.5
spine strips at the bank gaps' heights  10      x 78.0 and 126.7, y 17.0,
and the south end                               56.7, 102.8, 194.9, 240.9
return-bus fences (one each)            8       x 7.45 and 197.3 at the
                                                three channels; x 2.4 and
                                                202.2, y 11.0 for group 3
north strip, two rows                   10      x 18, 58, 100, 145, 187 at
                                                y 287.5 and 313.0
south strip                             3       (35, 5), (90, 5) on hclk,
                                                (165, 5)
======================================  ======  ==========================

On release 1.4's placement no logic cell lies more than 36.3 um from a
place (the channel repeaters midway between a fence and the spine are the
farthest). A cluster is laid from its place in rows of 2.7 um over free
sites, clear of cells, halos and blockages, and stands FIXED before global
placement; a place with no room within 20 rows stops the floorplan.

18.5 Flip-flops and the clock
-----------------------------

Each spare flip-flop's clock pin is on its domain's clock net before the
tree is built, so the tree builder balances it as a sink like any register:
``clk`` everywhere but the south cluster beside the AHB registers, whose
flip-flop takes ``hclk``. The flip-flops are not dont_touch, since the tree
builder reconnects their clock pins. D, SI and SE are tied low in the
cluster. The spare flip-flops are not on the scan chains: an ECO that uses
one joins it where its logic goes, and the chains' length and order stay
release 1.4's. The project's scan-shift check runs on the chains as they
are; the floorplan check counts the spares apart from the scan flops. The
top's spare clock gate keeps its clock pin tied low: hung on the tree it
would be a sink that gates nothing, and a clock-gating ECO needs a new
branch anyway.

18.6 Ties
---------

Each cluster has its own TIEHI and TIELO beside its cells. The inputs of
NAND2, AOI21, AOI22, XNOR2 and AO22 are tied high, all others low, so that
each tie drives about half the cluster on a wire of a few microns that an
ECO cuts on M1 to M3. The outputs stay open.

18.7 Protection
---------------

==================  ======================================================
Step                How the spares survive
==================  ======================================================
synthesis           the spares are not in the RTL; the revision group's
                    ties and bit nets are kept by the synthesis script
floorplan           created by ``flow/lib/spares.tcl`` after the scan swap
                    and the outline, FIXED
placement, repair   FIXED cells are not moved; combinational spares, ties
                    and tie nets are dont_touch, so no repair resizes,
                    buffers or removes them; flip-flops have no load to
                    repair
buffer removal      dont_touch buffers are skipped
scan stitching      cells named ``spare_*`` are left out
clock tree          flip-flops are sinks; the spare clock gate is left out
                    of the gate steps
fill                fillers go only into free sites
==================  ======================================================

Where a sign-off check must list them, the entry names ``spare_*`` alone,
with the reason.

18.8 Revision field
-------------------

Bits 7:0 of ID come from the revision group ``u_regs.u_ahb.u_revision``:
for each bit a TIEHIx1 (``g_bit[i].u_high``) and a TIELOx1
(``g_bit[i].u_low``), and the bit wired to one of them by the parameter
``REVISION`` (0x01). The synthesis script keeps both cells of each pair and
the bit nets, so the read multiplexer takes the bits as signals. The
floorplan places the eight pairs side by side, high left of low, from
(72.5, 10.0) um beside the AHB registers, FIXED and dont_touch. A metal
revision moves a bit's wire to the other cell of its pair on M1 to M3 and
their vias. Bits 31:8 stay constant. The interface (section 6.1) names the
field; the change is listed in section 16.

18.9 Layout
-----------

Both levels are rebuilt on release 1.4's floorplans with the spares. The
top also takes run 044's part-1 mends: the clock stage times its choice of
net for each SRAM's buffer, and the route stage reads its constraints again
on the global routes. Trial 1.6 of run 044 left two slew faults after its
repair rounds; they are traced to their cause and mended before the mends
go in. The top's figures are given with and without the mends at the clock
stage and at the final stage.

18.10 Checks
------------

``scripts/check_spares.py`` reads a level's final DEF and reports the
clusters by kind, their places, the largest distance from a placed logic
cell to the nearest spare of each kind, the inputs tied in their own
cluster, the outputs open and the places fixed, and the revision group
with each bit's pair. It fails on a missing cluster, a loaded spare output,
a distance over the bound (20 um tile, 40 um top) or a revision bit
without its pair, and its failing case runs in continuous integration. It
runs in ``make signoff`` among the project's checks and writes the spare
map of the hand-off notes.

18.11 Dry run
-------------

A make-driven stage of the top's flow (``flow/dss_top/revision_eco.tcl``)
sets the revision on the routed top: for the dry run, 0x02, so bit 0 moves
from its tie-high to its tie-low and bit 1 from its tie-low to its
tie-high. The old wires of the touched nets are removed, the nets routed
again on M2 and M3, and DEF, netlist and GDS written. The route stage of
the base blocks M4 over the revision nets, so their wires stay on M1 to M3
and a revision changes no layer above. The RTL change is a patch in
``eco/`` applied to a copy of the RTL, which is resynthesised for the
equivalence proof. A configuration of its own (``signoff/dss_top_eco.toml``)
takes the base's routed DEF as its ``[frozen]`` start, with keep =
base_layers, pins, pin_order and outline, and holds every layer but M1, V1,
M2, V2 and M3 unchanged; ``frozen``, ``equiv``, ``routing``, ``drc``,
``slack`` and ``electrical`` run on it. It is not part of ``make signoff``.

18.12 Release rules
-------------------

Release 1.5 needs: ``dss_tile`` SIGNOFF PASS; ``dss_top`` open on the
die-area goal alone, with the pending list unchanged; flat timing passing
in every corner and mode; plain sign-off setup at SS of +25 ps or more and
hold at FF of +4.0 ps or more at the top, +50 and +4.0 ps in the tile;
every other project check passing except the crosstalk check; top power at
TT within 5% of 114.26 mW; and the dry run's ``frozen`` passing with
base_layers kept and its equivalence proved. Otherwise release 1.4 stays
and the work stays on main behind a make variable.

18.13 Outcome
-------------

Run 045 built release 1.5 at commit f090bf3 and met every release rule:
``dss_tile`` SIGNOFF PASS with +77.3 ps of setup and +8.86 ps of hold;
``dss_top`` OPEN on the die-area goal alone with +50.1 and +4.19 ps; flat
timing passing in every corner and mode (+52.67 and +4.25 ps); every
project check but the crosstalk check passing; power at TT 114.70 mW,
0.38% over release 1.4; and the dry run's ``frozen`` passing with base
layers kept and its equivalence proved. The farthest logic cell from a
spare of each kind lies 17.4 um away in the tile and 36.7 um at the top.

19 Port mends ECO (release 1.7)
===============================

19.1 Aim
--------

Release 1.7 carries the two port mends of commit be10d15 as a metal-only
ECO on release 1.5's routed top, so that the top keeps release 1.5's
placement, hold repair, routing and margins. The frozen design is release
1.5's RTL and scripts, which make rebuilds to the same database (final
stage +41.8 ps of setup at SS and +10.1 ps of hold at FF, 3,197 hold cells
and 4,414 repair buffers). The mends are ``eco/port_mends.patch``, which
make applies to copies of the RTL, the testbench and the design
description, and the top that is signed off and handed off is the ECO's
stage ``7_eco``.

19.2 Logic
----------

The mends change two places of the top. The fill engine's first-offer term
loses its factor (``!active | input_closed``), and the control link's core
side gains the four registers ``sync_filled[1:0]``, ``armed`` and, on the
fabric side, ``send_reload``. In release 1.5's netlist the first-offer term
is an OA21 whose OR pins take ``!active`` and ``input_closed``, so holding
the ``input_closed`` pin high leaves ``fill_valid & first``. It feeds
``hdr_ready`` and ``fill_hold``; ``fill_hold`` is unchanged, since a burst is
active wherever the factor mattered. The control link's ``!load`` is an
OR2 of the synchronized request's QN and the acknowledge, which drives the
load tree of 26 registers. It keeps that tree and takes the gated request
in place of the QN.

The table below lists the spare cells that the ECO wires in, by the signal
that each drives. Spare flip-flops have QN alone, so each holds its
register's true value and drives its complement.

==========================  ==============================================  =========
Signal                      Function                                        Spare
==========================  ==============================================  =========
``send_reload_n``           register, ``hclk``                              c35 SDFH
``send_reload``             INV                                             c35 INV
``send_reload_next``        AO22 of ``start`` and ``!core_ready_fabric``,   c35 AO22
                            else ``send_reload``
``core_rst``                INV of the inverted reset                       c03 INV
``request_sync``            INV of the synchronizer                         c03 INV
``armed_n``                 register, ``clk``                               c03 SDFH
``armed_hold``              OAI21: ``armed`` or ``sync_filled[1] &          c03 OAI21
                            !request_sync``
``armed_next``              AO22 as AND2 with ``core_rst``                  c03 AO22
``load_enable``             AOI21: ``armed & (core_ready | send_reload)``   c03 AOI21
``take_n``                  NAND2 of ``request_sync`` and ``load_enable``,  c03 NAND2
                            into the OR2 of ``!load``
``sync_filled_n[1]``        register, ``clk``                               c04 SDFH
``sync_filled_next[1]``     NOR2 of the inverted reset and                  c04 NOR2
                            ``sync_filled_n[0]``
``sync_filled_n[0]``        register, ``clk``, D from ``core_rst``          c00 SDFH
first-offer OR pin          tie-high                                        c31 TIEHI
==========================  ==============================================  =========

The script (``flow/dss_top/mends_eco.tcl``) finds every cell it changes from
the named registers of the RTL and checks the structure above before it
edits, so it stops rather than wire a netlist that differs. It takes the
nearest unused spare of each kind.

19.3 Scan
---------

The four new registers join the scan chains, since the scan check refuses a
spare flip-flop in use off the chains. Each joins a chain of its own clock
that has the fewest top flops, between two flops of that chain that shift
into one another directly, through a spare buffer on each side. At FF a
spare flop's clock arrives up to 45 ps before and 25 ps after its
neighbours', and the direct links of a trial read 0.6 and 4.9 ps of hold.
The chains stay within one flop of each other: chains 7, 13 and 14 of
``clk`` hold 508 top flops, as chains 11 and 15 did already, and the
``hclk`` chain holds 134.

19.4 Layout
-----------

The touched nets lose their wires and are routed again on M2 to M7 with the
router's ECO settings (``tools/pnr_eco_hooks.tcl``). No cell is added,
removed, moved or resized. The configuration of the ECO
(``signoff/dss_top_mends.toml``) takes the base's routed DEF as its
``[frozen]`` start with keep = base_layers, pins, pin_order and outline,
holds V0 and the supply layers V7 to M9 unchanged, and has goals of no
cell added, removed, moved or resized. It judges the top against the
mended RTL (``equiv`` against the mended RTL synthesised again, ``rtl``
against its Verilog, the testbench with run ``races`` and its mutants).

The port budgets count from the register nearest the mean clock arrival at
the registers. Registers at the mean can be clocked up to
1.55 ps apart in the flat hierarchy and 0.6 ps under the coupling model, and
the ECO's wires move the mean by 0.0006 ps at FF, enough to pick another
one. The ECO keeps the base's clock tree and registers, so its written
constraints name the base's reference registers, which the chip's
constraints then keep, and the crosstalk check times the top from them as
it times the flat hierarchy.

19.5 Checks and release rules
-----------------------------

``make equivalence-mends`` proves the ECO's netlist equal to the mended RTL
with the equivalence checker, and ``make sim-mends`` runs the testbench on
the mended copies. The spare check reads the ECO's list of spares in use
(``7_eco.spares_in_use``): a listed spare must have left its ties, and no
other spare may drive a load.

Release 1.7 needs what release 1.5 needed (section 18.12), with the top
judged at stage ``7_eco``, and against release 1.5 no loss on the figures
under the router's coupling model: top setup at SS of -164.8 ps or better,
flat setup of -206.1 ps or better, top hold at FF of -22.9 ps or better and
flat hold of -24.2 ps or better, with sign-off hold at FF of +4.0 ps or more
at the top.

19.6 Outcome
------------

Run 048 built release 1.7 at commit 3dff950. The ECO wired 21 spares and
one tie-high with no cell added, removed, moved or resized, 47 nets routed
again, no router violation and no antenna fault. These rules are met:
``dss_tile`` SIGNOFF PASS; the top's sign-off setup at SS of +50.1 ps and
hold at FF of +4.19 ps; flat timing passing in every corner and mode
(+52.67 and +4.25 ps); power at TT 114.72 mW; under the coupling model the
top's -164.8 and -22.9 ps and the flat hierarchy's -206.1 and -24.2 ps,
release 1.5's figures; and every project check but the two below. The top
keeps its 3,197 hold cells and 4,414 repair buffers.

These are not met:

* ``dss_top`` is OPEN on ``equiv`` besides the die-area goal. It leaves 7
  of the fill engine's prefix-sum registers undecided against the
  resynthesised RTL, while ``rtl`` and the equivalence proof of ``make
  equivalence-mends`` pass; it stands in the pending list as a fault of the
  command.
* The spare check fails its 40 um reach bound near the control link, whose
  nearby spares the ECO used, and stands in the pending list. The crosstalk
  check fails as before.
* The revision dry run was not run on the ECO's stage.
