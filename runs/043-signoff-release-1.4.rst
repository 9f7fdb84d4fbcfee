=============================
043 Sign-off of release 1.4
=============================

Release 1.4 keeps release 1.3's tile and floorplan and rebuilds the top with
the clock tree built from a root buffer, the gates left where the tree puts
them, the hold repairs limited to the ends under their margins and the
repair stage's hold margin at 10 ps (run 042, trial 9). The run is one
``make signoff`` from a clean checkout of commit 5334c93 with 7 threads::

   make signoff THREADS=7 SIGNOFF_FLAGS=--record

The tile came out byte-equal to release 1.3's (DEF, netlist, LEF, Liberty
views; its GDS differs only in the date stamps of its records), and the top
byte-equal to run 042's trial 9 (DEF and netlist of every stage).

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   RESET CHECK PASS
   SCAN SHIFT PASS                                (tile, then top)
   PASS flat timing SS func ... PASS flat timing FF shift (all six)
   FAIL crosstalk timing dss_top SS func: negative slack in state coupled: ... (and the flat hierarchy)
   crosstalk-timing-case: hold fails without the victim's repair, as it must
   11 passed, 0 failed                            (tile floorplan check)
   8 passed, 0 failed, 1 open                     (top floorplan check)
   signoff: 9 passed, 1 failed

The only failed step is the crosstalk check, on the top and the flat
hierarchy (section 3). The pending rows are unchanged:
``dss_top:goals:die_area_um2`` (67,046 um2 against at most 52,000) and
``dss_top_floorplan_utilization`` (20.0% against 46%).

The top's worst setup at SS is +40.9 ps, from ``rb_in_valid`` to the enable
of the first return-bus group's clock gate; its worst hold at FF is
+6.51 ps, from ``fill_data[261]`` to ``u_fill.beat_copy[773]``. ``make
handoff SIGNOFF_RUN=043`` in the same checkout wrote both levels' views:
both manifests pass 20 of 20 checks (verdicts PASS and OPEN, commit 5334c93),
and both pin order files match the committed ones, so no pin moved.

2 Flat timing
=============

All six sessions pass, with the port budgets counted from the written
constraints' registers (run 041): ``u_fill.beat_copy[986]`` for -max and
``u_bus.line_bus[159]`` for -min on ``clk``.

=======  =====  ===========  ===========  ===============  ================
Corner   Mode   Setup        Hold         Into the tiles   Out of the tiles
                                          setup / hold     setup / hold
=======  =====  ===========  ===========  ===============  ================
SS       func   +39.40       +18.01       +95.52 / +67.37  +56.92 / +46.40
TT       func   +153.33      +14.14       +240.50 /        +296.52 / +27.41
                                          +37.31
FF       func   +204.83      +6.93        +286.41 /        +422.27 / +8.91
                                          +22.66
SS       shift  +634.98      +18.01       +4,688.33 /      +9,113.92 /
                                          +67.37           +46.40
TT       shift  +701.56      +14.14       +4,769.00 /      +9,353.52 /
                                          +37.31           +27.41
FF       shift  +739.47      +6.93        +4,814.91 /      +9,479.27 /
                                          +22.66           +8.91
=======  =====  ===========  ===========  ===============  ================

The check's failing case, run by hand after ``make signoff`` in the same
checkout (``make flat-timing-case``, clk at 700 ps, SS, func), fails setup
by 203.60 ps as it must: "flat-timing-case: setup fails with clk at 700 ps,
as it must".

The clk arrivals in the flat hierarchy (SS, late, derated) meet as the top's
tree intends: the top's registers at 392.1 ps on average, each tile's
registers at 383.9 to 399.2 ps. In release 1.3 the top's registers came at
470.7 ps and the tiles' 6 to 20 ps earlier (450.7 to 464.9 ps, the same
check on release 1.3's layouts). Without the 5% derate the top's mean, 373.4 ps, lies 3.8 ps from
the clock stage's estimate of 377.2 ps for the ungated registers. At FF the
top's registers come at 243.2 ps and the tiles' at 233.0 to 249.6 ps.

3 Coupling
==========

The crosstalk check times each level and the flat hierarchy with and
without the router's coupling model. The worst slack over both modes, in ps,
with the failing endpoints of the functional mode in the coupled state,
beside release 1.3's (run 040):

========  ===============  ==================  ===============  ===============
Level     Setup SS plain   Setup SS coupled    Hold FF plain    Hold FF coupled
========  ===============  ==================  ===============  ===============
tile      +71.6 / +71.6    +37.5 / +37.5       +10.1 / +10.1    +8.4 / +8.4
top       +50.1 / +41.5    -172.8 (1,162) /    +1.3 / +10.1     -30.2 (768) /
                           -241.4 (1,549)                       -34.5 (1,051)
flat      +41.9 / +33.9    -199.4 (2,984) /    -1.8 / +8.6      -32.5 (1,088) /
                           -266.4 (3,096)                       -37.6 (1,364)
========  ===============  ==================  ===============  ===============

The plain figures improve at every level's hold; under the model the top
and the flat hierarchy lose more than release 1.3 did. By class at the top,
setup at SS coupled went from -143.4 to -212.6 ps on port inputs, -172.8 to
-241.4 on internal paths, -40.5 to -131.1 on scan links and -70.7 to -107.3
on port outputs, and the plain setup of port outputs fell from +81.7 to
+45.2 ps, where the outputs now carry 279 hold cells (none in release 1.3).
Hold at FF coupled moved from -27.4 to -31.2 ps on port inputs, -11.4 to
-17.6 on tile-to-top paths and -30.2 to -34.5 at the SRAM inputs, and
improved on scan links (-18.6 to -12.6). The clock stage's setup repair of
this build rebuilt much more logic than release 1.3's (2,706 buffers
inserted and 18,624 cells resized, against 168 and 9,522), which is the
likeliest source of the setup loss under the model; it was not analysed
further.

4 Against release 1.3
=====================

====================================  ===================  ===================
Figure                                Release 1.3          Release 1.4
====================================  ===================  ===================
tile                                  unchanged            unchanged
top cells, final netlist              42,196               41,248
top hold cells, clock/route/repair    3,180 / 2,299 / 136  2,333 / 430 / 385
                                      (5,615)              (3,148)
top hold cells by class (netlist)     port in 3,460,       port in 2,556,
                                      internal 1,669,      internal 179,
                                      scan 284, tile to    scan 143, port out
                                      top 214, bank in 2   279, bank in 1
top repair buffers / port buffers     4,241 / 2,391        5,902 / 2,391
top clock buffers and gates           521 + 27             517 + 27
clk insertion, sign-off mean at the   439.3 / 333.8 /      365.7 / 277.3 /
port registers SS / TT / FF           274.7 ps             227.7 ps
clk skew at sign-off                  76.1 ps              42.9 ps
top setup SS / hold FF, sign-off      +55.5 / +0.44 ps     +40.9 / +6.51 ps
port registers from their mean,       29.7 / 21.9 /        17.7 / 17.8 /
SS / TT / FF                          18.2 ps              18.2 ps
clock slew at a register, TT          45.2 ps              40.4 ps
flat timing, setup SS / hold FF       +61.63 / +1.48 ps    +39.40 / +6.93 ps
                                      (run 041's rule)
top cell area, sign-off               6,535.1 um2          6,380.5 um2
top power at TT                       114.26 mW            114.26 mW
  clock / leakage                     4.86 / 1.81 mW       4.75 / 1.80 mW
top static drop                       1.442%               1.441%
top wire length                       1,289,277 um         1,297,466 um
router violations / DRC               0 / 0                0 / 0
====================================  ===================  ===================

The hold cells by class come from ``scripts/hold_cells.py`` on the final
netlists (release 1.3's holds 5,629 cells named ``hold``, 14 more than its
stage logs). The cells that carry the delay on port inputs are HB3xp67
(1,301) and HB2xp67 (577), on port outputs BUFx5 (143), on scan links
HB1xp67 (123).
