===========================================
036 Closing timing under the coupling model
===========================================

Run 035 found both levels short of setup and hold under the router's coupling
model. This run repaired both levels with the model on in every stage from
placement to the top's repair stage, so that a fix is made where the delay
is. The patch beside this record (``coupling.patch``, flow scripts and make
rules) and the router settings of the tool folder
(``tools/coupling_hooks.patch``) hold the flow as it stood after the last
trial; both apply to commit 0e3edc0. Each trial ran in a checkout of its
own with 3 to 8 threads.

1 Flow changes
==============

* Each layout stage of both levels reads the router settings once the
  design is loaded and times and repairs in the coupled state of run 035
  (the sign-off aim's coupling model alone; the cures stay off).
* Constraints are read with the aim lifted, so that the port budgets count
  from the clock arrivals that the sign-off reads.
* The tile's timing views and both levels' hand-off sessions time in the
  plain state, as the sign-off does.
* The tile's hold margins fall from 10 and 15 ps (clock and route stage) to
  6 and 10 ps, since the model now carries the coupling part of the margin.
  With 10 and 15 ps the tile closed as well (+30.3 ps setup, +8.8 ps hold
  under the model) with 3,378 hold cells and 2,097 um2 of cells.

2 Tile
======

The tile closes under the model at every corner and mode. Figures from
``make crosstalk-timing XT_LEVELS=dss_tile`` on the routed tile, against
release 1.2 (run 035):

==========================================  ==============  ==============
Figure                                      Release 1.2     Coupled flow
==========================================  ==============  ==============
setup at SS, plain / coupled                +36.2 / -14.8   +66.1 / +33.2
hold at FF, plain / coupled                 +9.0 / -3.5     +9.5 / +5.8
hold at TT, coupled                         -1.0            +14.4
cells in the final netlist                  13,219          13,536
hold cells, clock / route stage             1,773 / 561     1,995 / 380
setup repair buffers                        52              175
cell area                                   1,979 um2       2,017 um2
==========================================  ==============  ==============

The repairs resized 3,219 cells at the clock stage, 1,873 of them to another
threshold voltage. The sign-off command (``make signoff-tile`` in the
trial's checkout) passed every item of this tile but ``record``, whose
figures it compares with release 1.2's; none of them is a limit:

.. code-block:: text

   SIGNOFF FAIL dss_tile (not signed off): 26 passed; failed: record
           fail setup_slack_ns: 0.07286, recorded as 0.041394 (within 0.0189)
           fail wire_length_um: 73277, recorded as 70694 (within 1.41e+03)

==========================================  ==============  ==============
Sign-off figure                             Release 1.2     Coupled flow
==========================================  ==============  ==============
setup at SS / hold at FF                    +41.4 / +8.4    +72.9 / +10.7
cell area                                   1,962.6 um2     2,000.3 um2
power (estimate)                            1.582 mW        1.589 mW
static drop                                 0.13%           0.24%
wire length                                 70,694 um       73,277 um
router violations / DRC                     0 / 0           0 / 0
==========================================  ==============  ==============

The check's failing case was run on this tile: the worst
hold path under the model (``window_cur[134]``, +5.78 ps at FF) without its
three hold buffers reads -21.83 ps, and the check fails as it must.

3 Top
=====

The top's trials used the tile of the first margins. The flow's own figures
are under the coupling model, on placement estimates at the clock stage and
on extracted wires after detailed routing (route stage), in ps.

=====  ====================================  ===============  ===============  ===========
Trial  Change                                Clock stage      Route stage      Hold cells
                                             setup / hold FF  setup / hold FF  added
=====  ====================================  ===============  ===============  ===========
A      coupled state in every stage          -102.9 / -55.3   -138.8 / -68.2   5,622 clock,
                                                                               5,935 route
B      A, clock nets at double width and     -102.9 / -55.3   -127.6 / -69.3   5,622 clock,
       spacing from the route stage                                            3,438 route
C      A, clock nets at double width and     -104.4 / +5.4    not run          5,827 clock
       spacing from the clock stage, trees
       evened out on wires
D      C, leaf clusters of at most 50 um,    -91.9 / +1.8     -345.8 / -67.3   4,636 clock,
       clock nets at double spacing only                      on global        6,547 route
       at the route stage                                     routes
=====  ====================================  ===============  ===============  ===========

Release 1.2's flow, timed plain, reads +27.3 ps and +5.4 ps at the clock
stage with 3,383 hold cells, and +51.4 ps and +6.5 ps after detailed
routing with 3,985 more. The top's netlist held 44,298 cells after the
clock stage in trials A and B, 44,373 in C and 43,319 in D, against 40,540
in release 1.2, and 45,348 (A) and 45,143 (B) after the route stage,
against 44,656.

* In trial A the clock stage's setup repair judged its target out of reach,
  and its hold repair stopped with no room left in the rows (5,622 hold
  cells, hold still -69.7 ps at SS).
* In trial B the router wrote 25.1 mm of the 26.6 mm of ruled clock wire as
  taper near pins, so the rule changed little. The repair stage's first
  round read -553.2 ps of setup and -44.8 ps of hold after 4,230 more hold
  cells, and the run was stopped in its second round.
* In trial C the rule held on placement estimates, and hold closed at the
  clock stage with 5,827 hold cells, but setup did not.
* Trial D's route stage left a global-route overflow of 11,231 tracks
  (release 1.2: 968 at the judged global route), and its repair took setup
  from -247.7 to -345.8 ps on a broadcast to tile 7 (``cut_offset[4]``,
  600 ps of slew at the pin). The run was stopped before detailed routing.

4 Outcome
=========

The top does not close under the model after three different sets of fixes
that its paths call for. The misses sit in the classes of run 035: port
paths whose budgets count from a register's clock pin and carry thousands of
hold cells on long wires, register outputs with scan links of several
millimetres, the long broadcasts over the tiles and the banks' hold
requirements. The coupled repairs added 4,600 to 5,800 hold cells at the
clock stage alone, filled the rows and congested the strips. Closing them
needs shorter wires on these paths (a scan order that keeps links local, a
repeater pitch on the broadcasts and the return bus, and fewer hold cells on
the port paths), which is a new floorplan and clock plan rather than a
repair.

Release 1.2's layouts stay in main: the tile of this run is better on setup
and hold but not on every sign-off figure (cell area, power, drop and wire
length grow), and no top of this run reached a final database. The crosstalk check of ``make signoff`` fails on
the release's layouts, with the figures of run 035.

5 Not checked
=============

No trial top reached a final database, so no sign-off, flat or power figure
exists for it.

6 Correction
============

The cause given in section 4 rests on run 035's net lengths, which run 038
found up to 56 times too long. No scan link of several millimetres exists:
the request register outputs run 79 to 224 um with scan branches under
4 um, so a new scan order was not the remedy. The corrected paths (run 038)
name weak cells on the north strip's wires, the fill engine's decode logic
and the SRAM pins' raised hold times. The router's coupling model also
leaves clock stages unchanged on every failing path, so the clock rules of
trials B to D aimed at no part of the miss. The figures of this run's
trials are the flow's own and stand.
