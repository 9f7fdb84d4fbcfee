=============================
009 Top first detailed route
=============================

This run took the top from synthesis through the clock tree to detailed
routing with the flow of runs 007 and 008, and with two more changes found on
the way. Detailed routing did not close, so no final database, extraction or
GDS was made, and sign-off ran on the routed DEF without the decks.

1 Changes
=========

* The floorplan builds the power grid ahead of the pins. With the pins
  placed first, 123 of them lay on or beside M5 and M7 straps at the north
  edge, and the router stopped on 17 north pins without an access point,
  the first ``fill_data[109]`` (``tools/log_excerpts.rst``, run 009).

  Placed after the grid, no signal pin comes within 40 nm of a strap.
* An SRAM is hung only on a true leaf of the register tree, a net that
  drives flops and no buffer or clock gate. The first rule also took upper
  nets that reach clock gates, and put ``u_bank_s0_m1`` at 115 ps, about
  100 ps ahead of the earliest flop.
* Repeaters of x4 and weaker stay barred in the clock and route stages, as at
  placement. Allowed there, repair drove ``beat_load`` of tile 7 through ten
  BUFx2 and BUFx3 in series.

2 Results
=========

Setup and hold at each stage are listed below, in ps at SS unless marked.
Placement and the clock stage use estimates, the other stages the global
routes.

==============================  ==========  ==========  ==========  ==========
Stage                           Setup WNS   Setup TNS   Hold WNS    Overflow
==============================  ==========  ==========  ==========  ==========
placement                       >= 0        0           not run     not run
first global route              -119.2      -8,886.1    not run     3,344
judged global route             >= 0        0           not run     3,842
clock stage                     +12.3       0           -14.4 FF    not run
global route behind the tree    -134.8      -14,227.9   -17.6 FF    7,434
repaired global route           -104.0      -2,383.4    +1.6 FF     not kept
detailed route                  not timed   not timed   not timed   323,635 DRC
==============================  ==========  ==========  ==========  ==========

The clock tree has 201.1 to 358.0 ps of latency by the tree builder, and its
registers end 65.6 ps apart by the timer. The clock stage added 6,633 hold
cells, most of them HB delay cells, and left the header store's write data
14.4 ps short of hold at FF. Cell area is 6,287.9 um2 placed, 6,490.6 um2 at
the judged global route and 7,463.3 um2 behind the tree, without taps.

The worst setup paths on the repaired global routes are the scan input of
chain 9, which runs from the south edge to tile 4 at the north
(-104.0 ps), and ``u_fill.u_finish.queue_late[0][2]`` to
``u_fill.u_prefix.row_base[162]`` (-91.9 ps).

The detailed router ended its first pass with 323,635 violations, among them
172,906 shorts on every layer from M2 to M7, and stopped:

The router left 323,635 violations after its first pass and judged that
59,007 nets met in more places than its rounds could part
(``tools/log_excerpts.rst``, run 009).

The shorts lie in the logic strips and over the banks, x 60 to 140 um,
most of them beside tile rows 0 and 1 (y 160 to 240 um), where the global
route behind the tree had its overflow. Extraction then refused the layout
(29,088 faults), so the final database was not kept.

3 Diagnosis
===========

The strips beside the spine carry the line bus to eight tiles, the fill beat
and the bank pins, and the clock stage then placed about 6,600 hold cells,
most of them in the same strips and in the north strip. Before the tree the
judged route overflowed by 3,842 tracks, behind it by 7,434. The hold cells
come from the gated registers, which the tree clocks 30 to 50 ps after the
mean arrival that the input budgets and the scan links count from. A tree
that brings the gated branches to the mean, a scan order that keeps each
chain within one gated group, and room in the strips (the floorplan study
for utilization) are the changes that this run points to.

4 Sign-off
==========

The sign-off command ran on the routed DEF (``6_final.def``, written ahead of
the refused extraction) with every group but the decks, since there is no
GDS. Its own extraction annotated all but 47 nets. The lines below are from
its report.

.. code-block:: text

   PASS  lock, size, design, bench, coverage, equiv, grid, gatesim, mutants,
         placement, corners, macros, power, ir
         Percentage drop  : 1.79 % (VDD), 1.56 % (VSS), limit 2.4 %
   FAIL  structure    unread_input: 53 unread inputs; drivers: 16 scan_out nets
   FAIL  crossings    unlisted/func: 720 crossings from u_tile_*.lane_result;
                      reset/rst_n: rst_n reaches u_tile_0.rst_n ... and 291 more
   FAIL  rtl          registers: 809 of 7463 differ; loops: u_fill.take[0] and 133 more
   FAIL  electrical   slew/func/SS: 77 pins over, worst 0.6431 ns
   FAIL  parasitics   47 of 58929 loaded nets have no or partial parasitics
   FAIL  slack        setup/func/SS: -0.029497 ns, queue_late[0][2] to row_base[165]
                      hold/func/FF: -0.002338 ns; output_setup/shift: -4.4988 ns, rst_n to req_ready

Three of these were mended in the configuration and the constraints, and a
second run of structure and crossings alone confirmed the first two:

* The 53 unread inputs are listed under ``[[allow]]`` with the interface's
  reasons (HBURST, HPROT and HTRANS bit 0 ignored, no register above bit 23
  of HWDATA, descriptor bits 63 to 27 reserved).
* The constant bits 31, 30 and 6 to 0 of the tiles' lane_result, which the
  tile's view gives no arc, are listed as a static crossing.
* In shift mode rst_n is held high by case analysis, because the reset
  masking of the handshakes made the 943 ps reset bound meet the 5 ns shift
  output budget. This was not rerun.

The scan stitch now renames the tiles' chain-end nets, which kept the port's
name (the 16 fighting drivers); the layout was not rebuilt with it. The
reset crossing and the RTL comparison point to the RTL and synthesis, and
stand in the pending list with the rest.

5 Not checked
=============

No final database, SPEF or GDS exists for this run, so drc and lvs did not
run. The results of the checks that were still running when this record was
written (routing, clocks, sdc, constrained, exceptions, levels, goals,
faults, record) are in the command's report only.

The routed but unclosed layout is drawn in ``009-top-first-route.png``
beside this record.
