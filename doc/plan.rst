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

The main figures are listed below. The measured figures and the runs that
gave them are collected in section 15.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Core clock ``clk``             943 ps (1.06 GHz) at SS, 0.63 V, 100 C
Fabric clock ``hclk``          2.5 ns (400 MHz), asynchronous to ``clk``
Scan shift                     10 ns (100 MHz) on both clocks
Tile cells                     9,689 each at synthesis, 8 instances
Top cells of its own           22,365 at synthesis
Total                          about 99,900 cells before placement, 13 macros
Line banks                     12 x ``fakeram_256x64``, two sets of six
Header store                   1 x ``fakeram7_256x32``
Sampling throughput            4 x ``LINE_READS`` samples per clock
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
u_header                dss_sram_header     spine            header store, head of the set 0 column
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

Bus A carries set 0 and bus B carries set 1, not quad 0 and quad 1, so no
swap sits on the path from the banks to the taps. Each sample's line select
becomes a bus select in cycle 0. When both quads name the same line it is read
once. When they name two lines of one set, or ``LINE_READS`` is 1 and they name
two different lines, the second line is read at E2 and the request completes
one cycle later, with ``res_valid`` in cycle 8. ``req_ready`` is then low in
cycle 1. A request accepted at E1, while the second read is pending, waits one
cycle in the input register and issues in its cycle 1 instead of cycle 0, so
it completes one cycle later too. The pipeline behind the input register never
stalls. Back-pressure acts through the credit count of the result FIFO
(interface specification, section 7.3).

``lane_load`` and ``tap_load`` go to all eight tiles for every request,
including lanes whose sample is absent. The tile ignores them for an absent
sample, and the result stage forces +0.0 from the carried present bits.

The bank read data is registered beside the macros. The broadcast and the
tile's tap select therefore share cycle 2 and the wires reach up to about
170 um from the bus registers to the farthest tap register.

5 Fill pipeline
===============

5.1 Burst start
---------------

A first beat is taken one cycle after it is first offered. When it is offered
in cycle o while no burst is open, ``fill_ready`` is high in cycle o+1 only,
and the beat is taken at the end of o+1. The descriptor is registered at the
end of cycle o, and the engine starts the burst from the registered copy,
which belongs to the beat being taken because the sender holds it. The beat is
then held in the fill input register while the first header is read. The header read is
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

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and
released through the two-stage synchronizer ``u_reset_sync``. Every other flop
uses a synchronous reset, because ASAP7 scan flops have none. The tiles
receive the synchronized core reset. ``hresetn`` is synchronous to ``hclk`` by
the AHB-Lite rules and is used directly as the ``hclk`` domain's synchronous
reset, timed as an input, so a transfer in the first cycle after its release
is taken.

The port readies and ``res_valid`` are registers with a synchronous reset, and
would stay high for up to a cycle after ``rst_n`` falls. The top therefore
ANDs ``req_ready``, ``fill_ready``, ``hdr_ready`` and ``res_valid`` with the
synchronized core reset, which falls asynchronously with ``rst_n``, so no port
takes a transfer in the cycle in which ``rst_n`` falls.

Each reset can occur alone. The core's ``core_ready`` register is low from
reset until the core has received its control values from the register block,
and while it is low ``req_ready``, ``fill_ready`` and ``hdr_ready`` stay low.
``res_valid`` is held low one cycle behind it. The register block sends the full set
whenever it is out of reset and sees ``core_ready`` low. A fabric reset alone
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
                                         transfer starts, with a four-phase request and
                                         acknowledge handshake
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

The holding registers therefore never change while the core may be loading
them, and a fabric reset during a transfer leaves the core with either the old
or the new values, never a mix. A core reset can cut a snapshot handshake
short, and the 15-cycle wait is longer than the fabric side takes to finish
such a load. The first snapshot after ``core_ready`` is seen high may still
date from before a core reset, so the fabric side treats the copy as valid only
from the second one.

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
tap_load          in   1          stage 3 captures the taps at the end of this cycle, sent for
                                  absent lanes too
lane_go           in   1          stage 4 loads at the end of this cycle
lane_result       out  32         FP32 lane result, bits 31, 30 and 6:0 constant 0, bit 29
                                  equal to bit 28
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
placed R0 at x 0 and east tiles MY at x 139.032 um, so that every tile's spine
edge faces the spine. A north strip and a south strip span the die's width, and
a channel lies between each pair of tile rows. The sketch below is not to
scale.

.. code-block:: text

               north edge: req_ and fill_ over the tile columns, hdr_ over the spine
         +------------------------------------------------------------------+
         |  north strip 20.25 um: request stage, fill engine, prefix        |
         +--------------------+----+-------+-------+----+--------------------+
         |  38.9 um, no tile  |    |  HDR  |       |    |  38.9 um, no tile  |
         +--------------------+    +-------+-------+    +--------------------+
         |  tile 0   R0       | w  |  S0m0 |  S1m0 | e  |  tile 4   MY       |
   rb_in =-- channel 0: group 0 --   S0m1     S1m1  ------------------------= rb_out
         |  tile 1            | e  |       |       | a  |  tile 5            |
         |                    | s  |  S0m2 |  S1m2 | s  |                    |
   rb_in =-- channel 1: group 1 -------------------------------------------= rb_out
         |  tile 2            | t  |  S0m3 |  S1m3 | t  |  tile 6            |
         |                    |    |       |       |    |                    |
   rb_in =-- channel 2: group 2 --   S0m4     S1m4  ------------------------= rb_out
         |  tile 3            |    |  S0m5 |  S1m5 |    |  tile 7            |
         +--------------------+----+-------+-------+----+--------------------+
   rb_in =   south strip 12.3 um: group 3, result stage, register block    = rb_out
         +------------------------------------------------------------------+
               south edge: res_, ahb_, clocks, resets, scan

Tile i decodes block row i and serves lane i. Tile row k holds tiles k and
k+4, which write quadrant row k of the top and bottom lines. That row lies in
line bits 96k+95:96k, in macros m(1.5k) to m(1.5k+1.5) of each set, and those
macros are stacked beside tile row k so that the write-back stays local. Set 0
is placed R0 with its pins facing the west logic strip and set 1 MY facing the
east strip. The two columns abut back to back, where no pins face. The header
store heads the set 0 column, below the north strip and next to the fill
engine.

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

10.2 Outline
------------

The outline as built is derived below. The tile's own floorplan sizes its
outline from its synthesized cell area at 50% utilization and from this
arrangement at 1.6:1. Heights are whole placement rows of 0.27 um, widths whole
sites of 0.054 um, and block positions lie on the 0.192 um grid on which the
M4 and M6 tracks of block and top coincide.

=========================================  ===============================================
Item                                       Value
=========================================  ===============================================
tile                                       65.664 x 55.080 um
macro column height                        set 0: 42 + 6 x 42 + 2 x 0.54 halo = 295.08 um
north strip                                20.25 um (75 rows)
south strip                                12.15 um, 12.288 um below the tiles after
                                           rounding to the block grid
die height                                 12.15 + 295.08 + 20.25 = 327.48 um, 327.510 um
                                           in whole rows
die width                                  327.510 / 1.6, 204.714 um in whole sites
logic strips                               (204.714 - 2 x 65.664 - 2 x 16.72) / 2 =
                                           19.973 um each, halos included
tile row pitch                             55.080 + 12 um rounded down to the block grid,
                                           67.008 um
channels                                   67.008 - 55.080 = 11.928 um
tile stack                                 4 x 55.080 + 3 x 11.928 = 256.104 um, from
                                           y 12.288 um
die area                                   67,046 um2
=========================================  ===============================================

The set 0 column, not the tile stack, sets the height, and the aspect then
sets the width. The tile stack stands on the south strip, so 38.9 um between
tile row 0 and the north strip holds no tile. The logic strips take up the
width that the aspect leaves.

The top's utilization is 23.9% against its target of 46% (run 002). The
strips, channels and the space above tile row 0 are sized by the macro column,
routing and pins rather than by cells. Three compact outlines at 1.6:1 reached
up to 44.9%, and every one overflowed global route by 100,698 to 119,880
tracks, against 7,512 for the committed floorplan on the same inputs (top
floorplan study, sections 3 and 5). The committed floorplan stays, and the
target stays open (section 14).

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
  north-edge pins of the tile below it. Channels are drawn at the 12 um limit,
  11.928 um after the row pitch is rounded to the block grid.
* South strip. It carries group 3 and holds the result stage and register
  block. 12.288 um offers 448 tracks against 129 crossing wires, and room for
  the cells.
* Logic strips. They hold the bus registers, write-data muxes and hold buffers
  for the macro pins of one set, and carry the buses, first deltas, row bases
  and lane results on M3, M5 and M7. They are 19.973 um wide (section 10.2).

10.4 Track counts per cut
-------------------------

The busiest cuts are listed below at ``LINE_READS`` = 2 for the outline as
built. Usable tracks are 70% of the raw count, except on M7 over the tiles,
where the straight runs are limited only by the power straps (section 11).

=====================================  =========================================  =======  =========  =====
Cut                                    Wires                                      Count    Tracks     Use
=====================================  =========================================  =======  =========  =====
north strip, at each spine edge        beat                                       512      738 (M4,   69%
                                                                                           M6, raw)
north strip, same cut                  row controls of four tiles                 about    562 (M2)   15%
                                                                                  80
tile column, below the north strip     beat, 4 x (lane fields 57 + controls 19),  about    1,026 (M7  80%
                                       shared strobes                             822      raw)
spine, below tile row 0                buses 768, first deltas and row bases of   about    2,650      44%
                                       rows 1 to 3 (6 x 51), lane results of row  1,170    usable
                                       0 (64), bank controls
spine, below tile row 2                buses, deltas and bases of row 3, results  about    2,650      41%
                                       of rows 0 to 2                             1,094    usable
macro column, per tile row (M6)        far-set bus 384, far-set row pixels 96,    609      1,045      58%
                                       return-bus group 129                                (M6 raw)
channel                                return-bus group                           129      304        42%
                                                                                           usable
south strip                            return-bus group 3                         129      448 raw    29%
=====================================  =========================================  =======  =========  =====

The spine's usable count is 0.7 x (33.44 um x 36.5 on M5 and M7 over the
macros + 39.95 um x 64.2 on M3, M5 and M7 in the strips) = 0.7 x 3,785. At
``LINE_READS`` = 1 the buses shrink to 384 and the busiest spine cut to about
786 (30%). These counts take the strips as free for wiring. The layout is
judged at the top's global route, which still overflows in run 002
(section 14).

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
edge offers 7,472 slots, of which 15% are used. A return-bus group's 128 pins
lie within its corridor, and an 11.928 um channel offers 435 slots (29%).

The tile's 1,649 pins are split between two edges as follows.

==========  ===============================================================  =======  =======
Tile edge   Signals                                                          Pins     Slots
==========  ===============================================================  =======  =======
spine       line bus 768, row pixels 192, first delta with valid and tag     1,044    2,010
            26, row base 24, lane result 32, ``base_valid``, ``base_tag``
north       beat 512, lane fields 57, lane and beat strobes 4, cut controls  605      1,366
            19, ``pixels_valid``, clock, reset, scan 11
==========  ===============================================================  =======  =======

The spine edge uses M4 and M6 (55.08 um x 36.5 slots per um) and the north
edge uses M5 (65.664 um x 20.8 per um). The spine edge is 52% used, and 33%
with ``LINE_READS`` = 1. The north edge is 44% used. The lane result leaves on
the spine edge because it is collected through the spine strips.

11 Power grid
=============

11.1 Structure
--------------

Each tile has M1 and M2 rails in its rows and M5 and M6 straps, and its M6
straps are its supply pins. The top has rails in its own rows, M5 and M6
straps over the macros to reach their M4 supply pins, M7 straps that land on
the tiles' M6 straps between the M7 signal tracks, and M8 and M9 straps fed
from a flip-chip bump array on M9. M8 and M9 carry power only. The column cut
needs 822 of the 1,026 M7 tracks over a tile column (section 10.4), so the M7
straps may take at most the remaining 20%.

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
tile spine-edge pins           1,044             660
busiest spine cut              about 1,170       about 786
=============================  ================  ================

The value is 2, the larger allowed value. Synthesis gave about 8 x 9,700 +
22,400 = 99,900 cells before placement, against the requirements' estimate of
209,000, and 2 comes nearest. No logic was added to reach a size.
``LINE_READS`` = 1 stays the last remedy for congestion in the spine. It has
not been tried.

14 Risks
========

1. Center wiring. The top's detailed routing stops with about 320,000 to
   370,000 violations, signal shorts across the logic strips beside the
   spine (runs 009 and 010). With a quarter of the tracks kept for the
   detailed router, global route shows the shortage in the strips beside
   tile rows 0 to 2, at the channel mouths and over the banks. The next
   remedies are one line-bus trunk per strip, so that each bit crosses the
   banks once, trunks of the fill beat and line bus on M7 over the tiles,
   and each bank set's write multiplexers and read registers kept in its own
   strip; ``LINE_READS`` = 1 stays the last.
2. Top utilization. The target of 46% is missed and stays open after three
   compact floorplans that overflowed global route (section 10.2).
3. Bank read to tap register. The broadcast and the tile's tap select share
   one cycle over up to about 170 um.
4. Tile pins. The tile's spine edge and north edge use about half of their
   slots (section 10.5). Pin access beside the macro pins is judged at
   global route.
5. Typical-only macro views. Timing, power and drop figures that involve the
   macros are estimates.
6. Bump pitch. The 50 um pitch per rail is assumed. A coarser pitch in the
   chip's bump map lengthens the current paths in M8 and M9 and raises the
   top's drop.
7. Fill control timing. The top's worst paths at global route in run 002
   were the fill engine's control, from ``u_fill.fir_valid`` to the input
   register release and the cut registers. The fill engine has changed since
   (base capture, section 5.2), and no top placement has been recorded after
   that change.

15 Measured results
===================

The testbench figures below are from commit 4aa2ab4, where every run of
section 12 reports ``BENCH PASS``. The workload run prints the ``FIGURE``
lines, and the latency of two-read requests comes from the other runs.

====================================  ==============  ===================================
Figure                                Value           Run
====================================  ==============  ===================================
``samples_per_cycle``                 8.000           workload
``line_reads``                        2               workload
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

Before the base capture of section 5.2 (commit e6dfda1), 32-word blocks from
word 8 filled at 0.333 blocks per clock.

The synthesis and layout figures are listed below with the run that gave
them (run table and run records). Synthesis was run with ``LINE_READS`` = 2.

====================================  ===============================  ==========
Figure                                Value                            Source
====================================  ===============================  ==========
tile cells at synthesis               9,689, 2,332 of them flops       synthesis
tile cell area at synthesis           1,493.4 um2, 1,663.4 um2 after   synthesis
                                      the scan swap
tile outline                          65.664 x 55.080 um               run 003
tile placed utilization               51.1%                            run 005
tile scan chains                      4 of 583 flops                   run 002
top cells of its own at synthesis     22,365, 7,680 of them registers  run 001
total cells before placement          about 99,900                     synthesis
top outline                           204.714 x 327.510 um, 1.600:1    run 002
top utilization                       23.9%, target 46%                run 002
top worst setup slack, placed         +78.8 ps                         run 002
top worst setup slack, global route   -156.4 ps                        run 002
top global-route overflow             6,679 tracks                     run 002
top scan chains                       16 ``clk`` chains of 1,636 or    run 002
                                      1,637 flops, one ``hclk`` chain
                                      of 133
====================================  ===============================  ==========

The scan shift simulation (``make scan-shift-top``) shifts through all 17
chains of the top. The top floorplan study gives the compact outlines that
were tried for utilization and their global-route overflow (section 10.2).
The top's clock tree, hold repair and two detailed routes followed (runs
008 to 010 in the run table). Neither route closed, so the top has no final
database, GDS or whole sign-off run, and flat timing (run 013) was run on the
placed top only.

16 RTL freeze
=============

The RTL is frozen at commit 4aa2ab4. Later RTL changes need a reason from a
report, a review or a failing test, and coverage of lines and branches runs
in continuous integration from this point on. One change has followed: the
fill engine's row takes were written through a tag-indexed array, which
reads as 138 combinational loops in the RTL (the sign-off ``rtl`` check of
the first routed top, and a loop check of the elaborated RTL). They are now
formed by age and placed by tag, with the same behaviour; every testbench
run, coverage and mutants pass on the changed RTL.

The outline frozen with it is derived below from the measured areas.

=====================================  ===================================
Item                                   Value
=====================================  ===================================
tile cell area after the scan swap     1,663.4 um2
tile core at 50%                       3,326.8 um2, drawn 63.504 x 52.920 um
tile outline with its 1.08 um margin   65.664 x 55.080 um, 3,616.8 um2
top height                             south strip 12.29 + set 0 column
                                       295.08 (header store, six banks,
                                       halos) + north strip 20.25 um
top width at 1.6:1                     204.714 um
top outline                            204.714 x 327.510 um,
                                       67,045.9 um2, 1.600:1
area left for the top                  27,604 um2 (die less tiles,
                                       macros and halos)
top cell area after repair             6,410.7 um2 (run 002)
top utilization                        23.9% against 46%
=====================================  ===================================

An outline that met 46% at 1.6:1 would be about 181.9 x 291.1 um, with
logic strips of about 8.6 um. The floorplan study tried three such outlines
with the header store turned into the north strip; none routed (section 10.2
and the run records), so the outline above is frozen and the utilization
target stays open.
