===================================================
047 Port mends as an ECO on release 1.5, sign-off
===================================================

Release 1.6 laid the top out anew from the netlist that carried the two
port mends of commit be10d15, and every margin of the layout moved with it:
under the router's coupling model the top's setup at SS fell from -164.8 to
-218.0 ps and the flat hierarchy's from -206.1 to -234.1 ps, the top's
sign-off hold at FF fell from +4.19 to +3.96 ps, and the top took 395 more
hold cells and 1,124 more repair buffers, almost all on port inputs. The RTL
added six cells. Release 1.7 carries the same mends as a metal-only ECO on
release 1.5's routed top, which its spare cells were placed for
(specification, section 19). This run is one ``make signoff`` from a clean
checkout of commit 89cde1c with 8 threads, followed by the hand-off in the
same checkout. Its hold figures under the budgets' reference register
(section 4) led to one more change, and run 048 is the release::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   make handoff SIGNOFF_RUN=047

1 Base
======

rtl/, tb/dss_tb.sv and design.json return to release 1.5, and the mends and
their testbench run move into ``eco/port_mends.patch``. A rebuild of the
tree gives release 1.5's top exactly, as run 045 recorded it, and the
release's base DEF is byte for byte that of a trial rebuild made before it.

=========================  ==================  ==================
Final stage of the top     Run 045             Run 047 base
=========================  ==================  ==================
setup SS / hold FF         +41.8 / +10.1 ps    +41.8 / +10.1 ps
hold cells                 3,197               3,197
repair buffers             4,414               4,414
=========================  ==================  ==================

The first trial build ran the top in a single make call from an empty build
folder. Its synthesis found no tile view at parse time and synthesised the
top without it, and that top differed throughout (+57.1 / +10.1 ps, 2,979
hold cells, coupled -265.3 / -39.8 ps at the top). ``make signoff`` builds
the tile's views in a call of its own before the top, so the release is not
affected; the dependency is left as it stands.

2 ECO
=====

``flow/dss_top/mends_eco.tcl`` finds the cells it changes from the RTL's
named registers, checks the structure it expects, and wires 21 spares of
clusters c00, c03, c04 and c35 and the tie-high of c31 into the logic
(specification, section 19.2). Its change report::

   cells added            0
   cells removed          0
   cells moved            0
   cells resized          0
   nets rerouted          47
   other nets changed     4 _03396_ _06187_ _14296_ net39014
   their changed layers   M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   router violations      0
   antenna faults         0

Three trials found faults in the script before the release:

* The complement of the transfer start was taken as any mux input with an
  odd count of inversions back to ``start``, and a flop's output counted as
  one. The reload flag's mux took a data bit for ``!start``. Sign-off's
  ``rtl`` check failed on ``u_regs.u_control.send_reload``, and the count
  now has to reach ``start``.
* The new flops first joined the nearest chain links directly. At FF a
  spare flop's clock arrives up to 45 ps before its neighbours' and up to
  25 ps after them, and the links read 0.6 and then 4.9 ps of hold in the
  flow's timing. Both links now run through a spare buffer.
* Two of the new ``clk`` flops fell on chain 11, whose 509 top flops broke
  the scan check's balance rule (``FAIL 509 own flops, others of clk from
  507``). A flop now joins the chain of its clock with the fewest top flops.

3 Sign-off
==========

``dss_tile`` SIGNOFF PASS (26 passed). Its layout and figures are release
1.5's, and its bench figures are again release 1.5's (workload window 535.6
to 1194.8 ns), since the tile is judged inside the base's testbench.

``dss_top`` SIGNOFF OPEN (28 passed; open: equiv, goals)::

   PASS  frozen       11 of 11 items passed, 204 s
   PASS  rtl          7 of 7 items passed, 420 s
   OPEN  equiv        5 of 6 items passed, 447 s
           error registers: 7 of 8263 registers' next states are undecided:
           u_fill.u_prefix.row_base[185], ... and 2 more
   OPEN  goals        11 of 12 items passed, 0 s
           fail die_area_um2: 67046 (at most 52000)

The goals of no cell added, removed, moved or resized pass. ``equiv``
compares the ECO's netlist, whose logic is release 1.5's synthesis, with the
mended RTL synthesised again, which maps the fill engine's prefix sums anew;
the 7 undecided registers are the top bits of its last row base. A run at
patience 10 on a trial build left the same 7. ``rtl`` passes on the same
netlist, 105 of its 34,635 points resting on random cycles, and the
equivalence checker of the flow proves the netlist equal to the mended RTL
(``make equivalence-mends``)::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to
   one), assuming inputs held at constants: scan_en=0 ... boxes, compared at
   their pins alone: 21

The item stands in ``signoff/pending`` with a reason that starts with
'tool:'.

``make signoff`` ended with 11 passed and 2 failed. The crosstalk check
fails as before, and the spare check of the top fails on its reach bound:
the farthest logic cell now lies 70.3 um from an unused SDFH or BUF,
56.6 um from an AO22 and 42.0 to 44.7 um from an INV, NAND2, NOR2, AOI21 or
OAI21, against 40 um. The 21 spares in use were the only ones of their kind
within 40 um of the control link, and a metal-only change adds none; the
item stands in ``signoff/pending``. The equivalence proof, the four-state
reset check on the mended RTL, the scan shift of every chain, flat timing,
both floorplan checks, the tile's spare check and the crosstalk check's
failing case pass. ``make sim-mends`` passes 11 of 11 runs, and the bench,
coverage, mutants and gate simulation of the sign-off pass on the mended
design.

4 Figures
=========

Release 1.5's figures are run 045's; release 1.6's are run 046's.

=====================================  ===========  ===========  ===========
Figure                                 Release 1.5  Release 1.6  Release 1.7
=====================================  ===========  ===========  ===========
top setup SS / hold FF, sign-off (ps)  +50.1 /      +50.7 /      +50.1 /
                                       +4.19        +3.96        +4.19
flat setup SS / hold FF (ps)           +52.67 /     +49.01 /     +52.67 /
                                       +4.25        +4.57        +2.70
top coupled setup SS / hold FF (ps)    -164.8 /     -218.0 /     -164.8 /
                                       -22.9        -21.3        -23.6
flat coupled setup SS / hold FF (ps)   -206.1 /     -234.1 /     -206.1 /
                                       -24.2        -24.3        -24.2
top hold cells / repair buffers        3,197 /      3,592 /      3,197 /
                                       4,414        5,538        4,414
top power at TT / clock (mW)           114.70 /     114.31 /     114.72 /
                                       4.97         4.8          4.98
top static drop                        1.447%       1.442%       1.447%
top cell area                          6,459.0 um2  6,502.2 um2  6,459.0 um2
top wire length                        1,286,086    1,225,980    1,286,418
                                       um           um           um
=====================================  ===========  ===========  ===========

The coupled figures at SS, the flat coupled hold and the sign-off figures
are release 1.5's to 0.1 ps (top coupled setup -164.82 against -164.75 ps).
Two hold figures read lower, both from one cause. The port budgets at FF
count from the ``clk`` register nearest the mean arrival of the registers,
and the ECO's wires moved that mean by 0.0006 ps (240.7118 to 240.7124 ps
over 8,169 clock pins), so the nearest register changed from
``u_fill.beat_copy[534]`` to ``u_result.g_entry[0].data[36]``. Both lie at
the mean in the top's own timing. Under the coupling model the new one is
clocked 0.6 ps earlier, and the top's worst coupled hold, on
``fill_data[138]`` into ``u_fill.beat_copy[138]``, reads -23.55 ps against
-22.93 with the same data and capture times. In the flat hierarchy it is
clocked 1.55 ps earlier, and the flat hold at FF reads +2.70 ps against
+4.25. No path that the ECO touched is among the worst.

5 Hand-off and CI
=================

Both manifests pass 20 of 20 checks (verdicts PASS for the tile and OPEN
for the top); the top's views come from stage ``7_eco``. CI, run on commit
2666382 from a clean clone with an empty home, gave ``ci: 12 passed, 0
failed`` with the new step on the mended design.

6 Not done
==========

* The revision dry run starts from the base's final stage, not from
  ``7_eco``, and was not run on release 1.7, which reads revision 0x01.
* The port mends were not re-derived against the new base. Their tests are
  release 1.6's (run 046, section 2), run again here on the mended RTL and,
  in gate simulation, on the ECO's netlist.

7 Follow-up
===========

A metal-only ECO keeps the base's clock tree and registers, so its written
constraints now name the base's reference registers (commit 3dff950), and
the crosstalk check times the top from them as it times the flat
hierarchy. On this run's build the top then reads -164.82 / -22.93 ps under
the coupling model and the flat hierarchy +52.67 / +4.25 ps at SS and FF,
and the top's hand-off passes 20 of 20. Run 048 repeats the release from a
clean checkout with it.
