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
interface specification, and its floorplan, clocks and power grid in the
specification.

2 Hand-off
==========

The views below are handed over for both levels, ``dss_tile`` and ``dss_top``.
They are built from a clean checkout by the repository's Makefile (``make
gds-tile abstract-tile gds-top abstract-top``), into ``build/dss_tile`` and
``build/dss_top``.

=====================  ==================================================================
View                   Content
=====================  ==================================================================
GDS                    layout, with the tile merged into the top
LEF                    abstract with pins, obstructions on M1 to M7 and supply pins
Liberty, SS            0.63 V, 100 C, setup and hold
Liberty, TT            typical corner, setup and hold
Liberty, FF            0.77 V, 0 C, hold
pin order files        side, order, layer and position of every pin of each level
netlist                Verilog after routing, with scan chains stitched
SPEF                   extracted parasitics of the routed level
SDC, ``func``          ``clk`` at 943 ps and ``hclk`` at 2.5 ns, port budgets of section 4
SDC, ``shift``         both clocks at 10 ns, scan ports at half the period
=====================  ==================================================================

The macros have a typical-only Liberty view. Every timing figure in the
Liberty views that involves a macro is derived from it with a 10% derate and
is an estimate.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` (943 ps) and ``hclk`` (2.5 ns) are independent and asynchronous. Both
run at 10 ns in scan shift. Every path between them is a synchronized
crossing with a maximum delay of one core period, so the chip needs no timing
relation between the two. The Liberty views include the block's own clock
insertion delay, and the chip balances its trees to the block's clock pins
with them.

3.2 Resets and power-up
-----------------------

``rst_n`` resets the ``clk`` domain. Both of its edges pass a two-stage
synchronizer on ``clk``, so the core enters reset at the second ``clk`` edge
that samples ``rst_n`` low and leaves it at the second edge that samples it
high. ``hresetn`` resets the ``hclk`` domain and must be synchronous to
``hclk``, as AHB-Lite requires. Both resets use synchronous flops behind them,
so the clocks must run while the resets are held: ``rst_n`` low for at least
two ``clk`` edges and ``hresetn`` low for at least one ``hclk`` edge.

``req_ready``, ``fill_ready``, ``hdr_ready`` and ``res_valid`` are masked by
the synchronized core reset. In functional operation they fall at the second
edge that samples ``rst_n`` low and never between edges. A transfer at that
edge or at the one before it is still taken. Requests and beats taken then
are lost with the core's state, while a header write or a block write in
progress can still reach the macros (interface specification, section 9.1).
In scan mode a bypass cell drives the core reset from ``rst_n`` directly
(section 6).

The synchronizer stages have no reset, so from power-up until the second
``clk`` edge at which ``rst_n`` is sampled low the four outputs are undefined.
No neighbour may complete a transfer on them in that window.

No order is needed between the two resets. At power-up:

1. Supplies come up and both clocks start with both resets low. The window
   above then ends at the second ``clk`` edge.
2. ``rb_in_valid`` is driven to a defined value. The return bus has no reset
   and is defined two cycles later.
3. The resets are released in either order. After the later of the two, the
   core receives its control values from the register block, ``req_ready``
   and ``hdr_ready`` rise, and ``fill_ready`` answers offered beats. The
   core-side registers answer ERROR for up to about 25 ``hclk`` cycles after
   the later reset.
4. Software writes CLEAR_VALUE and CONTROL where their reset values of 0 do
   not suit. Headers are written and blocks filled before they are sampled,
   because the macros power up with unknown contents.

Either reset may also be applied alone later. The outcomes are given in the
interface specification, section 9.

4 Port budgets
==============

The budgets below are the delay outside the block, against the mean clock
arrival at the port registers. The ready of an interface carries the same
budget as its data. The sign-off drives every input with
``BUFx2_ASAP7_75t_L`` and loads every output with 5 fF.

=================================  =========  =============  =================================
Interface                          Edge       Budget         Neighbour
=================================  =========  =============  =================================
``req_``                           north      377 ps         address unit, adjacent
``fill_``, ``hdr_``                north      472 ps         L1 control
``res_``                           south      424 ps         texture filter
``rb_in_``                         west       472 ps         texture filter, first stage
``rb_out_``                        east       472 ps         texture filter, next stage
``ahb_``                           south      1.25 ns        AHB-Lite fabric on ``hclk``
``hresetn``                        south      1.25 ns        half the ``hclk`` period
``scan_``, ``rst_n``, others       south      half period    test controller, reset source
=================================  =========  =============  =================================

5 Return-bus pass-through
=========================

The return bus enters on the west edge and leaves on the east edge in four
groups of 128 bits. Group g holds bits 128g+127:128g. Groups 0 to 2 run
through the channels below tile rows 0 to 2 and group 3 runs through the south
strip, and each group's pins lie within the height of its corridor on both
edges. ``rb_in_valid`` and ``rb_out_valid`` lie in the south-strip corridor.
The chip's wiring to the texture filter must therefore fan the bus out to
four bands on each side, at the positions in the pin order files.

The bus has exactly two cycles of latency and no ready, and no reset of the
block affects it. Its flops are on the scan chains, so in scan shift it
carries scan data.

6 Scan
======

The block has 16 ``clk`` chains on ``scan_in[15:0]`` and ``scan_out[15:0]``
and one ``hclk`` chain on ``scan_in[16]`` and ``scan_out[16]``. Chains 2i and
2i+1 pass through tile i, and the top's own flops are stitched into the same
chains by location. Each ``clk`` chain holds 1,636 or 1,637 flops and the
``hclk`` chain 133.

The test controller holds ``scan_mode`` at 1 throughout test. It takes the
core reset from ``rst_n`` directly and opens every clock gate. ``scan_en``
selects shift, at 10 ns on both clocks. The synchronizer stages are not on any
chain. In functional operation ``scan_mode`` and ``scan_en`` must be 0.

7 Outline and pins
==================

The outline is a rectangle of 204.714 x 327.510 um (1.600:1), fixed at RTL
freeze. The six line banks of each set stand in a column on the south strip,
with wire gaps between them, and the header store beside the column's top.
The pin sides follow:

* north: ``req_``, ``fill_`` and ``hdr_``, on M5 and M7,
* south: ``res_``, ``ahb_``, clocks, resets and ``scan_``, on M5 and M7,
* west: ``rb_in_``, on M4 and M6,
* east: ``rb_out_``, on M4 and M6.

The block routes signals on M1 to M7 and blocks those layers over its whole
area. M8 and M9 carry its power grid only. The chip cannot route signals
across the block.

8 Power grid and bumps
======================

The top's grid runs on M8 and M9 from a flip-chip bump array on M9, and
reaches the tiles through M7 straps on their M6 supply pins. The bumps of each
rail are assumed on a 50 um square lattice over the die, with the VSS lattice
offset by half a pitch in x and y, and 16 um pads. These positions are the
supply sources of the block's static drop analysis. The chip's bump map must
provide bumps at that pitch over the block, or the drop analysis is repeated
with the real positions.

The static drop limit is 3% per rail from the bumps to the cells, shared as
0.6% in each tile and 2.4% in the top. Each macro is counted at 3 mW. Drop in
the package and above the bumps is outside this budget.

9 Expectations of the neighbours
================================

The block relies on its neighbours for the following:

* Every sender keeps valid high and its data unchanged from the cycle it
  raises valid until the transfer.
* The requester sends only footprints that lie inside one line, and uses a tap
  position of 3 only at a texture edge.
* The L1 control writes a burst's headers no later than the cycle in which it
  first offers the burst's first beat, sends exactly the number of beats that
  the headers give, and restarts a burst cut by a core reset from its first
  beat.
* The texture filter drives ``rb_in_valid`` to a defined value from power-up
  on, and accepts ``rb_out_`` two cycles after ``rb_in_`` with no back-pressure.
* The result consumer may hold ``res_ready`` low for any time. The block keeps
  its results and stops taking requests when its ten result credits are used.
* The requester, the L1 control and the result consumer complete no
  transfer in the power-up window of section 3.2.
* The chip delivers both clocks during reset and meets the port budgets of
  section 4 at the block's pins.

10 Measured figures and estimates
=================================

The measured cell counts, outline, utilization, timing and testbench figures,
with the runs that gave them, are listed in the specification, section 15.
The top's utilization is 19.8% against a target of 46% (specification,
section 14). Timing, power and drop figures
that involve the macros rest on their typical-only views and are estimates.
The 50 um bump pitch is an assumption until the chip's bump map is known.
