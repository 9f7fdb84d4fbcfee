==============================================
017 Top routed on the floorplan with bank gaps
==============================================

The top was taken from synthesis through detailed routing with the floorplan
of run 016 (bank gaps, beat copies placed under their pins with kept
drivers) and with the router's crosstalk cures turned off for the top
(``tools/pnr_top_hooks.tcl``). The RTL was that of commit f8d31d5 with the
reset synchronizer's bypass still written as a multiplexer. The tile was
rebuilt unchanged in content by the same make call, because a line was
added to the tool include. Every layout stage used 8 threads.

1 Why the cures went off
========================

A first try of this floorplan (same inputs, cures on) failed at the route
stage. Its repair on the global routes found 8,349 long wires and 13,611
nets into or over the tiles and banks that it wanted sharper, inserted
24,726 buffers on 20,658 nets, and detailed placement then failed 8,208
sites short (``tools/log_excerpts.rst``, run 017).

Nets that run over the tiles and banks count as needing sharper edges
against crosstalk once they have global routes, and no sign-off limit asks
for that. With the cures off, the placement stage's repair put 2,175
buffers on 1,611 nets (7,598 on 2,796 nets before), and the route stage's
repair 315 buffers on 288 nets.

2 Figures
=========

The figures are in ps at SS unless marked. Overflow counts three quarters
of each layer's tracks.

==========================================  ==================  ==================
Figure                                      Run 015             This run
==========================================  ==================  ==================
top cells at synthesis                      22,327              25,509
registers at synthesis                      7,363               8,259
die                                         204.714 x 327.510   217.350 x 347.760
first global route, overflow                35,574              350
die above what detailed routing can         24.4% (148%)        1.0% (110%)
fill (worst spot)
WNS, first global route / after repair      -151.6 / 0          -86.2 / 0
clock stage, WNS / hold FF                  +0.3 / -37.5        +18.0 / +5.6
hold buffers, clock stage                   not counted         2,980
route stage global route, overflow          76,730              3,379
route stage, die above limit (worst)        27.1% (292%)        2.7% (124%)
route stage after repair, WNS / hold FF     -138.4 / +7.8       -58.5 / +4.3
hold buffers, route stage                   not counted         3,546
detailed route, violations by iteration     59,038 to 14,878    9,190, 3,466,
                                                                2,541, 2,051,
                                                                1,752, 29, ... 1
==========================================  ==================  ==================

3 What is left
==============

One violation stayed through four rounds:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_11051_ inst:u_bank_s0_m0.u_ram
   	bbox = (91.9550, 284.9760) - (91.9790, 285.0240) on Layer M4

Net ``_11051_`` is the header store's ``rd_out[0]``, whose pin lies 0.048 um
above the store's lower edge, and the store abutted bank s0_m0. The M4 wire
into the pin comes too near the bank's obstruction. The worst late paths on
the global routes were long wires that the route stage may not buffer:
``fill_data`` pins to the beat copy of the other column (-51.8 ps), the cut
controls to tile 3 (-58.5 ps) and chain ends to ``scan_out`` pins. The
repair stage on the routed database (run 018) and a gap between the header
store and the bank followed.

4 Not checked
=============

This run was not extracted or signed off: its route was rebuilt at once
with the reset synchronizer's bypass as library cells (commit 16b4d92).
