====================================================
048 Release 1.7, port mends as an ECO on release 1.5
====================================================

Release 1.7 carries the two port mends of commit be10d15 as a metal-only
ECO on release 1.5's routed top (specification, section 19). Run 047 made
the ECO and its sign-off; this run repeats it from a clean checkout of
commit 3dff950, whose only change against run 047's commit is that the
ECO's written constraints count the port budgets from the base's reference
registers (run 047, section 7). The release is::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   make handoff SIGNOFF_RUN=048

The base's and the ECO's DEFs are byte for byte run 047's, and so are the
sign-off figures of both levels.

1 Sign-off
==========

``dss_tile`` SIGNOFF PASS (26 passed). ``dss_top`` SIGNOFF OPEN (28 passed;
open: equiv, goals), both on the pending list: the die-area goal, and
``equiv``'s 7 undecided prefix-sum registers, a fault of the command whose
place the equivalence proof takes::

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: equiv, goals; not applicable: antenna, rebuilt, faults, record
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...
   signoff: 11 passed, 2 failed

The two failed steps are the crosstalk check, which fails as in every
release, and the top's spare check on its 40 um reach bound (run 047,
section 3). The equivalence proof, the reset check on the mended RTL, the
scan shift of both levels, flat timing, both floorplan checks, the tile's
spare check and the crosstalk check's failing case pass.

2 Figures
=========

Release 1.5's figures are run 045's.

=====================================  ================  ================
Figure                                 Release 1.5       Release 1.7
=====================================  ================  ================
top setup SS / hold FF, sign-off       +50.1 / +4.19 ps  +50.1 / +4.19 ps
flat setup SS / hold FF                +52.67 / +4.25    +52.67 / +4.25
                                       ps                ps
top coupled setup SS / hold FF         -164.75 /         -164.82 /
                                       -22.93 ps         -22.93 ps
flat coupled setup SS / hold FF        -206.09 /         -206.09 /
                                       -24.22 ps         -24.22 ps
top hold cells / repair buffers        3,197 / 4,414     3,197 / 4,414
top power at TT                        114.70 mW         114.72 mW
top static drop                        1.447%            1.447%
top wire length                        1,286,086 um      1,286,418 um
=====================================  ================  ================

Release 1.5's coupled figures are those of its base rebuilt in this tree,
timed by the same check (run 047): -164.75 / -22.93 ps at the top and
-206.09 / -24.22 ps flat, which round to the -164.8, -22.9, -206.1 and
-24.2 ps that run 045 recorded. The top's coupled setup at SS reads
0.07 ps lower on the same path (``port_out``, 5 endpoints), from the
coupling of the ECO's wires. Against release 1.6 (run 046) the top gains
53.2 ps of coupled setup and the flat hierarchy 28.0 ps.

3 Hand-off and CI
=================

Both manifests pass 20 of 20 checks (verdicts PASS for the tile and OPEN
for the top), and the top's written constraints name
``u_result.g_entry[0].data[82]`` at SS and ``u_fill.beat_copy[534]`` at FF
for ``clk``, release 1.5's registers. CI on commit 53ff176 gave ``ci: 12
passed, 0 failed`` from a clean clone with an empty home.

4 Not done
==========

* The revision dry run was not run on stage ``7_eco``.
* The spare reach near the control link cannot be restored by a metal-only
  change.
