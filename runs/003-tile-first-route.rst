=================================
003 First route of the tile
=================================

The tile was taken from the placed database through the clock tree, timing
repair, routing, fill, GDS and the three timing views, and then through a
whole sign-off run. Hold was repaired with the slow and the fast libraries
loaded together, setup at the slow corner, each with a 10 ps margin.

1 Clock tree and repair
=======================

The tree has 119 buffers in five levels over 2,332 registers. The builder
reported it as follows.

The clock tree's latency was 167.0 to 174.4 ps, with 7.4 ps of skew, 32.5 ps
of slew at the worst register and 3,070 um of wire (the router's message is
quoted in ``tools/log_excerpts.rst``).

Hold missed at 881 endpoints before repair, nearly all of them registers fed
straight from an input port. An input's early arrival counts from the mean
clock arrival, while the capturing register's late clock arrives up to 24 ps
after it with the 5% derates, and uncertainty and hold time add 14 ps more.
Repair added 1,943 hold buffers.

The table below gives the slack in ps before and after repair, on placement
estimates.

==================  ==========  ==========  ==========
Stage               SS setup    SS hold     FF hold
==================  ==========  ==========  ==========
Tree, no repair     +13.0       -36.8       -27.2
Tree, repaired      +31.0       +22.8       +10.0
Routed, extracted   +37.5       +24.6       +8.2
==================  ==========  ==========  ==========

2 Routing
=========

Global routing on M2 to M6 ended without overflow. Detailed routing was clean
after its fifth iteration, and the antenna check found nothing (ASAP7 has no
antenna rules). The final design area was 1,928 um2 with taps, 57% of the
core.

3 Sign-off
==========

The run ended in ``SIGNOFF FAIL``. Timing, routing, LVS, DRC, equivalence and
the floorplan groups passed. Sign-off read a setup slack of 42.2 ps and a
hold slack of 8.0 ps. The failures are listed below.

::

   ERROR bench  error run: the bench does not build: %Error-MODMISSING: rtl/dss_sram_header.sv:14:3:
                Cannot find file containing module: 'fakeram7_256x32'
   FAIL  electrical  fail port_buffers: 789 ports meet logic with no buffer or pad between:
                base_valid, beat_load, cut_offset[0], cut_offset[1], cut_offset[2] and 784 more
   ERROR record  error run: runs/signoff.csv has no row for dss_tile

The bench error also stopped coverage, mutants, gate simulation, power and IR
drop. The tile is tested inside the top's testbench, which holds the kit's
SRAMs, and the tile's configuration named no macro. Both SRAMs were added to
it by name. Input ports with a hold buffer already had a buffer, and the 789
others met logic directly. The flow then got port buffers (run 004). The
record row is written by the last sign-off run of the tile.
