==============================================
002 Top placement with planned repeaters
==============================================

This run changed the top's placement stage only. Synthesis and floorplan
were those of run 001.

1 Changes
=========

* Estimates for repair take M6 and M7 (``set_wire_rc -signal -layers``),
  the layers on which the floorplan routes the broadcasts. The router picks
  layers by resistance, and its own estimate is read at global route.
* Repeaters of x4 and weaker are left out of the stage. Each line-bus bit
  then gets one BUFx4f or BUFx5 per tile row, placed in the strip beside
  its tile, and each beat bit one in the channel above each tile.
* ``repair_design -case_ports`` gives ``scan_en`` a buffer tree.
* Setup repair runs without buffering (``repair_timing -skip_buffering``).
  In a scratch trial, setup buffering added 7,400 buffers in the strips and
  took overflow from 2,306 to 15,922 tracks.
* The top's flops are stitched after global placement into 16 clk chains
  behind the tile chains and one hclk chain.

2 Results
=========

The figures of run 001 and of this run are compared below.

==================================  ====================  ====================
Figure                              Run 001               Run 002
==================================  ====================  ====================
cells after repair                  6,159.3 um2           6,410.7 um2
buffers from repair_design          26,762                11,653
buffers from setup repair           none run              1,464 (386 removed)
worst setup slack, placed           -416.5 ps             +78.8 ps
total negative slack, placed        -152,522.6 ps         0 ps
worst slack of the rst_n bound      -234.4 ps             +244.3 ps
worst setup slack, global route     not measured          -156.4 ps
total negative slack, global route  not measured          -15,773.7 ps
global-route overflow               87,108 tracks         6,679 tracks
overflow M2, M4, M6                 26,162, 26,942,       2,029, 2,486, 1,813
                                    20,077
global-route wire length            2,140,905 um          1,930,124 um
top utilization                     not measured          23.9% (target 46%)
==================================  ====================  ====================

Every clk chain holds the two chains of its tile (1,166 flops) and 470 or
471 of the top's flops, 1,636 or 1,637 in all. The hclk chain holds 133
flops. No flop of a synchronizer or of the reset synchronizer is on a
chain.

The early sign-off run on ``build/dss_top/3_place.def`` gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passed and no
failure.

3 What is left
==============

The slack at global route is 235 ps worse than placed. The worst paths are
in the fill engine's control, from ``u_fill.fir_valid`` to
``u_fill.fir_release`` and the cut registers, 25 cells deep with five wires
of 22 to 35 fF. Global placement pulled those registers into both logic
strips beside tile row 0 (``u_fill.age[0]`` at x 121 um, ``u_fill.age[1]``
at x 81 um), so the control cone spans the spine. A region for the fill
engine's control registers in the north strip over the spine is the next
placement change. The rst_n bound is missed by 0.4 ps at global route
(``u_regs.u_status.settle_count[2]``).

The remaining overflow is horizontal. About 4,400 tracks sit at the pin
edges of the macro columns (x 86 to 92 um and 114 to 119 um), where the
read data, write data and the far set's bus cross over the banks on M4 and
M6, and about 4,200 sit in gcells just inside the tiles' spine edges, which
have no horizontal capacity. The worst gcell is at (139.1, 213.2) um, at the
lane-result and row-pixel pins of tile 4.

The top's utilization fails its target, as the plan expects (risk 2). Hold,
the clock tree and detailed routing were not run.
