=======================================
001 Top placement with the first flow
=======================================

The top was synthesized, floorplanned, placed and globally routed through
make with the committed flow, after the bank write select had been copied
beside each macro. Synthesis gave 22,365 cells with 7,680 registers, and
7,668 flops were swapped to scan flops at the floorplan.

1 Results
=========

The placed and routed figures are listed below.

==================================  ==================
Figure                              Value
==================================  ==================
cells placed before repair          3,801.8 um2
cells after repair                  6,159.3 um2
buffers from repair_design          26,762 in 5,269 nets
worst setup slack, placed           -416.5 ps
total negative slack, placed        -152,522.6 ps
global-route overflow               87,108 tracks
overflow by layer                   M2 26,162, M4 26,942, M6 20,077
global-route wire length            2,140,905 um
==================================  ==================

2 Diagnosis
===========

The stage ran no setup repair, so the placed slack is that of
repair_design alone, which buffers for slew, load and length. It estimated
every wire with the platform's average of 32 ohm/um, about two and a half
times the resistance of M6 and M7, and built chains of small buffers on the
broadcast nets and the reset net. The worst paths show it:

.. code-block:: text

   u_fill.next_tag -> u_fill.fill_ready          -416.5  12 load_slew BUFx2 in series
   rst_n -> u_tile_7/rst_n (max delay 943 ps)    -234.4  14 load_slew BUFx2 in series
   u_tile_3 -> u_fill.u_prefix.row_base[90]      -412.6

Each line-bus bit got about seven buffers and each beat bit about eight.
The buffers stood in the logic strips next to the tiles' bus pins, and the
overflow sat on the horizontal layers there. The worst gcell (2,191% of
what detailed routing can fill) was at (139.1, 198.4) um, on the bus pins
of tile 5.

3 Not checked
=============

Hold, the clock tree, detailed routing and the scan chains (not yet
stitched in this flow) were not run.
