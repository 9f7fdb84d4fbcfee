=================================================
049 The hdr_ready bound after a burst, checked
=================================================

Commit f4a30fd adds a testbench check and changes nothing that is built:
every run now checks the bound of the interface specification, section 7.5,
by which ``hdr_ready`` is high again by cycle 2n-6 after the last beat of a
burst of n blocks, or by cycle 10 when n is under 8. Run ``fill_edges`` adds
a burst of twelve clear blocks in one beat, where that bound has no slack,
and ``make bench-case`` requires ``fill_edges`` to fail on a copy of the RTL
whose header read issue waits for an empty read-ahead queue. The port mends
patch carries the same bench. This run repeats the release's sign-off from a
clean checkout of f4a30fd::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   make handoff SIGNOFF_RUN=049

1 Bench
=======

The fault by which the bench was found short is one line of the header
port, ``room = !queue_valid[0]`` in place of
``room = !(queue_valid[1] || (queue_valid[0] && read_return))``. It issues
a header read only while the queue is empty. Every result still matches
the model and every earlier check passes. The workload's 16-word burst
fills at 0.506 blocks per clock instead of 0.513, and the figure
``fill_blocks_per_cycle``, the least of three bursts, stays 0.500, the goal.
What the ports show is that ``hdr_ready`` rises later. A probe over bursts of 1 to
40 clear blocks in one beat, run once and not committed, gave:

==========================  =======================  ======================
Blocks in one beat (n)      RTL: ``hdr_ready`` back  With the fault
                            in cycle
==========================  =======================  ======================
3, 4, 5, 6                  3, 4, 6, 7               4, 5, 8, 9
7 (bound 10)                9                        after 10
8 to 40 (bound 2n-6)        2n-6                     after 2n-6
==========================  =======================  ======================

Bursts of one-word delta blocks gave the same figures up to 16 blocks.
From 17 blocks on they span two beats, and ``hdr_ready`` came back well
inside the bound (27 cycles against 58 at 32 blocks). The twelve-block burst of ``fill_edges`` therefore sits on the
bound: ``hdr_ready`` is back in cycle 18 at seed 1. On the faulty copy
``fill_edges`` fails there, and so does the mended bench's ``races`` run, in
its sixteen bursts of 16 one-word blocks.

``make sim``: 10 of 10 runs pass; ``make sim-mends``: 11 of 11. ``make
bench-case`` passes with this bench and fails with the bench of the commit
before (``bench-case: fill_edges passed on the faulty copy``).

2 Sign-off
==========

``dss_tile`` SIGNOFF PASS (26 passed). ``dss_top`` SIGNOFF OPEN (28 passed;
open: equiv, goals), the items of the pending list, as in run 048::

   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dss_top (not signed off): 28 passed; open: equiv, goals; not applicable: antenna, rebuilt, faults, record
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0 ...
   signoff: 11 passed, 2 failed

The top's ``bench`` passes all eleven runs with the new check, and
``gatesim`` passes them on the synthesised and on the ECO's netlist from
three random starts and from all ones (22 of 22). ``mutants``: 30 of 30 and
17 of 20 control mutants caught, with the three survivors that the README
lists. ``equiv``, tried again with this command (signoff 1.6d), leaves the
same 7 prefix-sum registers undecided; ``make equivalence-mends`` proves the
ECO's netlist equal to the mended RTL.

The failed steps are the crosstalk check and the top's spare reach, as in
run 048. ``runs/signoff.csv`` came out of the run with no line changed, so
every recorded figure of both levels is run 048's: setup +50.1 ps at SS and
hold +4.19 ps at FF at the top, 114.72 mW, 1.447% drop. Flat timing gives
+52.67 / +4.25 ps, and the coupled figures are -164.82 / -22.93 ps at the
top and -206.09 / -24.22 ps flat. The DEFs were not compared with run 048's,
whose build folder no longer exists.

3 Hand-off
==========

Both manifests pass 20 of 20 checks and name commit f4a30fd and run 049.
