==============================================
007 Top global route with pin-access lanes
==============================================

This run closed most of the top's global-route overflow and added repair on
the global routes. Synthesis took the RTL as of the commit that masks the
port handshakes with the synchronized reset, so its netlist holds the new
fill finish stage. The outline, the macro and tile places and the power grid
are those of run 002.

1 Causes
========

The committed flow was first rerun on the placement of the same day to get
a starting point. It overflowed by 7,512 tracks, 6,328 of them horizontal.
Binned by x, the overflow sat in two places.

* Inside the east tiles, from their spine edge at x 139.03 um up to 10 um
  deep, where the tile blocks M1 to M6 and global routes have no horizontal
  capacity at all. The worst gcell read 447% of what detailed routing can
  fill at (139.1, 213.2) um.
* At the pin edges of the two macro columns, x 85 to 88 um and 115 to
  119 um, over the banks, where M6 is the only horizontal layer.

Two causes were found in the placement.

The second stage of each return-bus group has only QN, so an inverter with a
synthesized name drives each rb_out port. The stage fences caught the flops
by name and missed these 512 inverters. Global placement pushed them out of
the channel keep-outs into the east strip, for example:

.. code-block:: text

   _25511_  INVx8  (133.9, 214.4)  drives rb_out_data[69], port at x 204.6
   u_return_bus.u_group0.out_data[42]  (200.4, 208.4)  drives _25484_ at (158.9, 211.1)

Each such bit then ran the length of its channel twice, and the channel below
tile row 0 overflowed into the tiles on both sides.

Cells also stood right against the 1.08 um halos of the tiles' spine edges
and the banks' pin edges, where about 1,050 tile pins in 55 um and 846 bank
pins a column need the lower layers to turn.

2 Changes
=========

* The floorplan adds the driver of every rb_out port to the east fence of
  its group (fences of 257 to 259 cells in place of 129 or 130).
* A soft blockage 2.5 um wide (``pin_lane``) stands outside the halo of
  each tile's spine edge and of each macro's pin edge, 21 in all. The top's
  floorplan check counts them apart from the channel blockages.
* The global-route stage repairs setup on its own routes in two rounds of
  ``repair_timing`` and a full global route, with estimates on M6 and M7 as
  at placement, and keeps the result (``4_groute.odb``), which the clock
  stage reads.

3 Results
=========

The committed flow on the same day's placement and this run are compared
below. Slack is at SS with ideal clocks.

==================================  ====================  ====================
Figure                              Committed flow        This run
==================================  ====================  ====================
worst setup slack, placed           >= 0 ps               >= 0 ps
worst setup slack, first route      -91.2 ps              -98.5 ps
total negative slack, first route   -6,153.7 ps           -2,838.8 ps
overflow, first route               7,512 tracks          4,421 tracks
worst setup slack, judged route     not run               -43.4 ps
total negative slack, judged route  not run               -486.9 ps
overflow, judged route              not run               1,841 tracks
cell area, placed                   not measured          6,354.2 um2
cell area, judged route             not measured          6,499.0 um2
==================================  ====================  ====================

With the same two changes on the netlist before that RTL commit, the first
route overflowed by 134 tracks only. The new netlist, placed afresh, put
more wires over the set 0 pin edge at y 180 to 210 um, where the 1,841 tracks
of the judged route now sit (worst at (85.5, 209.8) um), all but 97 of them
horizontal. The east tiles' spine edges no longer overflow.

The worst path left at the judged route runs from tile 0's first delta
through the row prefix to ``u_fill.u_prefix.row_base[167]`` (-43.4 ps). The
next is ``u_fill.fir_valid`` to ``u_fill.u_finish.queue_tag[0]`` (-41.9 ps).
Both targets of the stage, an overflow near zero and no worse than -30 ps,
are missed.

4 Trials that were not kept
===========================

Each trial below ran in a scratch copy on one placement, and was judged at
global route.

* Per-net layers M5 to M7 for the 10,201 nets of the line bus and fill beat
  into the tiles: overflow 7,199 tracks against 7,512, and -151.5 ps against
  -91.2 ps. No layer hook was added.
* A region for 157 fill control registers in the north strip over the
  spine: the control moved away from the per-tile cut registers, and the
  first route read -192.5 ps against -114.1 ps without it. The worst paths
  run between the central control and registers beside each tile, which a
  region cannot shorten.
* Partial blockages with a density limit in place of the soft lanes stopped
  detailed placement, because taps and end caps stand in them.
* ``global_route -grid_origin`` moves only the written guides and changed
  nothing.
* Repair with an incremental route after it: -145.4 ps became +7.1 ps on the
  old routes and -189.3 ps once the moved cells were routed again. With a
  full route after sizing alone it was -95.5 ps.
* ``repair_design`` at global route without the M6 and M7 estimate put
  125,995 buffers on 97,705 nets, which it took for long wires, and the run
  was stopped.

5 Not checked
=============

Hold, the clock tree and detailed routing belong to the next records.
