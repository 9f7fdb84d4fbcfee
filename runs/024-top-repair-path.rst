======================================================
024 The routed top's repair stage on a missed database
======================================================

The repair stage on the routed top (``eco.tcl``) used to extract the routed
database in memory before it repaired it, on the belief that extraction
drops the router's patches from that database, so that the repair path would
write a database without them. A later check wrote the DEF of a routed top
before and after extraction in one session and found them byte for byte the
same (124,180 patches, run 026), so that belief was wrong. From commit 4ba458c the route stage extracts after it has written its
database and DEF and leaves its SPEF, and the repair stage reads that SPEF
instead of extracting. The repair path then writes its database and DEF
before its own extraction. Every passing build since takes the stage's
pass-through path, so the repair path was run once on a routed database that
misses timing.

1 Input
=======

The database was the routed top kept from run 018's floorplan (217.350 x
347.760 um, the tile of run 014), with its route stage's netlist, DEF and
router report. Its SPEF was the extraction of the same database made by the
repair stage of that time. The stage ran from commit 4ba458c with 2 threads.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_11051_ inst:u_bank_s0_m0.u_ram
           bbox = (91.9550, 284.9760) - (91.9790, 285.0240) on Layer M4

2 Figures
=========

The figures are in ps, read on the SPEF before the repair and on a new
extraction after it.

==========================================  ==========  ==========
Figure                                      Before      After
==========================================  ==========  ==========
setup at SS, worst                          -70.3       +15.6
hold at FF, worst                           +7.2        +7.2
router violations                           1           1
nets that lost their wires                  1           none
endpoints repaired for setup                not run     1 (one
                                                        cell sized up)
hold cells                                  not run     0
antenna faults                              not run     0
==========================================  ==========  ==========

The net in the violation lost its wires and was routed again with the
repaired nets; the detailed router met 0 violations in its first rounds and
then stayed at 1 (7 in two rounds) on the same bank pin through its last
rounds. The fault lies at the pin of bank s0_m0 beside the header store's
corner in that floorplan, which runs 019 and 020 moved.

3 Not checked
=============

The database written by the repair path was not taken through sign-off,
because its floorplan is not the committed one. The stage's rounds of repair, added
after run 026, were not run on this database.
