=================================
004 Port buffers at placement
=================================

Sign-off asks for a buffer at each switching port (run 003). The placement
stage got ``buffer_ports`` after the scan chains were stitched, so that the
scan outputs get theirs too, and the tile was run through to GDS.

The placed tile then held 1,858 um2 of cells, and the floorplan check failed.
The outline is sized for 50% from the netlist, and the buffers add about 4
points.

::

   FAIL utilization: 55.3% of 3361 um2 (target 50% within 3 points)

The outline is fixed for the top, so the buffers were moved to the clock
stage (run 005).

The table below gives the routed and extracted slack in ps.

=======================  ==========  ==========  ==========  ===========
Port buffers             SS setup    SS hold     FF hold     Area um2
=======================  ==========  ==========  ==========  ===========
None (run 003)           +37.5       +24.6       +8.2        1,928
At placement             +32.6       +22.7       +8.2        2,006
=======================  ==========  ==========  ==========  ===========

No sign-off was run on this layout.
