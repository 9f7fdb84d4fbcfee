=========================================
042 The top's clock tree and hold repair
=========================================

Release 1.3's top tree reached its registers about 55 ps later at SS than
release 1.2's, one level deeper (run 040), its sign-off hold at FF was
+0.44 ps, and it inserted 5,615 hold cells. This run finds the cause of the
later tree, mends it, and tries the hold repair in nine trial builds of the
top's clock, route, repair and final stages. Every trial starts from
release 1.3's global-route database (run 040's build, the same placement)
and uses release 1.3's tile views; figures are the flow's own unless marked
as sign-off's.

1 The later tree
================

1.1 The views and the placement
-------------------------------

The tile's clock pin did not grow: in its SS view the insertion
(``min_clock_tree_path``) fell from 117.6 to 147.7 ps over the slew range in
release 1.2 to 106.0 to 137.7 ps in release 1.3, and the pin's capacitance
from 7.20 to 6.27 fF. The tree builder was run alone, as the clock stage
runs it, on each release's placement with each release's tile views
(ungated register arrival at SS on placement estimates):

==========  ============  ==========  ======  ============  ============
Placement   Tile views    Ungated     Levels  Tree buffers  Builder's
                          registers                         pairing mode
==========  ============  ==========  ======  ============  ============
1.3         1.3           442.0 ps    14      502           no
1.3         1.2           410.6 ps    14      518           yes
1.2         1.2           385.4 ps    13      576           yes
1.2         1.3           398.5 ps    12      513           no
==========  ============  ==========  ======  ============  ============

The first and third rows give the two releases' trees again to 0.1 ps. Each
input moves the tree by 13 to 44 ps, and the builder's mode in which it
joins distant cells in twos to fours on a deep tree (its message CTS-0995)
follows the views. Neither input holds a latency that grew.

1.2 The term
------------

The clock paths tell where the time goes. Release 1.3's tree starts at a
root buffer on the clk pin (89.4, 0.0) and runs two single-fanout repeaters
north, to (120.3, 87.8) and (120.3, 185.8), before its first branch; the
south half of the die is then reached back down from y = 186 um. To ``u_result.g_entry[6].data[249]``
at (139.4, 12.2) the path climbs 186 um and comes down 174 um. Release 1.2's
tree branched at y = 138 to 144 um, one level after its root buffer at
(83.4, 31.1). The first branch point 45 um further north, away from the
south-edge pin, costs one repeater level and about 50 ps on every path of
the balanced tree: that is the term.

1.3 The fix
-----------

A root buffer of the design's own is hung on the clk pin before the tree is
built (``clk_root``). The builder treats it as a cell of the clock network,
copies it by region and builds each half from its own copy: one copy at
(82.9, 62.4) for the south, one at (83.4, 217.1) for the north, both fed
from a buffer at y = 114 um. On release 1.3's placement and views the tree
then reaches the ungated registers at 373.3 ps instead of 442.0 ps, with 11
levels instead of 14 and 496 buffers instead of 502; where the root buffer
is placed first (three places tried, from y = 120 to 158 um) does not
change the tree. Release 1.2's tree was 385.4 ps.

============================  ===================  ===================
Group (clock stage, SS)       Release 1.3          Root buffer (trial 9)
============================  ===================  ===================
ungated registers             446.7 (439.1-456.9)  377.2 (367.2-398.0)
gated registers               442.2 (413.5-466.8)  374.6 (366.1-390.5)
clock gates                   350.1 (214.3-417.8)  282.9 (166.2-348.2)
tile clock pins               297.3 (291.7-302.1)  235.8 (231.6-239.2)
SRAM clock pins               435.6 (391.0-477.1)  365.8 (311.0-421.7)
``hclk`` registers            72.9 (72.5-73.8)     72.9 (72.5-73.8)
============================  ===================  ===================

The tile's own tree stays as it is: its insertion did not grow, and its
registers land with the top's (tile pins plus 111 to 139 ps). The flat
hierarchy's arrivals are checked in run 043.

2 Hold trials
=============

Each trial changes what the paths of the one before asked for. Hold cells
are counted from each stage's log (clock / route / repair stage); setup is
the worst at SS, hold the worst at FF, after the final stage.

=====  =============================================  =====================  ================  =========================
Trial  Change                                         Hold cells             Setup / hold      Outcome
=====  =============================================  =====================  ================  =========================
1      root buffer; gates hung 15 ps ahead as         2,364 / 1,956 /        -194.5 / +10.8    port registers 50.0 ps
       before; repair stage margin +6 ps              4,499                                    apart after the route; the
                                                                                               repair stage's moves took
                                                                                               it to 133.8 ps; rejected
2      1 with the hold repair on HB3 and HB4 only     2,334 / 1,167 / -      route: +4.5 /     the coarse cells ate the
       (most delay for their area and leakage)                               -12.9             setup slack, hold left
                                                                                               unrepaired; stopped
3      1 with one hung pin per tree net               2,482 / 3,047 / -      repair round 1:   port registers 40.7 ps
                                                                             -175.5            apart after the route;
                                                                                               stopped
4      root buffer, gates left where the tree puts    2,872 / 2,186 /        +47.9 / +8.8      one end 0.5 ps under the
       them, one hung SRAM buffer per net, repair     1,907                                    repair margin took 1,907
       margin +6 ps                                                                            padding cells
5      4, the repair stage repairs only the ends      2,872 / 2,186 / 1      +52.7 / +6.9      sign-off: +56.9 / +4.11
       under its margin
6      5 at the clock and route stages too            2,333 / 554 / 235      +44.4 / +6.1      sign-off: +53.0 / +2.17;
                                                                                               6 ports meet logic
7      6 with the SRAMs aimed 25 ps ahead instead     2,994 / 928 / 125      +27.2 / +6.2      a slew fault left
       of 60                                                                                   (443.8 ps at a repair
                                                                                               buffer)
8      6 with the repair margin at +10 ps             2,333 / 554 / 479      +44.4 / +10.0     ports meet logic as in 6
9      8, keeping placement's port buffers            2,333 / 430 / 385      +41.5 / +10.1     adopted
=====  =============================================  =====================  ================  =========================

What each trial showed:

* Trials 1 and 3. On the root buffer's shallower tree the gate hanging chose
  mid-level nets (five result gates on one net, the request gate on a
  trunk copy), whose added load put the ungated registers below them up to
  32 ps late, and the gates themselves landed the request registers 26 ps
  before the port registers' mean. After the route the port registers lay
  50.0 ps (trial 1) and 40.7 ps (trial 3) from their mean, past the repair
  stage's 30 ps aim for 212 and 222 registers; its moves then made the
  spread worse and setup failed. The builder's own tree keeps gated and
  ungated registers within 25 ps of each other, so the gates now stay
  where it puts them, and a net takes at most one hung pin (the SRAM
  buffers). Trial 4 ended with the port registers 23.2 ps apart, no move
  needed.
* Trial 2. HB4xp67 gives 28.6 ps at FF for 0.102 um2 and HB1xp67 9.8 ps for
  0.058 um2 (0.37 against 0.51 nW of leakage at TT), so per picosecond the
  bigger cell is cheaper. Limited to HB3 and HB4, the repair's steps were
  too coarse: an HB4 costs 50.3 ps at SS, setup on global routes fell to
  +4.5 ps and hold at FF stayed at -12.9 ps. The cell choice stays the
  repair's.
* Trial 4. At a margin of 0 or more the router's hold repair also pads the
  ends that meet the margin narrowly: one end 0.5 ps under 6 ps took 1,907
  cells at the repair stage. The router has an option that repairs only the
  ends under the margin; it stands in the router's settings file (tools/).
* Trials 5 and 6. With that option at the repair stage alone the top kept
  5,059 hold cells; at the clock and route stages too, 3,122, with the same
  worst hold after the repair stage, because the route stage's padding of
  global-route ends that later extracted differently is gone.
* Sign-off picks the budgets' reference register on its own extraction and
  read hold 2.8 ps (trial 5) and 3.9 ps (trial 6) under the flow's final
  figure, so the repair stage repairs to 10 ps (trial 8).
* Trial 6's clock-stage setup repair, which starts from a miss of 35.8 ps at
  the address pins of the SRAM that its buffer brought 63 ps ahead of the
  registers, removed the buffers that placement's repairs had put on 12
  input ports; the flow had kept only the port buffers that it inserted
  itself. Sign-off's electrical check failed on six ports that then met
  logic. Trial 9 keeps such buffers too and has no input port whose net
  reaches anything but a buffer or delay cell.
* Trial 7. Aiming the SRAMs 25 ps ahead took the clock-stage setup miss
  away but left the SRAMs 35 to 80 ps after their aim, gave 4,047 hold cells
  and left a slew fault; the 60 ps aim stays.

3 Trial 9 in detail
===================

Hold cells by class in the final netlist (``scripts/hold_cells.py``, which
counts the cells named ``hold``; release 1.3's netlist holds 5,629 of them,
14 more than its stage logs' sum):

=============  ===========  ========  ===========================================
Class          Release 1.3  Trial 9   Cells of trial 9
=============  ===========  ========  ===========================================
port_in        3,460        2,556     HB3 1,301, HB2 577, HB4 188, HB1 343,
                                      BUFx4f/5/8 147
internal       1,669        179       HB3 77, HB2 32, HB1 26, HB4 8, buffers 36
scan           284          143       HB1 123, HB2 10, HB3 6, BUFx4f 4
port_out       0            279       BUFx5 143, BUFx4f 62, BUFx8 44, HB3 23,
                                      HB2 7
tile_to_top    214          0
bank_in        2            1         HB3 1
total          5,629        3,158
=============  ===========  ========  ===========================================

Cells of the final netlist by kind: registers 8,259, clock gates 27, clock
buffers 521 against 517, port buffers 2,391 both, repair buffers 4,241
against 5,902, hold cells 5,629 against 3,158, other cells 21,128 against
20,994; 42,196 cells against 41,248. The repair buffers grew by the clock
stage's setup repair (2,706 buffers inserted and 736 removed, against 168 in
release 1.3), which starts from the SRAM address miss above. The flow's
design area is 43,325 um2 against 43,480 um2 (macros included).

The sign-off figures of the adopted layouts are those of run 043.
