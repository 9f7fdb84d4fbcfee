============================================
045 Release 1.5, an ECO-ready base
============================================

Release 1.5 adds spare-cell clusters to both levels and a metal-programmable
revision field to the ID register, takes run 044's part-1 mends into the
top's flow after mending the slew faults that they left, and proves on a
dry run that a metal-only change passes the flow and sign-off's ``frozen``
check (specification, section 18). The trials below are builds of both
levels from synthesis in checkouts of their own with 5 to 7 threads. The
release is one ``make signoff`` from a clean checkout of commit f090bf3 with
8 threads, followed by the hand-off in the same checkout::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   make handoff SIGNOFF_RUN=045

Figures marked "flow" are the flow's own stage summaries; sign-off figures
are the sign-off command's.

1 Trials
========

Each trial is a full build of the top, listed with its clock stage and its
final stage at SS (setup) and FF (hold), in ps.

=====  ==========================================  ===============  ===============  =====  =====
Trial  Build                                       Clock stage      Final stage      Hold   Clock
                                                   setup / hold     setup / hold     cells  buffers
=====  ==========================================  ===============  ===============  =====  =====
1.4    release 1.4 rebuilt (ec3fcc4)               +33.2 / +5.1     +41.5 / +10.1    3,158  517
1      spares, release 1.4's flow                  +33.2 / +5.5     +30.0 / +9.7     2,826  577
2      spares and the part-1 mends                 +37.4 / -49.6    +50.9 / +9.4     2,948  577
3      trial 1.6 of run 044 rebuilt (no spares)    not read         +34.8 / +9.6,    not    not
                                                                    2 slew faults    read   read
3b     trial 3 with the slew mends                 as trial 3       +34.7 / +10.0    not    not
                                                                                     read   read
4      trial 2 without spare flip-flops            +26.5 / +5.3     +38.1 / +9.9     3,340  550
5      spares, mends and slew mends (0a07a44),     +29.9 / +5.1     +50.5 / +10.1    2,756  611
       signed off
6      trial 5 with pins from the frozen order     +10.6 / +5.2     +41.8 / +10.1    3,197  529
       and M4 blocked over the revision nets
       (f090bf3, the release)
=====  ==========================================  ===============  ===============  =====  =====

Without the mends the spares cost 11.5 ps of flow setup at the top (trial 1
against release 1.4). Trial 4, the control without spare flip-flops, ended
12.8 ps below trial 2, so the spare flip-flops on the tree are not what
costs setup; the spread between builds of one flow is about 10 ps. With the
mends the top gains 8 to 21 ps of flow setup over the builds without them.
Trial 2's clock stage read -49.6 ps of hold at FF on ``rb_in`` paths to the
return-bus first stages, whose fences had no room for hold cells (RSZ-9913);
the route stage, which now reads its constraints again on the global
routes, removed it, and the final stage holds +9.4 ps. A spare flip-flop
with its clock tied low (an earlier form of trial 4) stopped the tile's
placement stage on 12 unclocked registers in the constraint check, which
confirms that the spares' flip-flops must be clocked.

Trial 5 passed sign-off like the release (top +50.8 ps of setup and +5.88 ps
of hold), but its hand-off failed on the top's pin order: the pin placer,
given a netlist with the revision group's tie cells, kept every pin on its
edge and reordered 2,200 of them. The top's floorplan now puts each pin
where the frozen order file ``doc/pins/dss_top.pins`` has it, with the
placer's shape for its edge and layer, and all 2,526 signal pins match
release 1.4's floorplan in layer, shape and place. The first dry run, on
trial 1's top, failed ``frozen`` on V3 and M4 of two bit nets, which the
router had taken to M4 beside the tie pairs; a capacity cut on M4 to M7 of
the global routes over the box did not keep them off (a test build gave
M4 and M5 wires again), and the route stage now blocks M4 over the box of
the pairs and their readers (trial 6). Trial 6 is the release.

2 The SRAM clock arrivals
=========================

The lead of each SRAM on the mean arrival of the top's clk registers at SS,
in ps. Without the mends (trial 1) the step aims at 60 ps by estimate alone;
with them (the release) it times its choice and aims at 25 ps. Trial 1's
figures come from the saved clock-stage database on the placement estimate
and from the final database with its SPEF; the release's are the stages'
own reports (``4_cts.memory.rpt``, ``5_eco.memory.rpt``).

====================  ==============  ==============  ==============  ==============
SRAM                  Trial 1 clock   Trial 1 final   Release clock   Release final
====================  ==============  ==============  ==============  ==============
u_bank_s0_m0          +23.6           +23.5           +25.8           +36.9
u_bank_s0_m1          +7.9            +8.3            +31.3           +39.7
u_bank_s0_m2          +7.2            +7.8            +34.7           +48.9
u_bank_s0_m3          +25.9           +30.8           +38.0           +43.3
u_bank_s0_m4          -3.0            -0.5            +28.7           +49.1
u_bank_s0_m5          +4.6            -4.2            +28.9           +35.3
u_bank_s1_m0          +2.2            +1.7            +14.4           +46.3
u_bank_s1_m1          +0.3            -5.3            +27.0           +37.3
u_bank_s1_m2          +3.2            -8.8            +23.9           +17.6
u_bank_s1_m3          -2.6            -13.1           +30.7           +39.9
u_bank_s1_m4          +3.6            -9.9            +26.4           +14.0
u_bank_s1_m5          +20.3           +30.3           +7.9            +38.9
u_header              -1.1            -1.9            +6.2            +44.8
aim                   60              60              25              25
error against aim     -63.0 to -34.1  -73.1 to -29.2  -18.8 to +13.0  -11.0 to +24.1
====================  ==============  ==============  ==============  ==============

The timed step brings eleven of the thirteen SRAMs within 13 ps of their
aim at the clock stage, and the header store and ``u_bank_s1_m5`` within 19
ps, where the estimate alone missed by 34 to 63 ps. The repairs after the
tree move the registers' mean by 20 ps and the SRAMs' branches less, so at
the final stage the SRAMs lead by 14.0 to 49.1 ps. Hold at their inputs is
met at FF with the rest of the top (section 5).

3 The slew faults of trial 1.6
==============================

Trial 3 rebuilt run 044's trial 1.6 and ended, like it, with two pins over
their slew limit after three repair rounds::

   eco: slew 421.1 ps at load_slew53555/A against 320.0
   eco: slew 398.2 ps at _41815_/A against 320.0

Both nets leave a return-bus first stage at the west end of its channel.
``net36494`` runs 325.6 um for 73.8 um of span: from the fence it climbs to
M7 over tile 1's column, crosses in channel 2 and climbs back to channel 0.
``net36588`` runs 274.7 um for 138.0 um. The channel ends are full on the
horizontal layers, the global route detours, and the repair, which buffers
a net by the span of its pins, put one buffer at the fence to drive the
whole detour. The repair stage now takes the wire away from a net over its
slew limit whose wire runs more than twice its span, before each round and
in up to two slew passes after the rounds, so that the net is buffered by
its span and routed afresh. On trial 3 the first round then ripped 12 such
nets, the second left no fault, the third (for 0.1 ps of hold margin) left
two new detours, and the first slew pass cleared them: no slew fault,
setup +34.7 ps and hold +10.0 ps. The release met every slew limit in its
first round and needed neither.

4 Spares
========

The spare check (``scripts/check_spares.py``) passes on both levels of the
release. The farthest logic cell from a spare of each kind is listed
below, in um; the cluster places and mixes are in the hand-off notes.

======  =============  =============
Kind    Tile (bound    Top (bound
        20 um)         40 um)
======  =============  =============
inv     17.118         36.342
buf     16.632         36.180
nand2   16.686         36.180
nor2    16.956         36.126
aoi21   17.280         36.288
oai21   17.442         36.180
aoi22   17.010         36.180
oai22   16.470         36.288
xor2    16.524         36.288
xnor2   17.442         36.450
ao22    16.794         36.558
sdfh    16.470         36.504
icg     none           36.720
======  =============  =============

In the tile 12 clusters hold 168 spares and 24 ties; 396 of 396 inputs are
tied in their own cluster, 168 of 168 outputs are open and 192 of 192 cells
are fixed. At the top 37 clusters hold 555 spares and 74 ties; 1,332 of
1,332 inputs are tied, 555 of 555 outputs are open, 629 of 629 cells are
fixed, and the flip-flop of cluster 35 is on ``hclk``, the others on
``clk``. The revision group reads 0x01, each bit's pair abutting. The
check's failing case (``make spares-case``) refuses nine bad layouts, and
the check fails on release 1.4's layouts with every cluster missing.

The spare flip-flops are off the scan chains. The scan-shift check notes
them (12 in the tile, 37 at the top) and passes; a netlist in which a spare
inverter reads a spare flip-flop fails it (``make scan-shift-case``).

5 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   RESET CHECK PASS
   SCAN SHIFT PASS                                (tile, then top)
   PASS flat timing SS func ... PASS flat timing FF shift (all six)
   FAIL crosstalk timing dss_top SS func: negative slack in state coupled: ... (and the flat hierarchy)
   crosstalk-timing-case: hold fails without the victim's repair, as it must
   (tile floorplan check) PASS, (top floorplan check) 8 passed, 0 failed, 1 open
   SPARE CHECK PASS                               (tile, then top)
   signoff: 11 passed, 1 failed

The pending rows are unchanged. The top's worst setup at SS is +50.1 ps,
from ``u_tile_1/first_delta[7]`` to ``u_fill.u_prefix.row_base[167]``; its
worst hold at FF is +4.19 ps, on a scan link from
``u_regs.u_control.clear_value[12]`` to ``u_request.lane_go[6]``. The
tile's are +77.3 and +8.86 ps. Flat timing reads +52.67 ps of setup at SS
and +4.25 ps of hold at FF. ``make handoff SIGNOFF_RUN=045`` in the same
checkout passed 20 of 20 manifest checks on each level (verdicts PASS and
OPEN, commit f090bf3); both pin order files match the committed ones.

The worst slack of each class in the crosstalk check's functional mode, in
ps, setup at SS and hold at FF, plain and under the router's coupling
model:

============  ===============================  ===============================
Class         Top: plain / coupled             Flat: plain / coupled
              setup          hold              setup          hold
============  ===============================  ===============================
scan          +109.4 / -50.3 +10.1 / -19.6     +92.0 / -76.1  +7.2 / -24.2
port_in       +76.2 / -135.6 +10.9 / -22.9     +67.4 / -141.7 +7.9 / -23.5
port_out      +65.7 / -164.8 +11.6 / +7.4      +57.9 / -172.8 +9.7 / +5.3
tile_to_top   +41.8 / -80.7  +13.3 / -3.0      +32.2 / -165.7 +11.9 / -11.7
top_to_tile   +98.7 / -153.7 +45.8 / +23.9     +85.7 / -206.1 +43.4 / +16.6
bank_in       +112.3 / -122.9 +17.5 / -11.5    +105.6 / -165.5 +16.0 / -12.7
internal      +52.1 / -160.8 +10.5 / -9.5      +49.9 / -177.1 +7.9 / -12.8
tile          +74.5 / +34.0  +8.8 / +7.0       +71.8 / +11.6  +13.9 / +11.8
============  ===============================  ===============================

The tile row is the tile's own worst class (port_in) in the top column and
the flat copy's ``tile_internal`` class in the other. Under the model the
top misses setup by 164.8 ps and hold by 22.9 ps (release 1.4: 241.4 and
34.5), and the flat hierarchy by 206.1 and 24.2 ps (266.4 and 37.6); the
coupling stays listed as in release 1.4, with no fourth attempt.

6 Dry run
=========

The revision stage (``flow/dss_top/revision_eco.tcl``, ``make
revision-eco-top REVISION=02``) ran on the release's routed top in a copy of
its build, with the RTL change ``eco/revision_02.patch`` applied to a copy
of the RTL and resynthesised (``make revision-eco-synth``). It moved bit 0
from its tie-high to its tie-low and bit 1 from its tie-low to its tie-high,
gave each tie that a bit left an output net of its own, took the old wires
of the two bit nets away and routed them again on M2 and M3. Its report::

   revision               0x01 to 0x02
   cells added            0
   cells removed          0
   cells moved            0
   cells resized          0
   nets rerouted          6 _11111_ _23471_ net38204 net39720 revision[0] revision[1]
   other nets changed     4 _11111_ _23471_ net38204 net39720
   their changed layers   M1 M2 M3 V1 V2
   old wire layers        M1 M2 M3 V1 V2
   new wire layers        M1 M2 M3 V1 V2
   router violations      0

The detailed router moved four neighbouring wires aside on M1 to M3 to fit
the two bit nets, in the box where M4 is blocked. The scratch configuration
``signoff/dss_top_eco.toml`` (the top's limits, ``[frozen]`` from a copy of
the release's routed DEF with keep = base_layers, pins, pin_order and
outline, and every layer but M1, V1, M2, V2 and M3 held) then gave, in two
runs (``make revision-eco-signoff``):

=============  ==========================================================
Check          Result
=============  ==========================================================
frozen         PASS, 19 of 19 items: base layers, pins, pin order,
               outline and V0, V3 to V9, M4 to M9 and Pad unchanged;
               cells_added 0, cells_removed 0, cells_moved 0,
               cells_resized 0, nets_rerouted 6
equiv          PASS against the RTL resynthesised at revision 0x02:
               8,259 registers, 823 outputs and 9,023 macro inputs proved
               (scan_en at 0)
routing        PASS, 6 of 6 items
drc            PASS, 3 of 3 items
slack          PASS, 36 of 36 items
electrical     PASS, 13 of 13 items
=============  ==========================================================

The slacks equal the release's to 0.01 ps in every corner and mode: setup
+50.10 ps at SS and hold +4.19 ps at FF in the functional mode, +685.46 and
+4.19 ps in shift. Three mends were needed on the way. The stage's routing
range alone let the detailed router take the bits up to M5, so the touched
nets get the router's own per-net layers (``tools/pnr_eco_hooks.tcl``); the
router rerouted ``rb_in_data[47]`` 100 um away because it misses a length
request of the top's settings, so those requests are dropped while the
touched nets are routed; and a tie that a bit left dropped out of the
netlist, which ``frozen`` counted as a removed cell, so it keeps an output
net. The first dry run, on trial 1's top, failed ``frozen`` on V3 and M4
(section 1), which the route stage's M4 blockage mended.

7 Cost against release 1.4
==========================

Release 1.4's figures are run 043's, its tile's power and drop a sign-off
run of ``power`` and ``ir`` on the rebuilt tile; release 1.5's are this
run's sign-off figures and ``scripts/hold_cells.py`` on its netlist.

=====================================  ==================  ==================
Figure                                 Release 1.4         Release 1.5
=====================================  ==================  ==================
tile placed cells                      13,773              13,255, of them
                                                           168 spares and 24
                                                           ties
tile spares by kind                    none                24 inv, 24 buf, 12
                                                           each of nand2,
                                                           nor2, aoi21, oai21,
                                                           aoi22, oai22, xor2,
                                                           xnor2, ao22, sdfh
tile cell area                         2,024.7 um2         1,990.8 um2
tile utilization, floorplan check      51.4%               52.1%
tile power at TT / leakage             1.596 / 0.037 mW    1.621 / 0.038 mW
tile static drop                       0.237%              0.201%
tile wire length                       73,458 um           70,990 um
tile setup SS / hold FF, sign-off      +77.8 / +9.85 ps    +77.3 / +8.86 ps
tile coupled setup SS / hold FF        +37.5 / +8.4 ps     +34.0 / +7.0 ps
top placed cells                       41,248              40,238, of them
                                                           555 spares, 74
                                                           ties and the 16
                                                           revision ties
top spares by kind                     none                74 inv, 74 buf, 37
                                                           each of nand2,
                                                           nor2, aoi21, oai21,
                                                           aoi22, oai22, xor2,
                                                           xnor2, ao22, sdfh,
                                                           icg
top cell area                          6,380.5 um2         6,459.0 um2
top power at TT                        114.26 mW           114.70 mW (+0.38%)
  clock / leakage                      4.75 / 1.80 mW      4.97 / 1.81 mW
top static drop                        1.441%              1.447%
top wire length                        1,297,466 um        1,286,086 um
top hold cells                         3,158               3,197
  port_in / internal / scan            2,556 / 179 / 143   2,830 / 195 / 170
  port_out / bank_in                   279 / 1             0 / 2
top repair buffers / port buffers      5,902 / 2,391       4,414 / 2,384
top clock buffers                      517                 529, with the 13
                                                           SRAM buffers
top setup SS / hold FF, sign-off       +40.9 / +6.51 ps    +50.1 / +4.19 ps
flat setup SS / hold FF                +39.40 / +6.93 ps   +52.67 / +4.25 ps
top coupled setup SS / hold FF         -241.4 / -34.5 ps   -164.8 / -22.9 ps
flat coupled setup SS / hold FF        -266.4 / -37.6 ps   -206.1 / -24.2 ps
=====================================  ==================  ==================

The spares add 22.9 um2 to the tile and 80.9 um2 to the top; the tile's
cell area still fell, since its repairs took fewer buffers. The top's
repair buffers fell by 1,488 with the mended SRAM clock step, and its clock
power rose by 0.22 mW with the 37 spare flip-flops and the SRAM buffers.
The top's hold at FF is 2.32 ps lower than release 1.4's and 0.19 ps above
the release rule of +4.0 ps; the spread between builds of this flow is
about 2 ps (trial 5 read +5.88 ps).

8 Not run or open
=================

- The dry run's metal-only change was checked by sign-off's ``frozen``,
  ``equiv``, ``routing``, ``drc``, ``slack`` and ``electrical`` only; the
  rest of sign-off did not run on it.
- Coupled timing stays missed at the top and flat, as in release 1.4.
- Trials 1 to 4 and 6's test build were judged on the flow's figures; trial
  5 and the release ran sign-off in full.
- The top's sign-off hold at FF (+4.19 ps) has 0.19 ps over the release
  rule; no repair aims at sign-off's figure directly.
