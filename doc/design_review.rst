======================
Birr-DSS design review
======================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it,
from the requirements and the plan alone. They worked concrete cases through
it step by step, recomputed its budgets, and reported only faults they could
show with a failing case. Findings R1 to R20 come from that review and S1 to
S5 from a second review of the revised plan. Findings C1 to C13 come from a
review of the changes made after RTL freeze (``LINE_READS`` = 1, the
synchronized core reset, the beat copies and the floorplan of the top's
routing runs), and O1 to O9 from a review of the outline of the locked
limits and the clock tree (specification, sections 8.6 and 10.6), each made
like the first from the requirements and the plan alone. Findings L1 to L8
come from the review of the landscape arrangement (specification, section
10.7), made the same way before it was laid out. Findings X1 to X10 come from
the review of the plan for the third attempt at the top under the coupling
model (specification, section 17.6), made from the requirements, the plan,
the run records and the measurements behind the plan, and checked against
release 1.4's routed top. Findings E1 to E9 come from the review of the plan for
release 1.5's spare cells, revision field and metal-only dry run
(specification, section 18), made from the requirements, the plan, the run
records and the code written for it, and checked against release 1.4's
rebuilt layouts and the first trial build with the spares.
Each fix is part of the specification and is stated here as the RTL implements
it. The covering run is a testbench run (``+test=NAME``) at the commit of the
README's figures, or a flow step or run record of the run table.

2 Findings
==========

The findings are listed below with their fix and covering run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clock gate enabled by the incoming valid closes behind a single
       request or return-bus beat, which then never finishes or repeats.
       Gated valid flops never reset.
     - high
     - Each gate serves only the data registers of one stage and is enabled
       by the valid entering it. Valid and control flops run on the free
       clock.
     - isolated, return_bus
   * - R2
     - A request needing two reads of one set, followed by one that needs
       that set in the same cycle. Latency grows by one per request until it
       passes 9.
     - high
     - ``req_ready`` is low in cycle 1 of a two-read request, which
       completes one cycle later and counts as contention. A request accepted
       at E1 waits one cycle in the input register.
     - arbitration, random (seeds 1 and 2)
   * - R3
     - Two quads in the same line were read twice as a set conflict, giving
       5.3 or 4.6 samples per clock.
     - high
     - Equal line addresses are read once.
     - workload, random (seeds 1 and 2)
   * - R4
     - 32-word blocks from word 8 leave a one-block engine at 0.33 blocks
       per clock, and a base in a beat's last word is lost.
     - medium
     - Two blocks in flight, tagged strobes and deltas, two row entries per
       tile. The pointer does not wait for a base. It records where the base
       lies, and the base is captured while the fill input register holds
       that beat, which stays there at least one cycle after the pointer has
       passed it. 32 words from word 8: 0.333 -> 0.500 blocks per clock.
     - fill_edges, workload (``fill_blocks_per_cycle``)
   * - R5
     - Requests offered every cycle win every cycle and a waiting burst is
       never accepted.
     - medium
     - ``fill_hold`` holds ``req_ready`` low from the cycle after a first
       beat is first offered, and the beat is taken one cycle after the
       offer whatever the requests do.
     - arbitration
   * - R6
     - Bursts of 16-word blocks finish a block every cycle while each needs
       two write cycles.
     - high
     - Bases and bank writes of consecutive blocks are at least two cycles
       apart, through a three-entry finish queue. Last cuts may be one cycle
       apart.
     - fill_edges, workload (``fill_blocks_per_cycle``)
   * - R7
     - With the first beat accepted at once, a row crossing into beat 1 is
       cut after beat 0 has left the window.
     - high
     - The first beat is taken into the fill input register and held there
       while its first header is read. The window does not move past a
       row's start beat while that row waits to be cut.
     - fill_edges
   * - R8
     - A clear block after a block that fills its beat waits for a beat that
       never comes, and takes the next burst's first beat.
     - medium
     - A zero-length block belongs to the beat in which the previous payload
       ended. A burst has max(1, ceil((start_word + sum of lengths) / 16))
       beats.
     - fill_edges
   * - R9
     - With four result FIFO entries the sustained rate is 4 samples per
       clock.
     - medium
     - Ten entries (latency + 2, plus one for a registered ``req_ready``).
     - workload, random
   * - R10
     - A tap position of 3 clamped inside a texture gives 1.0 where
       filtering across the line edge gives 0.5.
     - medium
     - The requester sends only footprints inside one line. Position 3
       occurs only at a texture edge.
     - isolated
   * - R11
     - An absent sample after a result of 0.5 shows 0.5 from a gated lane.
     - medium
     - The result stage forces +0.0 from the carried sample-valid bits. An
       absent sample loads no lane stage.
     - isolated
   * - R12
     - Buses in quad order put a 384-bit swap on the bank-to-tap path.
     - low
     - Buses carry set 0 and set 1, and the line select becomes a bus select
       in cycle 0.
     - the top's placed timing (run 002)
   * - R13
     - A header with all widths 24 and length 1 leaves rows waiting for beats
       that never come. A header rewritten during its burst desynchronizes
       the beat count.
     - high
     - Rows are clipped at the length and read zero past it, with the
       ``short`` flag. ``hdr_ready`` is low during a burst. A stray beat is
       dropped with the ``stray`` flag.
     - fill_edges, arbitration
   * - R14
     - A core reset drops beats of the return bus, which has no ready.
     - medium
     - The return-bus stages belong to no reset.
     - return_bus
   * - R15
     - After a core reset alone the core's clear value is lost and a clear
       block returns +0.0 where 1.0 is expected.
     - high
     - The register block resends every control value, and the core's
       readies stay low until they have arrived.
     - resets
   * - R16
     - ``hresetn`` released through a synchronizer loses an AHB-Lite write in
       the first cycle after release.
     - medium
     - ``hresetn`` is used directly as the ``hclk`` domain's synchronous
       reset, timed as an input.
     - resets, registers
   * - R17
     - A 200 um die with two 80 um tiles leaves 40 um for 41.4 um of macro
       columns and a logic column.
     - high
     - Spine redrawn as two macro columns back to back with two logic
       strips. The outline is 204.714 x 327.510 um, and the top's
       utilization is 23.9% against 46%, which stays open.
     - the top floorplan's area report, top floorplan study
   * - R18
     - Tile pin edges faced the back of a macro column, leaving about 985
       tracks per tile row for 1,640 signals.
     - high
     - Sets placed back to back with pins facing out, logic strips against
       the tile edges.
     - the top's global route (run 002)
   * - R19
     - The spine cut below tile row 0 carried about 2,100 signals against
       about 1,640 tracks.
     - high
     - Signals spread over three resources: buses along the spine, beat and
       lane fields over the tile columns on M7, deltas, bases and results in
       the strips.
     - the top's global route (run 002)
   * - R20
     - One scan pair per domain and tile cannot carry 12,000 or more ``clk``
       flops.
     - medium
     - 16 ``clk`` chains and one ``hclk`` chain at the top, four per tile.
       The ``clk`` chains hold 1,636 or 1,637 flops and the ``hclk`` chain
       133.
     - scan shift check (``make scan-shift-top``)
   * - S1
     - A header write accepted while a burst's first beat waits is missed by
       that burst.
     - high
     - ``hdr_ready`` is registered. A write accepted no later than the cycle
       in which the first beat is first offered is seen by the burst.
       ``hdr_ready`` is low from the next cycle until the burst's last
       header read.
     - arbitration
   * - S2
     - The north strip has about 437 horizontal tracks at 12 um (250 on M4,
       187 on M6) for about 768 crossing wires: the 512-bit beat and half of
       the return bus.
     - high
     - The return bus runs in four 128-bit groups through the three channels
       and the south strip. The north strip is sized for the beat alone,
       512 / (0.7 x 36.5 tracks per um) = 20 um.
     - the top floorplan, the top's global route (run 002)
   * - S3
     - A fabric reset during the control-value reload leaves every core port
       blocked.
     - high
     - ``core_ready`` stays low until the control values have arrived, and
       the register block sends the full set whenever it is out of reset and
       sees it low.
     - resets
   * - S4
     - A delta block of length 0 has no defined base and can hang the fill
       engine.
     - high
     - Base 0 and all pixels 0, the ``short`` flag is set, and the block
       completes without waiting for a beat.
     - fill_edges
   * - S5
     - A fabric reset during a control-value transfer can load a wrong value.
     - medium
     - Holding registers without reset, loaded only when a transfer starts.
       After ``hresetn`` no new transfer starts for 3 ``hclk`` cycles, and
       then not until the old acknowledge reads low.
     - resets

The findings of the review of the changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The bank gaps grew the die to 217.350 x 347.760 um, away from the
       outline fixed at RTL freeze.
     - high
     - The outline is set to the frozen 204.714 x 327.510 um. The header
       store stands in the north strip over the west logic strip, and the
       gaps take the height left below it (4.05 um).
     - floorplan check; runs 020 and 021
   * - C2
     - M7 over tile 0 carries about 760 wires against about 710 tracks at
       three quarters, and the strap budget of section 11.1 was stale.
     - medium
     - No change. The wires run straight and the route closed there. The
       strap budget is recomputed.
     - runs 020 and 021
   * - C3
     - At ``LINE_READS`` = 1 a stream of two-line requests takes 10 cycles
       for every request after the first, which the bound of 9 excludes only
       as contention.
     - medium
     - No change. Such requests count as contention in the plan. A
       ``req_ready`` taken from the line compare of the request being
       transferred would keep each at 9 and is left open.
     - arbitration, isolated
   * - C4
     - The workload's samples per clock (8.000) comes from requests that
       name one line, while two-line requests run at 4 per clock.
     - medium
     - Stated in the plan and the interface specification (section 7.2).
       The goal of 4 samples per clock per line read holds either way.
     - workload
   * - C5
     - After power-up the four handshake outputs are undefined until the
       second edge that samples ``rst_n`` low.
     - medium
     - Stated as a power-up window in the interface specification (section
       9.4) and the integration notes. The bench keeps ``res_ready`` low
       until the first reset has ended.
     - gate-level runs from ones (run 021)
   * - C6
     - The interface and integration texts still said that the reset asserts
       asynchronously and that ``res_valid`` never falls without a transfer.
     - medium
     - Both documents describe the synchronized reset, with the reset
       exception to the valid rule.
     - resets
   * - C7
     - 46% top utilization cannot be met with the gapped column at 1.6:1.
     - medium
     - Left open with its arithmetic (specification, section 14).
     - floorplan check
   * - C8
     - No bench result or freeze record covered the changed design.
     - medium
     - Every run was repeated at ``LINE_READS`` = 1; sections 15 and 16 of
       the specification list the changes with their reasons.
     - every run
   * - C9
     - The broadcast reaches at least 230 um, not about 170 um.
     - low
     - The specification gives the longer path; timing is met on extracted
       wires.
     - run 021
   * - C10
     - Return-bus groups 0 and 2 cross the spine over banks, not gaps.
     - low
     - No change; M6 over the banks carries them and the route closed.
     - runs 020 and 021
   * - C11
     - A header write taken at E1 or E2 can still reach the store, and a
       block write cut by the reset can keep its old bottom lines.
     - low
     - Stated in the interface specification (section 9.1).
     - resets
   * - C12
     - The core-side registers answer ERROR only a few ``hclk`` cycles after
       the core's state is cleared.
     - low
     - The delay is stated in the interface specification (section 6.3).
     - registers, resets
   * - C13
     - Parts of the texts still assumed ``LINE_READS`` = 2.
     - low
     - Updated in the specification (sections 1, 4, 9.1, 13, 14) and the
       interface specification (section 8).
     - none
   * - O1
     - Attempts A to C dropped the bank gaps. A gapped column on the south
       edge with tiles of 63.0 x 55.5 um, channels under 6 um and the header
       store at the west edge over tile 0 fits 176.04 x 295.38 um and was
       not tried.
     - high
     - Laid out as attempt D. It overflowed global route by 135,761 tracks
       (42.4% utilization), spread over the spine, the 5.8 um channels, the
       tile columns and the logic strips. The goal stays open.
     - run 023
   * - O2
     - The SRAM lead of 60 ps was not derived with the hold uncertainty and
       the derates, is taken at SS while the 55 ps hold time does not shrink
       at FF, and the moved SRAM pins did not reach it (373.3 ps against an
       aim of 311.6 ps).
     - high
     - The lead is derived in section 8.6 and each group's arrival is
       reported by the clock stage. One pass misses the aim by up to 80 ps;
       the hold cells that remain at the banks are counted by group.
     - runs 022 and 030
   * - O3
     - Section 8.4 lists no gated input register, yet section 8.6 says the
       gated registers take the ports; the latest gated register was 19.8
       ps, not 30 to 50 ps, after the mean; output hold of gated result
       registers was not checked.
     - medium
     - Section 8.4 names the request and return-bus gates; section 8.6
       gives the measured lateness at FF (42 ps on a first return-bus stage,
       run 021). Output hold is timed by the flow and the sign-off at FF,
       and a gate that lands more than 20 ps from its aim is put back
       (run 027).
     - run 030
   * - O4
     - Early SRAM clocks cannot break hold on paths out of the SRAMs (at
       least 196 ps of read delay), so the cause given for the row-base
       setup miss does not hold.
     - medium
     - The cause is withdrawn; the section states the miss as measured.
     - run 022
   * - O5
     - At 52,000 um2 the cells get 42.2%, not 42.9%; a 46% die (50,914 um2)
       must be at most 172.54 um wide beside the 295.08 um column, outside
       the ratio; the plan gave three values for the 46% die.
     - medium
     - Corrected in section 10.6, which states that no portrait outline
       meets both, and sections 10.2, 14 and 16 use its figure.
     - none
   * - O6
     - The spine's net groups add to 2,359, not 3,100, and list 512 line-bus
       nets on a 384-bit bus.
     - medium
     - Recounted on the placement of run 025: about 2,750 nets, listed by
       group in section 10.3.
     - run 025
   * - O7
     - The ungated registers span 81 to 388 ps under a 30 ps skew limit.
     - low
     - The early ones are the ``hclk`` registers, which the clock stage's
       report now counts apart.
     - run 030
   * - O8
     - Sections 3, 10.1 and 10.2 and the sketch place the header store in
       different places, and the "42 um taller" figure is wrong.
     - low
     - Aligned: the store stands beside the top of the set 0 column.
     - none
   * - O9
     - Attempt A's north strip is 31.5 um, not 31.2; the north edge offers
       7,464 slots, not 7,911; the tile's north edge lists scan 11 pins
       where its ports give 10.
     - low
     - Corrected.
     - none
   * - L1
     - The area left for the top's cells counts halos of 2,940 um2 where the
       frozen outline measured 1,916.8 um2; with run 021's cells the top
       would stand at 42.4%, outside the 46% band.
     - high
     - The check measures the halos of the floorplan (2,605 um2) and the
       cells of this arrangement, whose four beat copies add about 280 um2:
       48.8% on the first trial and 48.6% on the last.
     - run 033, floorplan check
   * - L2
     - The north half carries the fill beat to the copies (512), return-bus
       group 0 (129), lane and cut controls (150) and first deltas and row
       bases (200), about 991 wires against 899 usable tracks.
     - high
     - The die is 282.096 x 184.140 um, so the north strip grows to 16.3
       um; the return bus crosses below the bank row; first deltas and row
       bases leave the tile's bank edge, so the row prefix stands by the
       bank row.
     - run 033, global route
   * - L3
     - The bank row's M6 (about 492 usable tracks) takes the line bus (384)
       and about 119 return-bus bits of groups 1 and 2 and the bank
       controls.
     - medium
     - The return bus is moved to the band below the bank row; the bank
       controls and the row prefix have the inner strips.
     - run 033, global route
   * - L4
     - The longest-wire table leaves out the fill pins to the far copy
       (about 212 um on a port path with 443 ps) and the south row's lane
       fields and controls, which run about 159 um from the north strip.
     - medium
     - Both are added to section 10.7 with their budgets.
     - run 033, timing at global route
   * - L5
     - The lane-result budget of 465 ps is the tile's own share; the top
       has the tile's 450 ps output delay less uncertainty and setup.
     - medium
     - Corrected in section 10.7.
     - none
   * - L6
     - The top's pin counts by edge do not add up from the port list, and
       "129 a quarter" gives 516 return-bus pins, not 513.
     - medium
     - Recounted; the valid pins stand in group 3's quarter.
     - floorplan check, pin sides
   * - L7
     - The outline changes after RTL freeze, and the four beat copies are
       an RTL change missing from section 16.
     - medium
     - The four copies stand in the attempt's patch; the outline and RTL
       stay the frozen ones, since the arrangement did not route (section
       10.7).
     - run 033
   * - L8
     - No channel reaches the bank row, so the line bus can have no
       repeater in a channel there, and its 255 um leaves out the drops to
       both tile rows.
     - low
     - Repeaters of the line bus stand in the pair gaps and inner strips;
       the length is given with the drops.
     - run 033, timing at global route

   * - X1
     - The row-base lag rests on a misreading: the 51.8 ps between launch
       and capture of the prefix path is the 5% derate. Without it both
       registers arrive at about 370 ps at SS, and the row-base registers
       stand 2.8 ps after the port registers' mean, so a lag to 10 ps after
       the mean gains about 7 ps against a 44.7 ps miss. A shift only
       trades the paths into them (-94.4 ps under the model) against those
       out of them (-111.2 ps).
     - high
     - The lag is dropped and the text corrected; the prefix paths are left
       to the repairs under the model.
     - run 044, trial 2.2
   * - X2
     - The 60 um wire cap misses the worst paths, whose longest stages are
       51.2, 57.4 and 47.9 um. Only 377 of 1,781 ps of the added delay lies
       in stages over 60 um; the rest sits behind weak drivers.
     - high
     - The cap is dropped. In trial 2.1 it added 10,282 buffers at
       placement and 8,165 at the clock stage, and the global routes
       overflowed by 23,556 tracks.
     - run 044, trials 2.1 and 2.2
   * - X3
     - The repairs' excluded cells match neither BUFx4f nor any inverter,
       and the failing paths' repeaters are INVx1, INVx2, INVx3 and BUFx4f.
     - medium
     - BUFx4f, INVx1 and INVx2 join the excluded cells of every repair.
       Placement's repeaters are not protected from later repairs.
     - run 044, trial 2.2
   * - X4
     - The beat band is sized from the flops alone. With the INVx8 drivers
       it is 68% full at the floorplan and 84 to 88% at the clock stage,
       and a density of 0.35 gives 31 rows at 48%.
     - medium
     - The band counts its drivers and is sized for 0.45, which gives 34
       rows against 22. The freed sites are not reserved for hold cells.
     - run 044, trial 2.2
   * - X5
     - The taller band helps the beat copies only: 285 of the 625 failing
       fill-input hold ends under the model are other registers, the worst
       a ``fir_base`` register at -31.2 ps, outside the band.
     - medium
     - Left to the hold repair under the model, which brings them to -0.1
       ps at the clock stage in trial 2.2. No band is planned for them; in
       the flat copy the fill inputs still miss hold at FF (run 044).
     - run 044, trial 2.2
   * - X6
     - Trial H of run 039, with the model on and hold margins of 0, lost
       setup in the route stage's repair (-250.9 to -387.8 ps) with 11,066
       hold cells and 5,868 tracks of overflow, and the plan leaves the
       route stage unchanged.
     - high
     - Each trial is judged on its global routes against the release
       flow's overflow before detailed routing. The margins are stated
       with their state: 0 ps at the clock and route stages and 10 ps at
       the repair stage, all under the model.
     - run 044, trial 2.2
   * - X7
     - Under the model the SRAMs' hold time rises from 50 to 72 to 76 ps,
       so bank inputs miss hold at FF by 34.5 ps; the 25 ps lead of section
       8.6 was derived for a 50 ps hold.
     - medium
     - With the stages under the model the SRAMs are aimed 60 ps ahead at
       SS (about 37 ps at FF), which the mended hanging step reaches.
     - run 044, trial 2.2
   * - X8
     - The line-bus registers' clock arrivals are left out, though the line
       bus holds 190 of the 256 failing tile pins; a lead of about 14 ps
       would leave their hold at FF.
     - low
     - Not taken; the line bus is repaired under the model.
     - none
   * - X9
     - The cap conflicts with the kept beat nets, whose repeaters drive
       about 66 um each.
     - low
     - The cap is dropped (X2).
     - none
   * - X10
     - The figures behind the plan cite a run without a record, and the
       repeater pitches rest on one or two stages a cell.
     - low
     - Run 044 records the measurements; the pitches are given as
       estimates.
     - run 044
   * - E1
     - The revision field's commit changed the bench's file list and cell
       models, which are locked, and the lock check read LOCK FAIL.
     - high
     - The locked files are restored. The simulator takes the RTL files
       that the locked list lacks beside it, and the tie cells get a models
       file of their own.
     - lock check (LOCK PASS), ``+test=registers``
   * - E2
     - The dry run's ``frozen`` layers named M1 to M3, the layers that the
       change edits, and the revision nets of the first trial climbed to
       M4, which a reroute of whole nets would change.
     - high
     - ``frozen`` holds the layers that it lists unchanged, so the dry run
       lists every layer but M1 to M3 and V1 and V2. The route stage blocks
       M4 over the revision nets, which keeps them on M1 to M3 in the base,
       and the ECO stage routes the touched nets on M2 and M3 alone. The
       first dry run, on a trial base without the blockage, failed
       ``frozen`` on V3 and M4 of two bit nets.
     - run 045, dry run
   * - E3
     - The dry run's RTL change was to be made by editing the RTL, where an
       ECO keeps the frozen design's RTL and applies its changes as a patch
       to a copy.
     - high
     - The revision 0x02 is a patch in ``eco/`` that make applies to a copy
       of the RTL before resynthesis. The dry run keeps its own
       configuration with the top's limits and a ``[frozen]`` table, outside
       ``make signoff``, since it is not released.
     - run 045, dry run
   * - E4
     - The bound's derivation left out the BUFx4f's own delay: a 40 um
       ECO wire adds about 36 ps through it, not 16 ps, and about 41 ps
       from an x1 cell.
     - high
     - Section 18.4 gives both costs and states that a top ECO needs about
       80 ps of slack on the path it touches, or a nearer cluster. The
       bounds stay at 20 and 40 um.
     - spare check, section 18.4
   * - E5
     - The first trial without the run 044 mends lost 11.5 ps of setup at
       the top against release 1.4 (+30.0 against +41.5 ps), with 36 more
       clock sinks and 62 more clock buffers.
     - high
     - A control build without spare flops separates their cost, and the
       candidate takes the mends, which gave +50.9 ps in the flow with the
       spares.
     - run 045, trials 1 to 4
   * - E6
     - The plan counted 13 and 14 cells a cluster where its own table
       holds 14 and 15, so the totals were 168 and 555, not 156 and 518.
     - low
     - Sections 18.2 and 18.3 give 168 (1.22%) and 555 (1.35%).
     - spare check report
   * - E7
     - Tie nets are routed on M3 as well, where the plan said an ECO cuts
       them on M1 or M2.
     - low
     - Section 18.6 says M1 to M3. The dry run changes the revision only.
       A change that wires a spare in is the next metal revision's work.
     - none
   * - E8
     - A release 1.4 die and a release 1.5 die both read ID 0x44535301.
     - low
     - No change: the release keeps the ID value. Interface section 6.1.1
       says that revision 0x01 does not tell the two bases apart.
     - ``+test=registers``
   * - E9
     - The section 16 entry for the revision field gave a plan section, not
       a report, review or failing test, as its reason.
     - low
     - The entry cites release 1.4's synthesized netlist, in which the ID
       bits have no cell, and finding E1.
     - none

3 Questions settled
===================

The review left three questions to the specification. They are settled as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Question
     - Answer
     - Covered by
   * - A clear or reserved block with a non-zero length
     - It advances the stream pointer by its length, and its payload words
       are skipped.
     - fill_edges
   * - A sample marked valid whose quad is absent
     - The sample is absent and returns +0.0.
     - isolated
   * - The clear value changing during a burst
     - Each clear or reserved block takes, for all its pixels, the clear
       value that the core holds when the block takes its stream pointer.
     - fill_edges
