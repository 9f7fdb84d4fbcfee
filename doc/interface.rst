=============================
Birr-DSS interface
=============================

1 Overview
==========

Birr-DSS (``dss_top``) answers shadow-compare sample requests from decoded
depth blocks that it stores, and decodes compressed blocks delivered as fill
bursts. Every interface except the return bus is valid/ready. Requests, fills,
header writes, results and the return bus run on ``clk``. The registers are
reached over AHB-Lite on ``hclk``, which is asynchronous to ``clk``.

A transfer on a valid/ready interface takes place at a rising edge of its
clock at which valid and ready are both high. Once the sender raises valid it
keeps valid high and the data unchanged until the transfer. A sender may drop
valid without a transfer while ``rst_n`` is low (section 9.3). Every ready that
the block drives, and ``res_valid``, is a register or an AND of registers,
masked by the synchronized core reset (section 9.1). On the result port the
block follows the same rule as a sender, except at a core reset. When the
core enters reset, ``res_valid`` falls at that edge without a transfer and the
result is discarded.

Edges and cycles are counted as follows. A request (or beat, or write) is
transferred at edge E0, and cycle k is the time between edges Ek and Ek+1. A
signal "in cycle k" is the value after edge Ek.

2 Ports
=======

The ports are listed below in the order of the module header. Directions are
seen from the block.

2.1 Clocks, resets and test
---------------------------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
clk               in   1             core clock
rst_n             in   1      async  core reset, active low, sampled by two ``clk`` stages
hclk              in   1             AHB-Lite clock
hresetn           in   1      hclk   fabric reset, active low, synchronous to ``hclk``
================  ===  =====  =====  ================================================

Both edges of ``rst_n`` pass a two-stage synchronizer on ``clk`` without an
asynchronous clear. The core enters reset at the second edge that samples
``rst_n`` low and leaves it at the second edge that samples it high (section
9.1). In scan mode (``scan_mode`` = 1) a library AO22 cell drives the core
reset from ``rst_n`` directly.

2.2 Sample requests
-------------------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
req_valid         in   1      clk    request offered
req_ready         out  1      clk    request can be taken
req_data          in   471    clk    request (section 3.1)
================  ===  =====  =====  ================================================

2.3 Fill beats and header writes
--------------------------------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
fill_valid        in   1      clk    beat offered
fill_ready        out  1      clk    beat can be taken
fill_data         in   512    clk    stream word w at bits 32w+31:32w
fill_desc         in   64     clk    descriptor (section 3.5)
hdr_valid         in   1      clk    header write offered
hdr_ready         out  1      clk    header write can be taken
hdr_slot          in   8      clk    header store slot
hdr_data          in   32     clk    block header (section 3.3)
================  ===  =====  =====  ================================================

2.4 Results
-----------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
res_valid         out  1      clk    result offered
res_ready         in   1      clk    result can be taken
res_data          out  256    clk    sample s at bits 32s+31:32s, IEEE-754 single
res_tag           out  16     clk    tag of the request
================  ===  =====  =====  ================================================

2.5 AHB-Lite
------------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
ahb_sel           in   1      hclk   HSEL
ahb_addr          in   12     hclk   HADDR[11:0]
ahb_trans         in   2      hclk   HTRANS, bit 0 ignored
ahb_write         in   1      hclk   HWRITE
ahb_size          in   3      hclk   HSIZE
ahb_burst         in   3      hclk   HBURST, ignored
ahb_prot          in   4      hclk   HPROT, ignored
ahb_wdata         in   32     hclk   HWDATA
ahb_ready         in   1      hclk   HREADY of the bus
ahb_readyout      out  1      hclk   HREADYOUT
ahb_rdata         out  32     hclk   HRDATA
ahb_resp          out  1      hclk   HRESP, 0 OKAY, 1 ERROR
================  ===  =====  =====  ================================================

2.6 Return bus
--------------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
rb_in_valid       in   1      clk    beat present at the west side
rb_in_data        in   512    clk    beat data
rb_out_valid      out  1      clk    beat present at the east side
rb_out_data       out  512    clk    beat data
================  ===  =====  =====  ================================================

2.7 Scan
--------

================  ===  =====  =====  ================================================
Port              Dir  Width  Clock  Function
================  ===  =====  =====  ================================================
scan_en           in   1             shift enable
scan_mode         in   1             test mode: reset bypass, clock gates open
scan_in           in   17            chains 0 to 15 on ``clk``, chain 16 on ``hclk``
scan_out          out  17            chain outputs
================  ===  =====  =====  ================================================

In functional operation ``scan_mode`` and ``scan_en`` are 0.

3 Formats
=========

3.1 Sample request
------------------

A request carries two quads of four samples, 471 bits in all. Sample s is
served by lane s. Its fields are listed below.

==============  ==============================  ================================================
Field           Bits                            Content
==============  ==============================  ================================================
tag             15:0                            returned with the result
compare         18:16                           compare code (section 4.4)
line[q]         19+9q+8 : 19+9q                 line address of quad q (section 3.6)
line_valid[q]   37+q                            quad q present
sample_valid    46:39                           bit 39+s: sample s present
line_select     54:47                           bit 47+s: quad whose line holds sample s
reference[s]    55+32s+31 : 55+32s              FP32 reference depth of sample s
u[s]            311+16s+7 : 311+16s             horizontal fraction of sample s, 0 to 255
v[s]            319+16s+7 : 319+16s             vertical fraction of sample s, 0 to 255
tap_x[s]        439+4s+1 : 439+4s               column of the top-left tap in the line
tap_y[s]        441+4s+1 : 441+4s               row of the top-left tap in the line
==============  ==============================  ================================================

The requester sends only footprints that lie inside one line. A tap position
of 3 occurs only at a texture edge, where the second tap in that direction
clamps to 3.

3.2 Result
----------

A result carries eight FP32 values on ``res_data``, sample s at bits
32s+31:32s, and the request's tag on ``res_tag``. Results leave in request
order.

3.3 Block header
----------------

A block header is 32 bits, laid out as follows.

==========  ======  ======================================================
Field       Bits    Content
==========  ======  ======================================================
widths      23:0    width code of row r at bits 3r+2:3r
length      29:24   payload length in 32-bit words, 0 to 63
mode        31:30   0 clear, 1 delta, 2 and 3 reserved
==========  ======  ======================================================

The width codes give the delta width of a row as follows.

=====  ===  ===  ===  ===  ===  ===  ===  ===
Code   0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
Bits   0    2    4    6    8    12   16   24
=====  ===  ===  ===  ===  ===  ===  ===  ===

3.4 Delta payload
-----------------

A delta payload is read as a bit string, bit 0 first. Its parts are listed
below, with w(r) the width of row r.

==========  =============================================  ==========================
Part        First bit                                      Length
==========  =============================================  ==========================
base        0                                              24 bits
row r       24 + 8 x (w(0) + ... + w(r-1))                 8 x w(r) bits
delta c     row start + c x w(r), for c = 0 to 7           w(r) bits, two's complement
==========  =============================================  ==========================

A payload is at most 24 + 64 x 24 = 1,560 bits, or 49 words. A longer length
than the widths need is legal, and the spare bits are skipped.

3.5 Fill descriptor and stream
------------------------------

The descriptor on ``fill_desc`` is read on the first beat of a burst only. Its
fields are listed below.

============  ======  ============================================================
Field         Bits    Content
============  ======  ============================================================
first         0       1 on the first beat of a burst
start_word    4:1     stream word of block 0's first payload word, 0 to 15
count         11:5    blocks in the burst minus one (1 to 128 blocks)
header_slot   19:12   header slot of block 0
block_slot    26:20   block slot of block 0
reserved      63:27   ignored
============  ======  ============================================================

Block i of a burst uses header slot ``header_slot + i`` modulo 256 and block
slot ``block_slot + i`` modulo 128. The burst's payloads are packed back to
back with no padding. Stream word 0 is word 0 of the burst's first beat, and
stream word P lies in beat P / 16 at word P mod 16 (``fill_data`` bits
32(P mod 16)+31 : 32(P mod 16)). Block 0 starts at stream word P_0 =
``start_word`` and block i+1 at P_i + length_i. Payload bit b of block i is
stream bit 32 x P_i + b.

A burst has exactly max(1, ceil((``start_word`` + sum of lengths) / 16))
beats. A block of length 0 belongs to the beat in which the previous payload
ended.

3.6 Lines and banks
-------------------

A block slot holds four lines, its 4x4 quadrants. The line address is 9 bits.

=========  ======  ==============================================================
Field      Bits    Content
=========  ======  ==============================================================
x_half     0       quadrant column: block columns 4 x x_half to 4 x x_half + 3
y_half     1       quadrant row: block rows 4 x y_half to 4 x y_half + 3
slot       8:2     block slot
=========  ======  ==============================================================

Pixel (x, y) of a quadrant, column x and row y, lies at line bits
24(4y + x)+23 : 24(4y + x). A line lies in set x_half XOR y_half at entry
{slot, y_half}.

4 Sampling function
===================

4.1 Presence
------------

Sample s is present when ``sample_valid[s]`` is 1 and
``line_valid[line_select[s]]`` is 1. An absent sample returns +0.0
(0x00000000). A line whose quad is absent is not read and takes no part in the
count of line reads. A sample marked valid whose quad is absent is therefore
absent.

4.2 Reference conversion
------------------------

The FP32 reference f is clamped to [0, 1] and converted to 24-bit UNORM as
R = round(f x (2^24 - 1)), rounding the exact product to the nearest integer
with ties to even. The clamp maps NaN, either zero, negative values and -inf
to 0, and values above 1 and +inf to 1. Denormals are ordinary values and
convert to 0. The only tie in [0, 1] is 0.5. Some values are listed below.

==================  ============  ==========
Reference           FP32          R
==================  ============  ==========
0.25                0x3E800000    0x400000
0.5                 0x3F000000    0x800000
0.75                0x3F400000    0xBFFFFF
1/3 (nearest FP32)  0x3EAAAAAB    0x555555
1.0                 0x3F800000    0xFFFFFF
2^-25               0x33000000    0x000000
==================  ============  ==========

4.3 Taps
--------

With the tap position (x, y) of the sample, the four taps are the texels of
the selected line at the positions below.

=====  ========================
Tap    Position
=====  ========================
t00    (x, y)
t10    (min(x+1, 3), y)
t01    (x, min(y+1, 3))
t11    (min(x+1, 3), min(y+1, 3))
=====  ========================

4.4 Compare
-----------

A tap passes when ``R OP texel`` holds, compared as unsigned 24-bit numbers,
with OP given by the compare code below.

====  ===============  ==============
Code  Function         Pass when
====  ===============  ==============
0     never            never
1     less             R < texel
2     equal            R = texel
3     less-equal       R <= texel
4     greater          R > texel
5     not-equal        R != texel
6     greater-equal    R >= texel
7     always           always
====  ===============  ==============

4.5 Weights and result
----------------------

With U = u and V = v (0 to 255), the tap weights are w00 = (256 - U)(256 - V),
w10 = U(256 - V), w01 = (256 - U)V and w11 = UV, which add up to 65,536. N is
the sum of the weights of the passing taps (0 to 65,536), and the result is
N x 2^-16 as an exact FP32 value. It is +0.0 when N = 0. For N > 0 with
e = floor(log2 N), the exponent field is 111 + e and the fraction field is
(N x 2^(23 - e)) mod 2^23. Some values are listed below.

======  ============
N       Result
======  ============
0       0x00000000
1       0x37800000
256     0x3B800000
32768   0x3F000000
49152   0x3F400000
65535   0x3F7FFF00
65536   0x3F800000
======  ============

5 Fill decoding
===============

5.1 Delta blocks
----------------

Pixel (r, 0) is pixel (r-1, 0) plus delta (r, 0), with the base standing in
for pixel (-1, 0). Pixel (r, c) is pixel (r, c-1) plus delta (r, c). Deltas
are sign-extended to 24 bits and sums wrap modulo 2^24. Block row r, column c
is written to quadrant (c / 4, r / 4) at pixel (c mod 4, r mod 4).

5.2 Clipping at the length
--------------------------

Payload bits at or past bit 32 x length read as zero, and this includes the
base when the length is 0. The bits are masked first and each delta is then
sign-extended from its masked bits, so a delta whose sign bit is cut reads as
a non-negative value. A delta block whose row fields need more than
32 x length bits, that is 24 + 8 x (sum of widths) > 32 x length, sets the
``short`` flag.

A delta block of length 0 therefore has a base of 0 and all deltas 0, decodes
to 64 zero pixels, sets ``short``, and completes without waiting for a beat.

5.3 Clear and reserved blocks
-----------------------------

A clear block (mode 0) and a reserved block (modes 2 and 3) decode to 64
pixels of the clear value (``CLEAR_VALUE[23:0]``). A reserved block also sets
the ``reserved`` flag. All 64 pixels of one block take the same clear value.
Every block advances the stream pointer by its length whatever its mode, so a
clear or reserved block with a non-zero length skips that many payload words.

5.4 Stray beats
---------------

A beat offered while no burst is open and with ``first`` = 0 is accepted,
dropped, and sets the ``stray`` flag. Stray beats are accepted at most one per
two cycles. A burst is open from the acceptance of its first beat to the
acceptance of its last beat. The descriptor of every beat after the first is
ignored, so a beat inside an open burst is taken as part of it whatever its
``first`` bit. A beat offered after the last beat of a burst, stray or first,
waits with ``fill_ready`` low until that burst has written its last block.

6 Registers
===========

6.1 Register map
----------------

The registers are listed below. Offsets are ``ahb_addr`` values. The
core-side registers are snapshots taken in the ``clk`` domain.

======  ===========  ===========  ============  ==============================================
Offset  Name         Access       Reset         Content
======  ===========  ===========  ============  ==============================================
0x000   ID           RO           0x44535301    bits 31:8 constant 0x445353, bits 7:0
                                                ``REVISION`` (section 6.1.1)
0x004   CONTROL      RW           0x00000000    bit 0 ``error_clear``: while 1, the core holds
                                                its error flags clear, bits 31:1 read 0
0x008   CLEAR_VALUE  RW           0x00000000    bits 23:0 clear value, bits 31:24 read 0
0x00C   STATUS       RO, core     0x00000000    bit 0 error (OR of bits 3:1), bit 1 reserved
                                                mode seen, bit 2 short block, bit 3 stray
                                                beat, bits 31:4 read 0
0x010   REQ_COUNT    RO, core     0x00000000    requests accepted, modulo 2^32
0x014   BLOCK_COUNT  RO, core     0x00000000    blocks written, modulo 2^32
======  ===========  ===========  ============  ==============================================

6.1.1 Revision field
~~~~~~~~~~~~~~~~~~~~

Bits 7:0 of ID, ``REVISION``, give the metal revision of the die. Each bit
is wired in the layout to one of a tie-high and a tie-low cell that stand
side by side in the revision group (``u_regs.u_ahb.u_revision``, with
``g_bit[i].u_high`` and ``g_bit[i].u_low`` for bit i), and the read
multiplexer takes the eight bits as signals. A metal revision sets a new
value by moving each changed bit's wire to the other cell of its pair on
the lowest metals and vias; the base layers stay. In the RTL the value is
the parameter ``REVISION`` of ``dss_revision``. Bits 31:8 are constant.

=======  ========  ====================================================
Release  REVISION  How it is set
=======  ========  ====================================================
1.0-1.4  0x01      constant in the read multiplexer (no revision group)
1.5      0x01      revision group, base layers of release 1.5
1.6      0x01      revision group, base layers of release 1.6
1.7      0x01      revision group, base layers of release 1.5 with the
                   port mends on the signal layers
=======  ========  ====================================================

Revision 0x01 does not tell releases 1.4 to 1.7 apart, although release
1.7 is a metal change of release 1.5's base. A later metal revision of a
release 1.5, 1.6 or 1.7 die reads 0x02 and above. The change is
made as the scripted metal-only stage of the top's flow, whose dry run is
specification section 18.

CONTROL and CLEAR_VALUE reset with ``hresetn``. The core-side registers reset
with ``rst_n``. The error flags are sticky until a core reset or until
``error_clear`` is 1, and events that occur while ``error_clear`` is 1 are not
recorded. A block counts as written when its bottom lines have been written.

6.2 AHB-Lite behaviour
----------------------

A transfer is taken when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]``
(NONSEQ or SEQ) are high at an ``hclk`` edge. IDLE and BUSY get an OKAY
response with no wait state. ``ahb_trans[0]``, ``ahb_burst`` and ``ahb_prot``
are ignored, so every beat of a burst is decoded alone. A core-side register is
ready when the core has received its control values and the fabric side holds
a valid snapshot (section 6.3).

The responses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Access
     - Response
   * - Read or write of CONTROL or CLEAR_VALUE, read of ID, read of a
       core-side register that is ready
     - OKAY, no wait state
   * - Write to ID, or to a core-side register that is ready
     - OKAY, write ignored
   * - ``ahb_size`` other than 2
     - ERROR
   * - An offset not in the map, or an address with ``ahb_addr[1:0]`` not 0
     - ERROR
   * - Read or write of STATUS, REQ_COUNT or BLOCK_COUNT that is not ready
     - ERROR

An access answered with ERROR changes no register.

An ERROR takes two cycles: ``ahb_readyout`` low with ``ahb_resp`` high, then
``ahb_readyout`` high with ``ahb_resp`` high. A write updates the register at
the end of its data phase, so a read that follows directly returns the new
value. ``ahb_rdata`` is 0 outside the data phase of a read with an OKAY
response. During ``hresetn``, ``ahb_readyout`` is 1 and ``ahb_resp`` is 0.

6.3 Control values and snapshots
--------------------------------

The core uses its own copies of CONTROL and CLEAR_VALUE. A write to either
register starts a transfer of both values to the core. With the link idle, the
core holds the new values about 5 to 6 ``clk`` cycles (2 to 2.3 ``hclk``
cycles) after the end of the write's data phase. A transfer keeps the link
busy for 8 to 9 ``hclk`` cycles, and a write during a transfer is sent when it
ends.

The core-side registers return a snapshot that is repeated every 5 to 11
``hclk`` cycles, and a read never returns one older than 16 ``hclk`` cycles,
counted from the ``clk`` edge that takes the snapshot to the ``hclk`` edge
that samples the read's address phase. A snapshot holds the requests accepted
up to two ``clk`` edges before the edge that takes it, and the blocks whose
bottom lines were written up to one edge before it.

The core-side registers answer ERROR while the register block sees the core
without its control values, which covers a core reset and the reload after
it, and until the second snapshot after the register block has seen the core
loaded. That lasts at most 12 ``hclk`` cycles after ``hresetn`` rises while the
core stays loaded, counted from the first edge that samples it high, at most
16 ``hclk`` cycles after the register block first sees the core loaded after a
reload, which is at most 18 ``hclk`` cycles after ``req_ready`` rises, and at
most 31 ``hclk`` cycles after the later of the two resets ends. These bounds
take every synchronizer to resolve at the first edge that samples a change. A
synchronizer that resolves one edge late adds one cycle of its clock to each
bound whose chain passes it.

The register block learns of a core reset late. The core clears its loaded
flag at E3 of section 9.1, one edge after it enters reset, and the flag
crosses to ``hclk`` through a two-stage synchronizer. An access whose address
phase is sampled at the third ``hclk`` edge after E3 or later answers ERROR,
or from the fourth edge when the first stage samples the flag as it changes.
That is 5 to 7.5 ns after E3, or up to 10 ns. An access sampled earlier
answers OKAY with a snapshot taken before the reset. After the shortest core
reset the core has already left reset when the ERROR responses begin, and
they last until the reload that follows.

7 Timing at the ports
=====================

7.1 Sampling latency
--------------------

Latency is counted as the testbench counts it, from the edge that transfers
the request (E0) to the first edge at which ``res_valid`` is sampled high with
its result. A result with a latency of 8 therefore has ``res_valid`` high from
cycle 7. The latencies are listed below. The bound without contention is 9
cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Request
     - Latency
     - ``res_valid`` from
   * - One line read: one present line or two equal lines
     - 8
     - cycle 7
   * - No present line
     - 8
     - cycle 7
   * - Two line reads: two different present lines, in either set
     - 9
     - cycle 8
   * - Accepted while the second read of a two-read request is pending
     - one more than above
     - one cycle later

The block reads one line per clock. A two-read request accepted at E0 reads
in cycles 0 and 1, and ``req_ready`` is low in cycle 1. A request accepted at
E1 is taken while the second read is pending. It waits one cycle in the
request input register and starts its reads in cycle 2. When it is a two-read
request itself, it reads in cycles 2 and 3 and lowers ``req_ready`` in cycle
3, and a request accepted at E3 waits in the same way. Two two-read requests
back to back therefore take 9 and 10 cycles. In a stream of two-read requests
the block takes one at E0, E1, E3, E5 and so on. The first takes 9 cycles and
every later one 10.

At ``LINE_READS`` = 2 (specification, section 13) two present lines of
different sets are read in one cycle, with a latency of 8, and only two
different lines of one set read twice.

Contention is a fill burst holding the banks, a two-read request ahead, a full
credit count and result back-pressure. Only these add latency. A request that
waits behind a second read counts as contended, so the 10 cycles of a
two-read stream lie outside the bound.

7.2 Request throughput
----------------------

``req_ready`` is the AND of the synchronized core reset and three registers,
and is high in a cycle when all of the following hold:

* the core is out of reset and has received its control values,
* the fill engine does not hold the banks (section 8),
* the cycle is not the one in which a two-read request reads its second line,
* the credit count allows another request (section 7.3).

With ``res_ready`` high and no fills, one one-read request is taken every
cycle, which gives 8 samples per clock. A two-read request takes two cycles,
so a stream of two-read requests is taken at one per two clocks, or 4 samples
per clock. The rate of 8 samples per clock therefore holds only for requests
whose present quads name one line.

7.3 Results and credits
-----------------------

``res_valid`` is high while the result FIFO holds a result and the core is
out of reset and loaded. ``res_data`` and ``res_tag`` stay unchanged while
``res_valid`` is high and ``res_ready`` low. The result FIFO has 10 entries, an
output register and nine behind it. The credit count keeps the requests in
flight plus the results held at 10 at most, so at no time are more than 10
requests accepted whose results have not yet been transferred. The count
takes every edge at which it allowed a request as a transfer and corrects
itself one cycle later. It allows another request in cycle n when the
requests accepted up to edge En-1, plus one if it allowed a request in cycle
n-1, less the results transferred up to edge En, are at most nine. With nine
outstanding, ``req_ready`` can therefore be low for one cycle. With
``res_ready`` high the credit count never holds ``req_ready`` low.

7.4 Fill beats
--------------

Outside a burst, ``fill_ready`` is high for one cycle in the cycle after a beat
is first offered, and the beat is taken at the end of that cycle. The first
beat of a burst is therefore taken one cycle after it is offered. It is then
held inside the block while its first header is read, and later beats are
taken as the fill input register frees. Inside a burst of blocks of at most 32
words, blocks are written at one per two clocks, and ``fill_ready`` drops only
where that spacing or a tile's two-entry row buffer requires it. A burst of
16-word blocks therefore takes beats at about one per two clocks.

A first beat offered while a burst is finishing waits for that burst's last
block. When the running burst has n blocks and its last beat is taken at E0,
the waiting first beat is taken at E(2n+11) at the latest, or one cycle after
it is offered if that is later.

7.5 Header writes
-----------------

A header write is taken in any cycle in which ``hdr_ready`` is high, one per
cycle. ``hdr_ready`` is low while the core is in reset or loading, and from the
cycle after a first beat is first offered until the burst's last header read
has been issued (section 8). A beat of an open burst offered with its first
bit set lowers ``hdr_ready`` in the same way. For a burst of n blocks whose
last beat is taken at E0, the last header read is issued early enough that
``hdr_ready`` is high again by cycle 2n-6, or by cycle 10 when n is less than
8, unless another first beat has been offered. For a burst whose blocks all
lie in its one beat and n of at least 8, the bound has no slack: ``hdr_ready``
rises in cycle 2n-6 itself (section 10.7).

7.6 Return bus
--------------

The return bus has no ready and belongs to no reset. ``rb_out_valid`` in cycle
k+2 equals ``rb_in_valid`` in cycle k, always. When ``rb_in_valid`` is 1 in
cycle k, ``rb_out_data`` in cycle k+2 equals ``rb_in_data`` in cycle k. When
``rb_out_valid`` is 0, ``rb_out_data`` holds the data of the last valid beat
and is not defined before the first. When ``rb_in_valid`` is driven to a
defined value from cycle k on, ``rb_out_valid`` is defined from cycle k+2,
whatever happened before, including power-up.

8 Ordering and outcomes
=======================

The cases where requests meet on one address or resource are listed below
with their outcome at the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Request and fill burst on the banks
     - ``req_ready`` is low from the cycle after a burst's first beat is
       first offered until the burst's last bank write and last beat. For a
       burst of n blocks whose last beat is taken at E0, the last bank write
       is at E(2n+9) at the latest and ``req_ready`` is high again from cycle
       2n+9, unless a second read, the credit count or another first beat
       holds it low (section 7.2). A
       request accepted at or before the end of the offer cycle reads the
       data from before the burst, for every block of that burst, and a
       request accepted afterwards reads the data written by the burst.
   * - Fill offered into a stream of requests
     - Requests do not delay the first beat, which is accepted one cycle
       after it is first offered (section 7.4).
   * - Header write and a burst
     - A header write accepted no later than the cycle in which a burst's
       first beat is first offered is seen by that burst. ``hdr_ready`` is low
       from the next cycle until the burst's last header read has been
       issued, and a write accepted afterwards is seen only by later bursts.
       A first beat offered while a burst is finishing also lowers
       ``hdr_ready``.
   * - Header writes to one slot
     - Writes take effect in acceptance order. Every accepted write reaches
       the store, except around a core reset (section 9.1).
   * - Header read and header write in one cycle
     - The fill engine's read wins the store's port, and the write waits in
       the block's header write register with ``hdr_ready`` low. A burst read
       of the same slot takes the waiting write's data.
   * - Two different lines of a request
     - The request reads twice, in consecutive cycles, at ``LINE_READS`` = 1
       whatever the sets of its lines, and ``res_valid`` comes one cycle later (section 7.1).
       ``req_ready`` is low in the cycle of the second read. A request
       accepted at E1 waits one cycle and completes one cycle later.
   * - Equal line addresses
     - The line is read once and the request is a one-read request.
   * - Results under back-pressure
     - Results leave in request order, none is lost, and at most 10 requests
       are outstanding (section 7.3).
   * - Blocks of one burst
     - Blocks take distinct header and block slots, since a burst has at most
       128 blocks. Blocks of a later burst overwrite earlier contents.
   * - Clear value changed during a burst
     - Each clear or reserved block takes, for all its pixels, the core's
       copy of the clear value in the cycle in which the block takes its
       stream pointer. Seen from the bus, a block of an open burst takes the
       old or the new value. Blocks take their pointers in stream order, so
       no block takes the old value after an earlier block of the same burst
       has taken the new one. Run ``fill_edges`` exercises this case (section
       10.4).
   * - Stray beat
     - Accepted, dropped, and the ``stray`` flag is set (section 5.4).
   * - Core reset and return bus
     - No effect on the return bus (section 7.6).

9 Resets
========

9.1 Core reset alone
--------------------

``rst_n`` is sampled at each rising edge of ``clk`` and passes two stages.
If edge E1 is the first to sample it low, the core is in reset from edge E2
until the second edge that samples it high. ``rst_n`` must stay low for at
least two edges. ``req_ready``, ``fill_ready``, ``hdr_ready`` and
``res_valid`` are ANDed with the synchronized core reset, so all four are low
from E2 on and no port takes a transfer while the core is in reset.
Transfers at E1 and E2 are taken as usual. The core's state is cleared at E3,
which covers the pipelines, the result FIFO, the error flags and the
counters. Requests and beats taken at E1 and E2 are lost with it, and results
of requests accepted before the reset and not transferred by E2 are
discarded. A burst cut by the reset is abandoned, and a later beat of it
offered after the reset is a stray beat.

The line banks and the header store are not cleared. Every slot keeps the
last value written to it, apart from the writes below.

* A header write taken at E1 or E2 can still reach the store, because the
  store's port is driven from the header write register, which is cleared
  only at E3. The write is lost when a burst's header read holds the port
  until then. An earlier write still waiting in that register behaves the
  same way.
* A block whose top lines (y_half = 0) are written at E3 keeps the old
  contents of its bottom lines (y_half = 1), because the bottom write would
  follow in cycle 3 and its strobe is cleared at E3. Blocks written earlier
  are complete, and later blocks of the burst are not written.

After the reset the core asks for its control values. The register block sends
CONTROL and CLEAR_VALUE as they stand on the ``hclk`` side, and ``req_ready``
and ``hdr_ready`` rise once they have arrived, unless sections 7.2 and 7.5 hold
them low. They rise at most 12 ``hclk`` cycles plus 14 ``clk`` cycles (44 ns at
the rated clocks) after the later of the two resets ends, counted from the
first ``clk`` edge that samples ``rst_n`` high or the first ``hclk`` edge that
samples ``hresetn`` high. The bound holds whether each synchronizer resolves at
the first or the second edge that samples a change. When every synchronizer
resolves at the first edge, as section 6.3 assumes, the bound is 9 ``hclk``
cycles plus 10 ``clk`` cycles (32 ns). The reload is a transfer that the
register block starts after it has seen the core in reset. A transfer already
under way when the core enters reset, or started before the register block has
seen the reset, is acknowledged without a load, and the reload follows it.
``fill_ready`` rises when a beat is offered (section 7.4). Meanwhile the
core-side registers answer ERROR (section 6.3), while CONTROL and CLEAR_VALUE
can be read and written with OKAY. The values sent are those that stand when
the reload starts. A write made during the reload is sent when the reload ends
(section 6.3), so clear blocks of the first burst after the reset may take the
earlier clear value, in block order as section 8 states.

9.2 Fabric reset alone
----------------------

A fabric reset does not disturb sampling or fills. The core keeps its copies
of CONTROL and CLEAR_VALUE. On the ``hclk`` side both registers return to 0
and are not sent until software writes one of them, or until a core reset asks
for a load.

A fabric reset during a transfer of the control values leaves the core with
either the values it had before the transfer or the values being transferred,
never a mix and never the reset values. After ``hresetn`` rises no new
transfer starts for 3 ``hclk`` cycles, and then not until the old transfer's
acknowledge reads low.

A fabric reset while the core waits for its control values delays the load
until after ``hresetn`` rises. The register block then sends the values it holds,
which are the reset values unless software has written new ones, and the
core's readies rise. A fabric reset that falls into the reload itself is a
fabric reset during a transfer. The core can then take the reload's values
and raise its readies, and keeps those values while CONTROL and CLEAR_VALUE
read 0 until software writes one of them.

9.3 First cycle after a reset
-----------------------------

An AHB-Lite transfer in the first cycle after ``hresetn`` rises is taken. A
request, beat or header write offered in the first cycle after the core reset
ends waits, with its ready low, until the control values have arrived, and is
then taken. The ``clk`` ports take no transfer from E2 of section 9.1, the
second edge that samples ``rst_n`` low, until the control values have
arrived. Transfers at E1 and E2 are taken and then handled as section 9.1
gives, so a sender that must not lose a transfer keeps its valid low from the
cycle in which ``rst_n`` falls. An AHB-Lite access whose address phase is
sampled while ``hresetn`` is low answers OKAY and has no effect. A write whose
data phase ends at an edge that samples ``hresetn`` low is lost.

9.4 Power-up
------------

The two synchronizer stages of ``rst_n`` have no reset. After power-up,
``req_ready``, ``fill_ready``, ``hdr_ready`` and ``res_valid`` are therefore
undefined until the second ``clk`` edge at which ``rst_n`` is sampled low, and
a result offered before then belongs to no request. The neighbours must
complete no transfer on these ports before that edge.

The line banks and header store hold unknown values after power-up. Headers
must be written and blocks filled before they are sampled. The return bus
needs no reset (section 7.6).

10 Test plan
============

10.1 Testbench and runs
-----------------------

The top-level testbench drives every port of ``dss_top`` and checks the
outcomes of sections 2 to 9 against the reference model
(``tb/dss_model_pkg.sv``). The release's testbench is ``tb/dss_tb.sv`` with
the port mends patch applied (specification, section 19), which adds run
``races`` and the ``hdr_ready`` checks of section 10.6 to the frozen base's
ten runs. Inputs change at the falling edge of their clock and outputs are
read there. A run is selected with ``+test=NAME`` and ``+seed=N`` and passes
when it ends with ``BENCH PASS``. ``make sim-mends`` and the sign-off
command's bench check of the top run the eleven runs below, at seed 1
unless a seed is given, and ``make sim`` runs the base's ten on the base's
RTL. Every figure in this section comes from the run named beside
it, and each run gives the same figures under both.

The runs are listed below.

==============  ==============================================================
Run             Content
==============  ==============================================================
workload        three fill bursts, 700 requests back to back in the measured
                window, back-pressure, every texel swept, return-bus traffic
random          random requests, bursts, header writes and stray beats under
                random back-pressure (seeds 1 and 2)
fill_edges      payloads at beat edges, clear, short, reserved and
                zero-length blocks, twelve clear blocks in one beat (section
                10.7), stray beats, ``error_clear``, the clear value changed
                during a burst (section 10.4)
arbitration     fills offered into request streams, two-read requests, header
                writes against bursts
isolated        single requests, every compare function, reference edge
                values, edge taps, absent samples
resets          each reset alone in mid-traffic, transfers in the first cycle
                after each reset, resets during reloads and block writes
registers       register map, responses, reads across core resets
return_bus      the return bus in pulses and in a stream, through both resets
test_mode       test mode with ``scan_en`` at 0 (section 10.3)
races           first beats offered in a running burst's tail against header
                writes, core resets behind control transfers and during a
                reload (section 10.6)
==============  ==============================================================

10.2 Required checks
--------------------

The checks that the requirements name are listed below with the run that
makes them, its transfers and its result.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 12 16 8

   * - Item
     - Run
     - Check
     - Ports
     - Transfers
     - Result
   * - Return-bus crossing of exactly two cycles
     - ``return_bus``, ``workload``
     - In every cycle ``rb_out_valid`` must equal ``rb_in_valid`` of two
       cycles earlier. For a valid beat ``rb_out_data`` must equal
       ``rb_in_data`` of two cycles earlier, and otherwise it must hold. Two
       assertions check the same at the rising edges, and a marker beat must
       leave exactly two cycles after it enters (figure ``crossing_cycles``).
       A bench that sees either port one cycle later, so that the bus looks
       one or three cycles long, fails each of the three checks.
     - ``rb_in_*``, ``rb_out_*``
     - 179 valid beats (``return_bus``) and 1,724 (``workload``), every
       cycle compared
     - pass at seed 1, 2 cycles
   * - Sustained run against the model, bit for bit
     - ``workload``
     - Every result is compared with the model in request order, on all 256
       bits of ``res_data`` (absent samples as +0.0) and on ``res_tag``.
       Every texel of the 128 blocks is then compared through an equal
       compare at u = v = 0, which passes only when all 24 bits match.
       STATUS, REQ_COUNT and BLOCK_COUNT are read over AHB-Lite at the end.
     - ``req_*``, ``res_*``, ``fill_*``, ``hdr_*``, ``rb_*``, ``ahb_*``
     - 1,844 requests and results (700 in the window, 1,024 in the sweep),
       14,752 samples, 128 header writes, 162 fill beats, 1,724 return-bus
       beats
     - pass at seed 1, 8.000 samples per clock
   * - Core reset alone in mid-traffic
     - ``resets``
     - ``rst_n`` falls 30 cycles after 80 requests and a burst are queued,
       with valids held through the reset and ``hresetn`` high. No port may
       take a transfer from E2 on, and results not transferred by E2 are
       discarded. During the reset STATUS must answer ERROR and CLEAR_VALUE
       OKAY with its value. Later results must match the model, the counters
       must read their new counts, and a clear block must decode to the
       clear value sent after the reset. Further trials cut a burst while it
       is open and, six times, while it writes its blocks, where every line
       must hold its old or its new data.
     - all ``clk`` ports, ``ahb_*``
     - 10 requests and 2 fill beats taken before the reset, 6 results
       discarded, 70 requests after it
     - pass at seed 1
   * - Fabric reset alone in mid-traffic
     - ``resets``
     - ``hresetn`` is low for 16 ``hclk`` cycles while 60 requests, three
       header writes and a burst are offered. Results and the burst's texels
       must match the model, CONTROL and CLEAR_VALUE must read 0 afterwards,
       and a clear block must still decode to the clear value that the core
       held. Further trials assert ``hresetn`` during the reload after a core
       reset (three) and right after a CLEAR_VALUE write (six).
     - all ports
     - 16 requests and 1 fill beat taken while ``hresetn`` is low
     - pass at seed 1
   * - First cycle after the core reset
     - ``resets``
     - A request, a header write and a first beat are each offered, one a
       trial, in the first cycle after the core reset ends. The ready must be
       low in that cycle, the transfer must be taken later, and the result,
       a burst that reads the header, and the burst's blocks must match the
       model. In the beat's trial CLEAR_VALUE is written during the reset, once
       STATUS answers ERROR (section 10.5).
     - ``req_*``, ``hdr_*``, ``fill_*``, ``ahb_*``
     - one transfer a trial, taken 27, 23 and 25 cycles after its offer
     - pass at seed 1
   * - First cycle after the fabric reset
     - ``resets``
     - A CLEAR_VALUE write whose address phase lies in the first ``hclk``
       cycle with ``hresetn`` high is followed at once by a read of
       CLEAR_VALUE and of ID. All three must answer OKAY without a wait
       state, the read must return the written bits 23:0, and a clear block
       must then decode to the written value.
     - ``ahb_*``
     - three transfers back to back
     - pass at seed 1

10.3 Test mode
--------------

The ``test_mode`` run takes the block into test mode (``scan_mode`` = 1,
``scan_en`` = 0) and back. ``rst_n`` is held low for three ``clk`` edges, so
that the synchronized reset and the bypass both hold the core in reset, and
``scan_mode`` then changes while ``clk`` is high, when the clock gates' latches
are closed. In test mode ``rst_n`` drives the core reset directly and is
therefore changed 0.1 to 0.2 ns after a rising edge. The block leaves test
mode the same way, and a functional burst with a sweep and the register
reads follow. The checks are listed below.

==================  ==========================================================
Check               Rule
==================  ==========================================================
reset bypass        with ``req_ready``, ``hdr_ready`` and ``res_valid`` high,
                    ``rst_n`` falls, and all four handshake outputs must read 0
                    at the next falling edge
return bus          in a cycle without a valid beat ``rb_out_data`` must equal
                    ``rb_in_data`` of two cycles earlier, since both data
                    stages load at every edge (71 cycles checked)
row bases           pixel 0 of every row written in test mode must equal the
                    row base of the model
top rows            rows 0 to 3 of a block must differ from their pixel 0 by
                    one set of sums
bottom rows         rows 4 to 7 of a block must differ from their pixel 0 by
                    one set of sums
sums                each set must be the prefix sums of a block of the burst
reload              at least one block must carry other sums in its bottom
                    rows than in its top rows (7 of 10 blocks)
==================  ==========================================================

The burst has ten 16-word delta blocks. All rows of a block have one width,
alternating between 2 and 6 bits from block to block, every row lies in one
beat, and every stream word is 0xD3B5D3B5. The eight tiles therefore cut alike
fields in the same cycles. With the clock gates open, the tiles' row entries
and pixel registers load at every edge, so rows take the sums of a later cut.
The top rows are written in cycle b+1 and the bottom rows in cycle b+2 of the
block's base (plan, section 9.3), and each tile's pixel register is loaded
again between the two. A pixel register that held in test mode would give its
bottom row the sums of the top rows. The blocks are read back in functional
mode by successive approximation, 24 less-equal compares a texel.

10.4 Clear value changed during a burst
---------------------------------------

Run ``fill_edges`` writes CLEAR_VALUE 25 cycles after the first beat of a
24-block burst is taken. In the burst clear and reserved blocks alternate with
8-word delta blocks, and each beat follows 10 idle cycles, so the write
reaches the core while the burst is decoded. Each clear or reserved block is
then probed with 16 requests of equal compares, which tell for every pixel the
old value, the new value or neither. A block passes when all its pixels hold
the same one of the two. Because the blocks take their stream pointers in
stream order and the core's copy changes once, the run accepts exactly the
splits in which old values come before new ones. It fails on a block with
neither value or with both, and on an old block after a new one. It also
requires one block of each kind, to show that the write fell inside the burst.
The model then takes the new value from the first new block on, and every
texel of the burst is compared with it. At seed 1 the six clear and reserved
blocks up to block 10 hold the old value and the six from block 12 on the new
one. A burst after the change takes the new value throughout.

10.5 Clear value written during a core reset
--------------------------------------------

In the first beat's trial of section 10.2, CLEAR_VALUE is written once
STATUS answers ERROR. The register block has then seen the reset and may
already have started a reload with the value that it held before the write.
The core acknowledges such a reload without a load when its reset ends
(section 9.1), and takes the reload that follows, which can carry either
value. A write made during that reload is sent when it ends (section 6.3).
The burst offered in the first cycle after the reset ends is therefore probed
as in section 10.4, with the same order rule but without requiring both
values, and a clear block filled afterwards must hold the written value. At
seed 1 all eight clear blocks of the burst hold the new value.

10.6 Port races
---------------

Run ``races`` sets first beats, header writes and core resets against each
other at the ports, in the four parts below. It and the checks at the end
of this section come with the port mends patch.

Twelve header writes to slots 200 to 211 are offered back to back, and three
stray beats are offered beside them, two idle cycles apart. Every write must be
taken in the cycle after the one before, and at least one stray beat must be
taken.

In 16 trials a burst of 16 one-word delta blocks is started, and a four-word
delta header is written to slot 100 as soon as the burst's header reads allow
it. The first beat of a one-block burst that reads slot 100 is offered 1 to 16
cycles after that write is taken, a different delay in each trial. In the next
cycle a second write to slot 100 is offered, with a clear or a reserved header
of the same length. The beat must be taken before the second write, the block's
eight sweep requests must match the decode of the first header, and a later
burst from slot 100 must match the decode of the second. At least 8 of the 16
beats must wait more than one cycle, which shows that they were offered in the
running burst's tail (14 at seed 1).

In 161 trials CLEAR_VALUE is written twice back to back with new values, and
``rst_n`` is low for two ``clk`` edges so that E3 of section 9.1 lies from 2 ns
before to 6 ns after the edge that ends the second write's data phase, in steps
of 50 ps. A burst of three clear blocks waits through the reset. Both writes
must answer OKAY, the burst must not be taken before the reset ends, and each
of its blocks must hold the second value. The same 161 positions are then run
with CONTROL written 1 and then 0 and nothing offered across the reset, and a
reserved and a short block follow once the readies have risen. STATUS must then
read 0x7, which shows that the core took ``error_clear`` = 0. After each reset
of both sweeps ``req_ready`` and ``hdr_ready`` must rise, and no ready may rise
before the second ``clk`` edge after the third ``hclk`` edge after E3. At seed
1 the readies rise at least 4 cycles after that edge.

In 81 trials a second core reset falls into the reload that follows a first.
CLEAR_VALUE is written with its data phase ending at the fourth ``hclk`` edge
after the first reset's E3, and the second reset's E3 lies 0 to 8 ns after that
edge, in steps of 100 ps. A burst of three clear blocks waits through the
second reset. It must not be taken before that reset ends, and each of its
blocks must hold the written value. A clear block filled after the last trial
must hold it as well.

Every run also checks ``hdr_ready`` against the fill port. Once the readies
have risen after a core reset, ``hdr_ready`` must be low in every cycle after a
first beat is offered until that beat is taken, also while an earlier burst is
still open. It must also be low in the header count less one cycles that follow
the cycle in which a burst's first beat is taken.

10.7 Header writes after a burst
--------------------------------

Every run checks the bound of section 7.5 after the last beat of each burst
whose beats are taken with the readies up. From that beat's edge E0,
``hdr_ready`` must be high by cycle 10, or by cycle 2n-6 for a burst of n
blocks when n is 8 or more. The check is dropped when another first beat is
offered or a core reset begins before ``hdr_ready`` rises.

Run ``fill_edges`` adds a burst of twelve clear blocks of length 0 from word 2,
so that the whole burst is one beat and all its headers after the first are
read after that beat is taken. The header reads then follow the blocks, one
per two cycles, and the read-ahead queue holds two headers. At seed 1
``hdr_ready`` rises in cycle 18 after the beat, which is the bound for twelve
blocks. The run fails if the burst takes more than one beat or if the bound
was not checked. ``make bench-case`` applies a one-line fault to a copy of the
RTL, by which a header read is issued only while the queue is empty, and
requires ``fill_edges`` to fail with ``hdr_ready`` late (``make ci`` runs it).
