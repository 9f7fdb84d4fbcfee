======================================================
035 Release 1.2 timed with the router's coupling model
======================================================

Release 1.2 was rebuilt from commit 2320c6e, whose layout inputs equal those
of commit b6ce21a (``make final-top gds-tile abstract-tile THREADS=12`` in a
new build folder; the top's flow reports +41.6 ps of setup at SS and +5.1 ps
of hold at FF, as in run 034, and its final netlist holds 44,665 cells). The
final databases were then timed by the check that commit 0e3edc0 adds to
``make signoff``::

   make crosstalk-timing XT_STATES="plain coupled full" XT_OUT=build/xt/run035 CHECK_THREADS=4

It times each level on its routed database and the router's own extraction,
and the flat hierarchy on a flat copy of both routed layouts
(``scripts/flat_def.py``: the eight tile copies merged into the top's DEF,
1,245,402 components, extracted in one piece), one corner and mode a
session. Each endpoint's worst path is counted in one group: scan, port
inputs, port outputs, tile to top, top to tile, tile to tile, bank outputs,
bank inputs, return bus, internal, and tile internal in the flat hierarchy.
The files beside this record hold every group at every corner and mode
(``groups.txt``) and the 20 nets of largest delta of each level
(``nets.txt``).

1 States
========

Three states were timed in each session, with everything else equal:

* plain, as the flow and the sign-off time the design, wires as ground;
* coupled, the router's sign-off aim with its coupling model at the default
  factor (``-coupling 2``) and every other term neutral (share and early
  factors 1, no stack or pin terms, fitted terms and layout parts off, no
  cures). Late edges are put off and early ones hastened by each net's share
  of coupled wire, which the router reads from the routed wires of the
  database, and by the timing windows of its neighbours;
* full, every default of the aim, for comparison. Besides coupling it
  applies fitted terms with no basis in wires: a share on late data (0.94 on
  these libraries), stacked-input terms, per-arc weights, further hold
  requirements and the loss of credit between unlike clock edges.

The port budgets are read in the plain state in each session, so that they
count from the clock arrivals that the sign-off reads.

2 Figures
=========

Worst slack (failing endpoints) in ps, functional mode, setup at SS and
hold at FF. The shift mode gives the same hold figures and setup slack over
400 ps at every level.

=======  ====================  ==============  ==============  ==============
Level    Group                 Plain           Coupled         Full aim
=======  ====================  ==============  ==============  ==============
tile     setup, port inputs    +36.2           -14.8 (15)      +8.5
tile     setup, internal       +43.5           -14.0 (17)      -1.2 (2)
tile     setup, scan           +272.9          +216.1          +219.8
tile     hold, port inputs     +9.0            -3.5 (4)        -12.0 (60)
tile     hold, internal        +14.0           +11.1           +9.0
tile     hold, scan            +12.5           +5.0            -2.2 (1)
top      setup, port inputs    +61.0           -195.4 (487)    -305.3 (816)
top      setup, port outputs   +79.2           -125.7 (15)     -244.6 (16)
top      setup, tile to top    +41.6           -61.3 (22)      -164.2 (23)
top      setup, top to tile    +78.9           -131.8 (107)    -225.2 (212)
top      setup, bank inputs    +125.7          -45.3 (10)      -107.0 (18)
top      setup, return bus     +445.7          +237.4          +164.4
top      setup, internal       +65.4           -194.8 (369)    -328.8 (957)
top      setup, scan           +80.3           -46.6 (3)       -138.7 (5)
top      hold, port inputs     +6.3            -16.4 (14)      -49.8 (353)
top      hold, port outputs    -2.7 (11)       -5.7 (123)      -17.1 (377)
top      hold, tile to top     +17.5           -21.9 (99)      -49.8 (233)
top      hold, bank inputs     +16.8           -42.7 (28)      -89.4 (472)
top      hold, return bus      +24.3           +3.1            -44.0 (500)
top      hold, internal        +13.4           -15.2 (47)      -34.0 (394)
top      hold, scan            +5.1            -21.9 (37)      -30.7 (197)
flat     setup, port inputs    +57.1           -178.4 (486)    -306.5 (818)
flat     setup, tile to top    +40.7           -136.4 (89)     -222.8 (105)
flat     setup, top to tile    +78.8           -170.8 (1554)   -272.1 (2409)
flat     setup, internal       +65.4           -193.6 (311)    -328.7 (869)
flat     setup, tile internal  +40.0           -23.3 (133)     -105.9 (533)
flat     hold, port inputs     +6.3            -37.9 (156)     -71.3 (863)
flat     hold, tile to top     +18.2           -27.9 (155)     -64.2 (597)
flat     hold, bank inputs     +16.8           -42.5 (27)      -89.2 (236)
flat     hold, internal        +13.4           -15.2 (46)      -33.6 (390)
flat     hold, tile internal   +14.2           +11.1           +1.4
=======  ====================  ==============  ==============  ==============

Totals under the coupling model: the tile misses setup by 14.8 ps (32
endpoints, -214.0 ps) and hold by 3.5 ps at FF (4 endpoints) and 1.0 ps at
TT; the top misses setup by 195.4 ps (1,013 endpoints, -52,170.8 ps) and
hold by 44.3 ps at SS, 39.3 ps at TT and 42.7 ps at FF (348 endpoints); the
flat hierarchy misses setup by 193.6 ps (2,598 endpoints) and hold by 42.8,
39.1 and 42.5 ps. Setup at TT is met by 1.1 ps at the top and 7.1 ps flat.
In the plain state the flat layout reads +40.0 ps of setup at SS and +4.7
ps of hold at FF, close to the flat timing check of run 034 (+38.33 and
+0.83 ps on the sign-off's parasitics).

The top's own plain hold at FF is -2.7 ps on 11 outputs, the worst on
``res_data``, on the router's extraction with the fast corner alone in the
session. The flow's final report on the same extraction, with both corners
loaded, reads +5.1 ps, and the sign-off +4.0 ps on its own extraction.

3 Causes
========

In the tile, the coupling model slows the full-adder chains from the base
inputs to the row pixels (``base_tag`` to ``row_pixels[46]``, 17 cells, a
fan-out of 24 on ``rebuffer1613``) and hastens the port buffers that drive
long wires at FF (``input762`` on ``beat_data[469]`` keeps 5.3 ps of its
17.5 ps).

At the top, four classes carry the misses:

* Register outputs whose scan link runs to a far register: the request
  register outputs (``u_request.request[335]`` to ``request[334]/SI``) run
  2.2 to 8.4 mm, mostly on M5, and the model puts their stages 180 to 195 ps
  late. Their functional load sits on the same net. The tile's largest
  deltas at SS (88 to 95 ps) are of the same kind: ``window_cur`` outputs
  whose scan link runs 110 to 850 um on M2 and M5.
* Port paths: the port budgets count from a register's clock pin, and the
  early and late clock arrivals of two registers differ by 21 ps at SS
  (370.7 ps at the reference, 349.2 ps at the capture register of
  ``fill_data[192]``) with no common-path credit. The hold cells on the fill
  inputs drive long wires (``hold49067``, an HB3xp67, over 1.5 mm), which
  take 296 ps at SS under the model and are hastened by 45 ps at FF.
* SRAM inputs: the model raises the hold requirement at the banks' control
  and address pins from about 17 ps of margin to a miss of 42.7 ps
  (``ce_in`` of bank s1_m0 asks 75.0 ps of hold at FF).
* Long single-driver wires: return-bus group 0's data inputs (INVx1 over 1.3
  to 3.2 mm of M5, hastened by 39 to 46 ps at FF) and the broadcasts to the
  tiles (``cut_bits`` to tile 2, 650 um, 39 ps).

4 Not modelled
==============

The model gives delay only: glitch noise on quiet nets, which could upset a
register or a latch without a transition, is not judged. The coupling
between a top wire and a tile's wires beneath it is seen by neither level's
extraction nor by their level timing; the flat copy's extraction sees it
(5,054 couplings between a top net and a tile net), so the flat figures
include it. The SRAMs are timed with their typical view at every corner and
their internal coupling is not modelled, and the sign-off command itself
models no coupling.

5 Not checked
=============

The figures are on the router's extraction; the sign-off command's
extraction was not timed with the coupling model. The nets list ranks nets
by the change of their stage delay, which also counts the change of the
driving cell's arc.

6 Correction
============

Run 038 found two faults in this run's measurement. The route tracer read
wire patches as routing points, so the lengths of ``nets.txt`` and of
section 3 are up to 56 times too long, and the crosstalk check picked the
port budgets' reference register before the SPEF was read. The coupling
deltas of the nets come from the router and stand.

* Request register outputs: 2.2 to 8.4 mm mostly on M5, with long scan
  links, became 79 to 224 um (``request[335]``: 138.1 um, 59.8 um of it on
  M7 over tile 0), with scan branches of 0 to 4 um. The delta lies on the
  functional wire.
* ``hold49067`` drives 63.0 um in the north strip, not 1.5 mm; return-bus
  group 0's inputs run 43 to 59 um in channel 0, not 1.3 to 3.2 mm; the
  ``cut_bits`` net to tile 2 runs 63.0 um, not 650 um. The tile's
  ``window_cur`` nets run 25 to 32 um, not 110 to 850 um, with scan branches
  under 4 um.
* With the constraints read after the SPEF, the top's port inputs miss setup
  by 212.0 ps (622 endpoints) where this run gave 195.4 ps (487), the scan
  ports by 63.2 ps (46.6), the port outputs by 111.9 ps (125.7), and the
  port inputs miss hold at FF by 28.8 ps (16.4). The port outputs meet hold:
  +9.0 ps plain and +6.1 ps under the model, where this run gave -2.7 and
  -5.7 ps. The other groups keep this run's figures.
