============================================
046 Release 1.6, two port faults mended
============================================

Release 1.6 mends two faults at the ports in which a legal input decoded
wrong depth into the banks, and is otherwise release 1.5. The RTL change is
commit be10d15 (specification, section 16). The release is one ``make
signoff`` from a clean checkout of commit dd71022 with 8 threads, followed
by the hand-off in the same checkout::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record
   make handoff SIGNOFF_RUN=046
   make revision-eco-top revision-eco-signoff REVISION=02 THREADS=6

A trial build of commit a4d571e (the same RTL, flow and constraints) ran the
same sign-off before it. Its top DEF is byte for byte the release's, so the
build repeats exactly with the thread count pinned.

1 Faults
========

A first beat offered in the tail of a running burst left ``hdr_ready`` high
until every block of that burst had taken its stream pointer, because the
fill engine counted a first beat as offered only outside a burst or once its
input had closed. A header write taken in between reached the waiting burst,
against interface sections 7.5 and 8. Every offered first beat now lowers
``hdr_ready`` in the next cycle. ``fill_hold`` is unchanged, since a burst is
still active wherever the dropped term mattered.

A core reset during a control transfer cleared the core side's request
synchronizer and acknowledge while the register block still held the
request. Two cycles after the reset the core saw that request, loaded the
older values and raised ``core_ready``, before the register block could have
seen the reset, against interface section 9.1. The core now acknowledges
without a load any request that it sees before its refilled synchronizer has
shown the request low, and with ``core_ready`` low loads only a transfer that
the register block started while it saw ``core_ready`` low (the new holding
flag ``send_reload``). A reload that the register block starts while the core
is still in reset is discarded in the same way, because the core cannot tell
it from a transfer begun before the reset, so the readies rise later.

2 Tests
=======

The new run ``races`` (interface specification, section 10.6) and three port
checks added to every run fail on the RTL of commit d20f12c and on each fault
restored alone, and pass on be10d15. The lines below are from scratch copies
of the project with the old files, run in the simulator.

::

   fill engine restored:
   ERROR 144.279 ns cycle 153: hdr_ready high 1 cycles after a first beat was offered in the tail of a burst
   ERROR 191.901 ns cycle 203: burst offered 1 cycles after the header reads of a running burst: 8 of 8 sweep requests differ from its header's decode
   first beats offered behind a running burst: 14 of 16 waited for its tail, 3 trials failed
   control link restored:
   ERROR 2228.781 ns cycle 2363: core reset with E3 -1.968 ns after two CLEAR_VALUE writes: fill_ready high in cycle 6 after E3, before a reload can have arrived (cycle 9)
   core resets behind two CLEAR_VALUE writes: 161 positions, ... 153 positions failed
   core resets behind CONTROL writes of 1 and 0: 161 positions, ... 153 positions failed
   core resets in the reload after another: 81 positions, 38 failed
   be10d15:
   first beats offered behind a running burst: 14 of 16 waited for its tail, 0 trials failed
   core resets behind two CLEAR_VALUE writes: 161 positions, ... 0 positions failed
   core resets in the reload after another: 81 positions, 0 failed
   BENCH PASS

The old control link fails for E3 from 2 ns before to about 5.6 ns after the
second write's data phase, since the register block holds the request until
it sees the acknowledge. The workload run also fails on the old fill engine,
through the new tail check. None of sign-off's 50 drawn mutants falls on the
changed lines. Of 15 hand-made mutants of them, 12 are killed by the runs
and three survive that are judged equivalent by reasoning, not by proof
(``armed`` set without the request term, ``armed`` not kept, ``take`` without
``!acknowledge``). In the first two a take still needs a rising edge of the
synchronized request after the synchronizer has refilled, which is exactly
what the original admits, and the third only repeats a load of the same held
values while the request stays high.

In the ``resets`` run a transfer offered in the first cycle after a core
reset is now taken 27, 23 and 25 cycles after its offer (4 before), and all
eight clear blocks of the burst after a CLEAR_VALUE write during the reset
take the written value (seven took the old one before).

3 Bounds at the ports
=====================

The bounds that the interface specification now gives (sections 6.3, 7.4,
7.5, 8 and 9.1) were derived from the RTL cycle by cycle and swept in a
scratch testbench that is not committed: 32,000 bursts over every block kind,
length and start word, 12,000 more under result back-pressure, and about 850
reset cases of each kind on the new and the old control link, with the ratio
of the two clocks drifting through every 1 ps phase. The worst values found
are listed below against the stated bounds.

=========================================  ==============  ================
Figure                                     Swept worst     Stated bound
=========================================  ==============  ================
snapshot age at a read                     24.4 ns         16 ``hclk``
                                                           cycles
readies after the later reset, new RTL     26.4 ns         28 ns
readies after the later reset, old RTL     12.3 ns         not stated
``req_ready`` after a burst's last beat    cycle 2n+9      cycle 2n+9
waiting first beat taken                   E(2n+11)        E(2n+11)
ERROR after ``hresetn``, core loaded       12 cycles       12 cycles
ERROR after ``req_ready`` rises            16.7 cycles     18 cycles
=========================================  ==============  ================

The sweeps model no metastability, so every synchronizer resolves at the
first edge that samples a change; the specification states that condition.
At ``hclk`` periods of 0.7, 0.9 and 1.5 ns the sweep found a fabric reset
inside the reload leaving the core with the reload's values while the
registers read 0, which interface section 9.2 now states. It was not seen at
the rated clocks in 6,000 cases, and the old RTL showed it there in 2.

4 Layout and sign-off
=====================

The tile's RTL is unchanged, and its layout repeats release 1.5's. The top
was built once in the trial and once in the release, with the same result.
The sign-off verdicts are listed below.

==============================  =============================================
Step                            Result
==============================  =============================================
``signoff-tile``                SIGNOFF PASS, 26 passed
``signoff-top``                 SIGNOFF OPEN, 28 passed, open: goals
reset check, scan shift         pass
flat timing                     pass, setup +49.01 ps at SS, hold +4.57 ps
                                at FF
crosstalk check                 fails at the top and flat, as in release 1.5
crosstalk case, floorplan and   pass
spare checks
==============================  =============================================

The metal-only revision dry run of run 045 was repeated on this base. It
moved bits 0 and 1 to the other tie of their pairs with 0 cells added,
removed, moved or resized and 2 nets rerouted (6 on release 1.5's base,
where the router also moved 4 neighbours). Sign-off's ``frozen`` passed 19
of 19 with base layers, pins, pin order, outline and every layer above M3
unchanged, ``equiv``, ``routing`` and ``drc`` passed, and ``slack`` and
``electrical`` passed with the release's slacks (+50.66 and +3.96 ps).

In the trial the tile and top failed only sign-off's ``record`` check, since
the bench's workload window now starts 17.9 ns later (553.5 ns) after the
longer reload, and ``--record`` was not given there.

5 Cost against release 1.5
==========================

Release 1.5's figures are run 045's; release 1.6's are this run's sign-off
figures and ``scripts/hold_cells.py`` on its netlist.

=====================================  ==================  ==================
Figure                                 Release 1.5         Release 1.6
=====================================  ==================  ==================
top synthesized cells                  25,491              25,497
top cells in the final netlist         40,238              42,002
top cell area                          6,459.0 um2         6,502.2 um2
top power at TT                        114.70 mW           114.31 mW
  clock / leakage                      4.97 / 1.81 mW      4.79 / 1.81 mW
top static drop                        1.447%              1.442%
top wire length                        1,286,086 um        1,225,977 um
top hold cells                         3,197               3,592
  port_in / internal / scan            2,830 / 195 / 170   3,325 / 102 / 161
top repair buffers / port buffers      4,414 / 2,384       5,538 / 2,386
top clock buffers                      529                 556
top setup SS / hold FF, sign-off       +50.1 / +4.19 ps    +50.7 / +3.96 ps
flat setup SS / hold FF                +52.67 / +4.25 ps   +49.01 / +4.57 ps
top coupled setup SS / hold FF         -164.8 / -22.9 ps   -218.0 / -21.3 ps
flat coupled setup SS / hold FF        -206.1 / -24.2 ps   -234.1 / -24.3 ps
tile power at TT                       1.621 mW            1.614 mW
=====================================  ==================  ==================

The RTL change adds six cells at synthesis, but the new netlist places
differently. The top took 395 more hold
cells and 1,124 more repair buffers, almost all on port inputs, and its
sign-off hold at FF is 0.23 ps lower, 0.04 ps under the +4.0 ps that release
1.5 set itself; sign-off's own limit, with its 8 ps of hold uncertainty, is
met. The tile's power moved only with the bench's activity.

6 Not run or open
=================

- The dry run was checked by sign-off's ``frozen``, ``equiv``, ``routing``,
  ``drc``, ``slack`` and ``electrical`` only.
- The bounds of section 3 rest on a scratch sweep that is not committed; the
  committed bench checks the two faults and the readies' earliest rise, not
  the upper bounds.
- ``LINE_READS`` = 2 and ``hclk`` at 10 ns were not simulated with the new
  checks.
- REVISION still reads 0x01, so software cannot tell a release 1.6 die from a
  release 1.5 or 1.4 die by the ID register.
- Coupled timing stays missed at the top and flat.
