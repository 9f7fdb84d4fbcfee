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
banks. A sample request carries two pixel quads. Every clock the top reads up
to two lines and broadcasts them to all tiles, and each tile converts its
reference, compares it with its four taps and returns the sum of the passing
bilinear weights as an exact FP32 value. Tag lookup and miss handling stay in
the L1 control outside the block.

The main figures are listed below. Cell counts and areas are estimates until
the first synthesis and placement (section 15).

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk``             943 ps (1.06 GHz) at SS, 0.63 V, 100 C
Fabric clock ``hclk``          2.5 ns (400 MHz), asynchronous to ``clk``
Scan shift                     10 ns (100 MHz) on both clocks
Tile cells                     about 24,000 each, 8 instances (estimate)
Top cells of its own           about 17,000 (estimate)
Total                          about 209,000 placed cells and 13 macros
Line banks                     12 x ``fakeram_256x64``, two sets of six
Header store                   1 x ``fakeram7_256x32``
Sampling throughput            4 x ``LINE_READS`` samples per clock
Fill throughput                one block per two clocks inside a burst
Request to result              7 cycles planned, 9 cycles bound
Return bus                     512 bits west to east, exactly 2 cycles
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

==================  ==================  ===============  ==========================================
Instance            Module              Place            Function
==================  ==================  ===============  ==========================================
u_reset_sync        dss_reset_sync      south strip      core reset synchronizer
u_request           dss_request         north strip      request input register, line compare, set
                                                         check, read issue, lane controls,
                                                         ``req_ready``
u_fill              dss_fill_engine     north strip      fill input register, header reads,
                                                         pointer, cut strobes, base capture, burst
                                                         control
u_fill.u_prefix     dss_row_prefix      north strip      row-base prefix, two block entries
u_header            dss_sram_header     spine            header store, head of the set 0 column
u_bank_s0_m0..m5    dss_sram_line       spine            set 0 line banks, west macro column
u_bank_s1_m0..m5    dss_sram_line       spine            set 1 line banks, east macro column
u_bus               dss_line_bus        logic strips     bank addresses, write data assembly, bus
                                                         registers
u_result            dss_result          south strip      lane result collection, zero forcing,
                                                         result FIFO, credit count
u_regs              dss_regs            south strip      AHB-Lite slave, registers, counters,
                                                         crossings
u_return_bus        dss_return_bus      channels, south  two 512-bit stages in four groups, no
                                        strip            reset
u_tile_0..u_tile_7  dss_tile            tile array       lane i and block row i
==================  ==================  ===============  ==========================================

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
      (UNORM24 reference, weights)
E3    tile stage 3: taps selected from the broadcast bus, carried fields
E4    tile stage 4: pass bits and weights
E5    tile stage 5: sum of passing weights
E6    tile stage 6: FP32 lane result
E7    result FIFO write, ``res_valid`` high in cycle 7
====  =============================================================================

Bus A carries set 0 and bus B carries set 1, not quad 0 and quad 1, so no
swap sits on the path from the banks to the taps. Each sample's line select
becomes a bus select in cycle 0. When both quads name the same line it is read
once. When they name two lines of one set, or ``LINE_READS`` is 1 and they name
two different lines, the second line is read at E2 and the request completes
one cycle later, with ``res_valid`` in cycle 8. ``req_ready`` is then low in
cycle 1 so that the next request cannot meet the second read. The pipeline
itself never stalls. Back-pressure acts through the credit count of the result
FIFO (interface specification, section 7.3).

The bank read data is registered beside the macros. The broadcast and the
tile's tap select therefore share cycle 2 and the wires reach up to about
170 um from the bus registers to the farthest tap register.

5 Fill pipeline
===============

The first beat of a burst is held with ``fill_ready`` low while its first
header is read, because the header slot arrives with the beat. Later headers
are read one block ahead. The fill engine's single-cycle loop is the length
decode, a 6-bit add of the word pointer and the beat select, so that back to
back blocks pack into beats. The engine keeps two blocks in flight, tags its
cut strobes and the returned first deltas with a block bit, and captures each
block's base when the pointer reaches it.

The planned cycles for one block follow. Beat n, which holds the end of the
block's last row field, is accepted at edge A0, and cycle k lies between Ak
and Ak+1. Rows whose fields end in earlier beats are cut earlier and wait in
the row buffers and the prefix unit.

=====  ============================================================================
Cycle  Work
=====  ============================================================================
0      beat in the fill input register, ``beat_load`` to the tiles, pointer advance
1      window holds the beat, ``cut_valid`` with offset, width, bit count and block
       tag for each row whose field ends in this beat
2, 3   tile funnel, delta unpack and prefix of deltas 1 to 7
4      ``delta_valid`` and ``first_delta`` from the tiles, row-base prefix
5      ``base_valid`` with the eight row bases
6      ``pixels_valid`` and ``write_top``, set 0 takes quadrant (0,0) and set 1 takes
       quadrant (1,0)
7      ``write_bottom``, set 0 takes quadrant (1,1) and set 1 takes quadrant (0,1)
=====  ============================================================================

A block completes no sooner than two cycles after the one before it, because
its lines take two write cycles. ``fill_ready`` drops only when that spacing
or a tile's two-entry buffer requires it. Inside a burst of blocks of at most
32 words this gives one block per two clocks.

A clear or reserved block decodes to the clear value without payload bits. A
delta block of length 0 has a base of 0 and decodes to all zeros without
waiting for a beat. Both still take their two write cycles.

6 Arbitration and ordering
==========================

A fill burst holds both bank sets from the acceptance of its first beat to its
last bank write, and ``req_ready`` is low meanwhile. A request accepted in the
same cycle as the first beat, or earlier, reads the data from before the
burst. Its reads finish at E2 or E3, well before the burst's first bank write.

Priority is registered. When a first beat has been offered and not accepted for
one cycle, a flag holds ``req_ready`` low until the beat is accepted, so a
stream of requests delays a fill by at most two cycles.

``hdr_ready`` is low from the cycle after a burst's first beat is first offered
until the burst's last header read. A header write accepted no later than the
cycle in which the first beat is first offered is seen by that burst, and every
accepted write reaches the store. Header reads of the fill engine win over a
header write offered in the same cycle, which ``hdr_ready`` makes visible at
the port.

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

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through the two-stage synchronizer ``u_reset_sync``. Every other flop
uses a synchronous reset, because ASAP7 scan flops have none. The tiles
receive the synchronized core reset. ``hresetn`` is synchronous to ``hclk`` by
the AHB-Lite rules and is used directly as the ``hclk`` domain's synchronous
reset, timed as an input, so a transfer in the first cycle after its release
is taken.

Each reset can occur alone. While the core is in reset, and until it has
received its control values from the register block, ``req_ready``,
``fill_ready`` and ``hdr_ready`` are low. The core holds a load-needed level
from reset until all control values have arrived, and the register block sends
the full set whenever it is out of reset and sees that level. A fabric reset
alone does not disturb sampling or fills. The core keeps its copies of the
control values. The return-bus stages belong to no reset. The outcomes at the
ports are given in the interface specification, section 9.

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
the row-buffer entries and the pixel register in each tile, each result FIFO
entry, and each return-bus data stage of each group.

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
                                         transfer starts, with a request and acknowledge
                                         handshake
STATUS and counters         clk to hclk  snapshot registers with a second handshake that
                                         repeats continually
load-needed level           clk to hclk  level, high from core reset until the control values
                                         have arrived, which starts a full transfer and
                                         selects the ERROR response for core-side registers
==========================  ===========  ====================================================

After ``hresetn`` no new transfer starts until the acknowledge of the old one
is low. The holding registers therefore never change while the core may be
loading them, and a fabric reset during a transfer leaves the core with either
the old or the new values, never a mix.

9 Tile interface
================

9.1 Ports
---------

The tile's ports are listed below. ``BUS_BITS`` is ``LINE_READS`` x 384 and
``LANE_BITS`` is 57. Every output comes straight from a register. Every input
is driven from a register of the top without logic between.

================  ===  =========  =============================================================
Port              Dir  Width      Function
================  ===  =========  =============================================================
clk               in   1          core clock
rst_n             in   1          synchronized core reset, synchronous, active low
line_bus          in   BUS_BITS   bus A at bits 383:0 (set 0), bus B at bits 767:384 (set 1)
lane_load         in   1          stage 1 captures ``lane_fields`` at the end of this cycle
lane_fields       in   LANE_BITS  reference, u, v, tap x, tap y, compare, present, bus select
tap_load          in   1          stage 3 captures the taps at the end of this cycle
lane_go           in   1          stage 4 loads at the end of this cycle
lane_result       out  32         FP32 lane result
beat_data         in   512        fill beat from the top's fill input register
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
bus        56      0 takes bus A, 1 takes bus B (ignored at ``LINE_READS`` = 1)
=========  ======  ====================================================

9.2 Sampling timing
-------------------

The rules below fix the tile's sampling timing.

* ``lane_load`` in cycle c makes stage 1 capture ``lane_fields`` at the end of
  cycle c. The top drives both from its request input register, so c = 0 and
  the capture is at E1.
* Stage 2 (UNORM24 reference, weights, carried fields) loads one cycle after
  stage 1.
* ``tap_load`` in cycle t makes stage 3 capture the four taps from the bus
  named by the bus select bit, with the carried fields from stage 2, at the
  end of cycle t. t is 2 for a one-read request and 2 or 3 for a two-read one.
  The top never overwrites stage 2 before the ``tap_load`` of its own request.
* ``lane_go`` in cycle g, with g one after the last ``tap_load`` (3 or 4),
  loads stage 4 at the end of g. Stage 5 loads one cycle later and stage 6
  (``lane_result``) one cycle after that, and then holds until its next load.
  ``lane_result`` is valid in cycle g+3 (cycle 6 for a one-read request), and
  the top writes the result FIFO at the end of that cycle.
* ``lane_result`` of an absent sample may hold any value. The top forces +0.0.

9.3 Decode timing
-----------------

The rules below fix the tile's decode timing.

* ``beat_load`` in cycle c moves the current beat to the previous half of the
  window and loads ``beat_data`` into the current half at the end of c.
* ``cut_valid`` in cycle c takes the field from the window as it is in cycle c,
  before a ``beat_load`` of the same cycle takes effect. The window is 1024
  bits, the previous beat at bits 511:0 and the current beat at bits
  1023:512. The field starts at window bit 16 x ``cut_offset`` + 8 and is 192
  bits long. Field bits at index ``cut_bits`` or above read as zero, and so do
  window bits past 1023. Delta c of the row is field bits [c x w +: w] for the
  width w of ``cut_width``, sign-extended after masking.
* ``delta_valid``, ``delta_tag`` and ``first_delta`` appear exactly 3 cycles
  after ``cut_valid``, for one cycle. By then row-buffer entry ``cut_tag``
  holds the prefix sums S_c = delta_1 + ... + delta_c for c = 1 to 7.
* ``base_valid`` in cycle b, at least one cycle after the ``delta_valid`` of
  the same entry, loads ``row_pixels[24c +: 24]`` = ``row_base`` + S_c (with
  S_0 = 0) at the end of b and raises ``pixels_valid`` for cycle b+1 only.
  ``row_pixels`` holds until the next base. Entry ``base_tag`` is free again
  from cycle b+1.
* The top never cuts into an occupied entry and never sends two bases less
  than 2 cycles apart. ``write_top`` is cycle b+1 and ``write_bottom`` is
  cycle b+2, and ``row_pixels`` holds through both.

Every field of a delta payload starts on an odd multiple of 8 bits, because
the base is 24 bits and every delta width is even, so 64 funnel positions
cover the two-beat window.

10 Floorplan
============

10.1 Arrangement
----------------

The die is about 1.6 times taller than wide. A vertical spine in its middle
holds the two bank sets back to back, with a logic strip on each side against
the tiles. The tiles stand in four rows of two on either side of the spine,
west tiles placed R0 and east tiles MY so that every tile's spine edge faces
the spine. A north strip and a south strip span the die's width, and a channel
lies between each pair of tile rows. The sketch below is not to scale.

.. code-block:: text

               north edge: req_ and fill_ over the tile columns, hdr_ over the spine
         +------------------------------------------------------------------+
         |  north strip 20.25 um: request stage, fill engine, prefix        |
         +--------------------+----+-------+-------+----+--------------------+
         |                    |    |  HDR  |       |    |                    |
         |  tile 0   R0       |    |  S0m0 |  S1m0 |    |  tile 4   MY       |
         |                    | w  |       |       | e  |                    |
   rb_in =-- channel 0: group 0 --   S0m1     S1m1  ------------------------= rb_out
         |  tile 1            | e  |       |       | a  |  tile 5            |
         |                    | s  |  S0m2 |  S1m2 | s  |                    |
   rb_in =-- channel 1: group 1 -------------------------------------------= rb_out
         |  tile 2            | t  |  S0m3 |  S1m3 | t  |  tile 6            |
         |                    |    |       |       |    |                    |
   rb_in =-- channel 2: group 2 --   S0m4     S1m4  ------------------------= rb_out
         |  tile 3            |    |  S0m5 |  S1m5 |    |  tile 7            |
         +--------------------+----+-------+-------+----+--------------------+
   rb_in =   south strip 12.15 um: group 3, result stage, register block   = rb_out
         +------------------------------------------------------------------+
               south edge: res_, ahb_, clocks, resets, scan

Tile i decodes block row i and serves lane i. Tile row k holds tiles k and
k+4, which write quadrant row k of the top and bottom lines. That row lies in
line bits 96k+95:96k, in macros m(1.5k) to m(1.5k+1.5) of each set, and those
macros are stacked beside tile row k so that the write-back stays local. Set 0
is placed R0 with its pins facing the west logic strip and set 1 MY facing the
east strip. The two columns abut back to back, where no pins face. The header
store heads the set 0 column next to the fill engine.

Signals are spread over three resources:

* Buses A and B (768) run along the spine on M5 and M7 over the macros and on
  M3, M5 and M7 in the strips, and enter each tile's spine edge on M4 and M6.
  The far set's bus crosses the near macro column on M6.
* The beat (512) and each tile's lane fields and row controls run from the
  north strip down over the tile columns on the top's M7 and land, in the
  channel or strip above each tile, on that tile's north-edge pins on M5.
* First deltas, row bases and lane results run in the spine strips. Row pixels
  go straight to the macros beside the tile, half to the near set and half
  across the near column on M6 to the far set.

The return bus is cut into four groups of 128 bits (bits 128g+127:128g). Group
g, for g = 0 to 2, runs through channel g below tile row g, and group 3 runs
through the south strip. Each group has its own valid copy and clock gate, its
first stage at the west end of its corridor and its second stage at the east
end. Inside the spine a group changes to M6, because the macros obstruct M1 to
M4. ``rb_out_valid`` is driven from group 3's second stage.

10.2 Area budget and tile size
------------------------------

The budget below derives the outline from the cell estimates, at an average
of about 0.12 um2 per tile cell with scan flops of 0.36 um2. Heights are whole
placement rows of 0.27 um.

=========================================  ===============================================
Item                                       Estimate
=========================================  ===============================================
tile cell area                             24,000 cells, about 2,900 um2
tile outline at 50%                        5,800 um2, about 81.7 x 71.0 um (263 rows)
eight tiles                                46,412 um2
macro band                                 2 x 16.72 = 33.44 um, columns back to back
logic strips                               2 x 6.48 um, each with a 1.08 um halo at the
                                           macro pins
spine                                      46.4 um
tile span                                  4 x 71.0 + 3 x 6.48 = 303.5 um
macro column height                        set 0: 7 x 42 = 294 um, 301.6 um with halos
channels                                   3 x 6.48 um (24 rows)
north strip                                20.25 um (75 rows)
south strip                                12.15 um (45 rows)
die width                                  2 x 81.7 + 46.4 = 209.8 um
die height                                 20.25 + 303.5 + 12.15 = 335.9 um
aspect                                     335.9 / 209.8 = 1.60
die area                                   70,468 um2
macros and halos over the tile span        (33.44 + 2 x 1.08) x 303.5 = 10,804 um2
area left for the top                      70,468 - 46,412 - 10,804 = 13,252 um2
top cell area                              17,000 cells, about 2,800 to 3,500 um2
top utilization                            21% to 26%, against a target of 46%
=========================================  ===============================================

The tile's aspect is chosen for the die's aspect. With the strips, channels
and spine above fixed, solving (51.84 + 4 x 5,800 / W) / (2W + 46.4) = 1.6 for
the tile width W gives 81.7 um. A 78 x 74.4 um tile of the same area would
give 202.4 x 349.4 um, or 1.73:1.

The top's utilization lands well below its target, because the strips and
channels are sized by routing and pins rather than by cells. They are drawn no
wider than that, and the outline is fixed at RTL freeze from measured areas.
This stays a risk (section 14).

10.3 Spine, strips and channels
-------------------------------

The widths follow from the layer pitches of ASAP7. Horizontal routing uses M4
(48 nm pitch, 20.8 tracks per um) and M6 (64 nm, 15.6 tracks per um), 36.5
tracks per um together. Vertical routing uses M3 (36 nm), M5 (48 nm) and, in
the top only, M7 (64 nm). For crossing wires, 70% of the tracks are counted as
usable (25.5 per um on M4 and M6), the rest going to power straps, vias and
the strip's own cells.

* North strip. The beat must cross between the tile columns in the north
  strip, because the tiles block M1 to M6 and M7 runs vertically. A 12 um
  strip offers 250 tracks on M4 and 187 on M6, 437 in all, against 768
  crossing wires when it also carried half of the return bus. Sized for the
  beat alone, the strip needs 512 / 25.5 = 20.1 um, so it is drawn 20.25 um
  wide (75 rows), with 738 tracks on M4 and M6. The row controls of a
  column's four tiles (about 80) use the strip's M2, which has 562 tracks.
* Channels. A channel carries one return-bus group (128 data wires and a
  valid), which needs 129 / 25.5 = 5.1 um, and the M7-to-M5 landings for the
  north-edge pins of the tile below it, about two rows more. Channels are
  drawn 6.48 um wide (24 rows), within the 12 um limit.
* South strip. It carries group 3 and holds the result stage and register
  block. 12.15 um offers 443 tracks against 129 crossing wires, and room for
  the cells.
* Logic strips. They hold the bus registers, write-data muxes and hold buffers
  for the macro pins of one set, and carry the buses, first deltas, row bases
  and lane results on M3, M5 and M7. They are 6.48 um wide.

10.4 Track counts per cut
-------------------------

The busiest cuts are listed below at ``LINE_READS`` = 2. Usable tracks are 70%
of the raw count, except on M7 over the tiles, where the straight runs are
limited only by the power straps (section 11).

=====================================  =========================================  =======  =========  =====
Cut                                    Wires                                      Count    Tracks     Use
=====================================  =========================================  =======  =========  =====
north strip, at each spine edge        beat                                       512      738 (M4,   69%
                                                                                           M6, raw)
north strip, same cut                  row controls of four tiles                 about    562 (M2)   15%
                                                                                  80
tile column, below the north strip     beat, 4 x (lane fields 57 + controls 19),  about    1,276 (M7  64%
                                       shared strobes                             822      raw)
spine, below tile row 0                buses 768, first deltas and row bases of   about    1,436      81%
                                       rows 1 to 3 (6 x 51), lane results of row  1,170    usable
                                       0 (64), bank controls
spine, below tile row 2                buses, deltas and bases of row 3, results  about    1,436      76%
                                       of rows 0 to 2                             1,094    usable
macro column, per tile row (M6)        far-set bus 384, far-set row pixels 96,    609      1,211      50%
                                       return-bus group 129                                (M6 raw)
channel                                return-bus group                           129      165        78%
                                                                                           usable
south strip                            return-bus group 3                         129      443 raw    29%
=====================================  =========================================  =======  =========  =====

The spine's usable count is 0.7 x (33.44 um x 36.5 on M5 and M7 over the
macros + 12.96 um x 64.2 on M3, M5 and M7 in the strips) = 0.7 x 2,052. At
``LINE_READS`` = 1 the buses shrink to 384 and the busiest spine cut to about
786 (55%). The layout is judged at the top's global route.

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

On the north edge, the per-sample request fields (reference, fractions, tap
position, sample valid, line select) lie over the column of their tile, the
fill pins over the tile columns, and the tag, compare, line addresses and
header pins over the spine. The north edge offers 7,649 slots, of which 14%
are used. A return-bus group's 128 pins lie within its channel's 6.48 um,
which offers 236 slots (54%).

The tile's 1,649 pins are split between two edges as follows.

==========  ===============================================================  =======  =======
Tile edge   Signals                                                          Pins     Slots
==========  ===============================================================  =======  =======
spine       line bus 768, row pixels 192, first delta with valid and tag     1,045    2,589
            26, row base 24, lane result 32, ``base_valid``, ``base_tag``,
            ``pixels_valid``
north       beat 512, lane fields 57, lane and beat strobes 4, cut controls  604      1,702
            19, clock, reset, scan 12
==========  ===============================================================  =======  =======

The spine edge uses M4 and M6 (71.0 um x 36.5 slots per um) and the north
edge uses M5 (81.7 um x 20.8 per um). The spine edge is 40% used, and 26% with
``LINE_READS`` = 1. The lane result leaves on the spine edge because it is
collected through the spine strips.

11 Power grid
=============

11.1 Structure
--------------

Each tile has M1 and M2 rails in its rows and M5 and M6 straps, and its M6
straps are its supply pins. The top has rails in its own rows, M5 and M6
straps over the macros to reach their M4 supply pins, M7 straps that land on
the tiles' M6 straps between the M7 signal tracks, and M8 and M9 straps fed
from a flip-chip bump array on M9. M8 and M9 carry power only. The M7 straps
must leave at least 90% of the M7 tracks over the tile columns to signals,
because the column cut needs 822 of 1,276 (section 10.4).

11.2 Static drop budget
-----------------------

The static drop limit of 3% per rail is shared between the levels, since
their drops add. A tile holds 0.6% and the top 2.4%. At the typical corner's
0.70 V these are 4.2 mV and 16.8 mV, 21 mV in all. Each of the 13 macros is
counted at 3 mW, 39 mW in all.

11.3 Bumps
----------

The bumps are assumed on a 40 um pitch, with VDD and VSS alternating in a
checkerboard, in an array of 5 columns by 8 rows centered on the die (x from
24.9 to 184.9 um, y from 27.9 to 307.9 um), 20 bumps of each net. The middle
column lies over the spine. The pitch is an assumption until the chip's bump
map is known. The bump positions are the sign-off's supply sources for the
top's static drop.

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
                                all-clear burst, short blocks mid-burst and last, a delta block of
                                length 0, reserved mode, a stray beat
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
the hierarchy and the outline's aspect. A scan shift simulation runs through
every chain.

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
tile spine-edge pins           1,045             661
busiest spine cut              about 1,170       about 786
=============================  ================  ================

The planned value is 2. It is set after the first synthesis to bring the total
nearest 209,000 cells, and the architects accept either value. Because
``LINE_READS`` = 1 is also the last remedy for congestion in the spine, the
decision is confirmed at the top's first global route.

14 Risks
========

1. Center wiring. The busiest spine cut uses about 81% of its usable tracks
   and the tile column about 64% of its M7 tracks. Overflow is met first by
   widening the logic strips, then by moving signals between the three
   resources, and last by ``LINE_READS`` = 1.
2. Top utilization. The estimate lands at 21% to 26% against 46%. A miss
   after three well-founded floorplans stays pending with its figure and
   cause.
3. Bank read to tap register. The broadcast and the tile's tap select share
   one cycle over up to about 170 um.
4. Tile pins. 1,045 pins on the spine edge use 40% of its slots and 604 on
   the north edge use 35%. Pin access beside the macro pins is judged at
   global route.
5. Typical-only macro views. Timing, power and drop figures that involve the
   macros are estimates.
6. Bump pitch. The 40 um pitch is assumed. A coarser pitch in the chip's bump
   map lengthens the current paths in M8 and M9 and raises the top's drop.

15 Measured results
===================

No synthesis or placement figures are recorded in this revision. The cell
counts of the tile and the top, the chosen ``LINE_READS`` value, the measured
outline and utilization, and the track use at global route replace the
estimates of sections 1, 10 and 13 when the first synthesis and placement
report them.
