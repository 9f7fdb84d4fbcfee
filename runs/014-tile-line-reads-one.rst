=================================
014 Tile at LINE_READS = 1
=================================

The tile was taken through its whole flow again after ``LINE_READS`` went
from 2 to 1 (commit 3559244, reason in the plan, section 13), with the
committed tile flow and 8 threads. Its line bus narrows from 768 to 384 bits
and its tap select loses the bus choice; nothing else in the tile changed.
The whole sign-off command then ran on the routed tile (``signoff run
signoff/dss_tile.toml``, 4 threads).

1 Figures
=========

==================================  ==================  ==================
Figure                              Run 012             This run
==================================  ==================  ==================
``LINE_READS``                      2                   1
cells at synthesis                  9,689               9,294
registers at synthesis              2,332               2,330
cell area after the scan swap       1,663.4 um2         1,614.3 um2
outline                             65.664 x 55.080     64.800 x 54.000
placed utilization                  51.1%               51%
setup slack at sign-off, SS         +49.5 ps            +41.4 ps
hold slack at sign-off, FF          +8.2 ps             +8.4 ps
clock slew at the registers         23.8 ps             29.3 ps
static drop                         0.156%              0.134%
router violations                   0                   0
lines and branches covered          100%, 100%          100%, 100%
mutants, all and control            30/30, 19/20        100%, 95%
==================================  ==================  ==================

Sign-off figures come from the run's ``report.json``; the cell counts from
synthesis. The outline follows from the cell area as section 16 of the plan
derives it and is no longer the frozen one of run 003.

2 Sign-off
==========

Every check passed but one:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": lane_fields[56]

Bit 56 of the lane fields is the bus select. At ``LINE_READS`` = 1 the lane
format keeps it, the top drives it 0 and the tile does not read it. It is now
listed under ``[[allow]]`` in ``signoff/dss_tile.toml`` with that reason. The
run that follows the change is recorded in the run table.
