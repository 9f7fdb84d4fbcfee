=====================================
022 Clock structure of the top, study
=====================================

Run 021 added 4,487 hold cells at the clock stage and 3,842 at the route
stage, 8,329 in all. Its tree clocked the top's registers about 372 ps after
the clock pin at SS, the tile clock pins about 237 ps, and the banks 446 ps,
75 ps after the registers. This study reran the clock stage, and for some
settings the route stage, on fixed placements to find where the hold cells
come from and which clock arrangement removes them. Each trial used 4 to 7
threads in a checkout of its own.

1 Where the hold cells were
===========================

The hold cells of run 021's final netlist were traced from the first cell of
each chain to the pin it pads.

======================================  ======  =====
End of the padded path                  Chains  Cells
======================================  ======  =====
bank and header store inputs            829     2,295
fill engine registers (beat copies and  744     1,929
row bases, from ``fill_data`` and
``fill_desc``)
request registers (from ``req_data``)   480     1,733
return-bus first stages (from           519     1,633
``rb_in_data``)
other logic                             260     336
scan inputs of flops                    about   about
                                        250     340
======================================  ======  =====

At FF the first return-bus stage of group 0 was clocked 42 ps after the mean
register arrival, against which the port budgets are counted. In run 025 a
bank's address pin was still clocked 33 ps after the register that drives
it at FF.

2 Trials
========

Trials 1 to 5 ran on run 021's placement, trials 6 to 12 on the placement of
run 025 (scan pins by chain). Hold cells are those the clock stage and the
route stage inserted. Setup is the worst at SS after each stage's repair,
on placement estimates and on global routes.

=====  ===================================================  ======  ======  ========  ========
Trial  Clock gates and SRAMs moved after the tree           Clock   Route   Setup SS  Setup SS
                                                            stage   stage   clock     route
                                                                            stage     stage
=====  ===================================================  ======  ======  ========  ========
021    none (run 021)                                       4,487   3,842   +13.5     not read
1, 4   every gate 15 ps ahead, SRAMs 60 ps ahead, one pass  2,560   not     +12.5     not run
                                                                    run
2      every gate 25 ps ahead, two passes                   2,824   not     -53.7     not run
                                                                    run
5      as 4, SRAMs two passes                               2,540   not     -63.0     not run
                                                                    run
025    as 4 (committed), placement of run 025               3,551   1,861   +36.3     +22.0
6      gates of port registers 40 ps ahead, two passes,     2,761   4,531   +11.6     +7.7
       SRAMs two passes, header store at the mean
7      as 6, with the leaves of port registers              2,537   871     -0.4      -237.9
8      as 7, port registers found three cells deep, 35 ps   2,944   not     +2.4      not run
                                                                    run
9      as 7, 25 ps ahead, only the data ports counted       2,571   2,962   +11.2     +9.6
10     as 9, 40 ps ahead                                    2,537   871     -0.4      -237.9
11     as 4, leaves of port registers, SRAMs two passes     3,090   1,969   +12.8     +22.4
12     as 11, SRAMs 30 ps ahead                             3,163   2,026   +14.2     +18.8
=====  ===================================================  ======  ======  ========  ========

Trial 1 and trial 4 are the same settings; 4 is the committed code. In
trials 2 and 5 the row-base registers missed setup from the tiles: moved
early, the gates of trial 2 took time from those paths, and in trial 5 the
second pass for the SRAMs brought the same miss. In trial 7 the route
stage's repair left a 1 ns slew on the core reset's wire to the east tiles
and missed setup by 237.9 ps there. Trial 12 reached its SRAM aim but left
hold 15.3 ps short at FF after the route stage's repair, where run 025 left
1.7 ps.

3 Outcome
=========

The committed arrangement (trial 4) moves every gate 15 ps ahead of the
ungated registers and each SRAM towards 60 ps ahead, in one pass. It took
the clock stage from 4,487 to 2,560 hold cells on run 021's placement, and
run 025, on a new placement, finished with 5,412 in all (3,551 and 1,861)
against run 021's 8,329. Of those, about 3,800 still pad port paths: the
port budgets count from the mean register arrival, and the 5% late derate
on a capture clock about 400 ps into the tree costs about 20 ps beyond the
8 ps hold uncertainty. The trials that removed more cells broke setup or
hold elsewhere, so the aim of a quarter of run 021's count was not reached.

4 Not checked
=============

The route stage was run for trials 7, 9, 11 and 12 only, and none of the
trials was taken to detailed routing. The clock arrivals are the stage's
placement estimates at SS.
