# Birr-DSS

Birr-DSS is the compressed-depth shadow sampler of a phone GPU's texture
processor. It decodes 8x8 blocks of 24-bit UNORM depth into line banks during
fills and answers shadow-compare sample requests from them, up to eight
samples per clock, each the sum of the passing bilinear weights as an exact
FP32. It is hardened on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as
eight identical tiles (`dss_tile`) under one top (`dss_top`) with 13 SRAM
macros, and it also carries the texture filter's 512-bit return bus across
the die in exactly two cycles.

<img src="doc/figures/dss_top.png" alt="Routed top: eight tiles beside the gapped bank columns" width="260">

## Release 1.7

Release 1.7 is commit 3dff950. Its layouts and sign-off come from run 048,
one `make signoff` from a clean checkout of that commit, and its hand-off
was written there. Commit f4a30fd adds a testbench check and its failing
case (below) and changes nothing that is built. Run 049 repeated the
sign-off and the hand-off from a clean checkout of f4a30fd, and every figure
that it recorded is run 048's. Later commits change documents and run
records only. Release 1.7 carries the two port
mends of release 1.6 (commit be10d15: a header write taken after a first
beat was offered in a running burst's tail reached that burst, and a core
reset during a control transfer made the core take the transfer in flight
as its reload) as a metal-only ECO on release 1.5's routed top
(specification, section 19). `rtl/` and `design.json` are release 1.5's,
the frozen base that make rebuilds, `tb/dss_tb.sv` is release 1.5's
testbench with the check of commit f4a30fd, and the mends are
`eco/port_mends.patch`, which make applies to copies. The script
`flow/dss_top/mends_eco.tcl` wires 21 spare cells and one tie-high into the
routed base as the top's stage `7_eco`, with no cell added, removed, moved
or resized, and that stage is the top that is signed off and handed off.
The tile is release 1.5's. Earlier releases are commit dd71022 (release
1.6), commit f090bf3 (release 1.5), commit 5334c93 (release 1.4), commit
f5d1930 (release 1.3), commit b6ce21a (release 1.2), commit 6451414
(release 1.1) and commit 66a3c6f (release 1.0). Releases are named by
commit, since a clone of the repository holds no tags. **The top is not
signed off**: the sign-off command gives OPEN for it, not PASS.

- `dss_tile`: **SIGNOFF PASS** (26 passed).
- `dss_top`: **SIGNOFF OPEN** in runs 048 and 049 (28 passed; open: equiv, goals),
  both items in `signoff/pending`. The locked goal `die_area_um2` (at most
  52,000 um2) is open as before: the top stays in the outline fixed at RTL
  freeze (67,045.9 um2). Four portrait arrangements at the locked outline
  overflowed global route by 135,761 to 253,395 tracks (run 023), and a
  fifth, landscape arrangement with the tiles in two rows around a row of
  banks by 48,387 tracks at best, against 968 in the frozen outline (run
  033, specification, section 10.7). Sign-off's `equiv` leaves 7 of 8,263
  registers undecided between the ECO's netlist and the mended RTL
  synthesised again; that item is a fault of the command (`tool:`), and the
  project's own equivalence proof (`make equivalence-mends`) stands in: it
  proves the ECO's netlist equal to the mended RTL, and sign-off's `rtl`
  check passes on it.
- Against release 1.5 the top keeps its sign-off figures (setup +50.1 ps at
  SS, hold +4.19 ps at FF), its 3,197 hold cells and 4,414 repair buffers,
  and draws 114.72 mW at TT (was 114.70). Against release 1.6 it gains
  53.2 ps of coupled setup at the top and 28.0 ps in the flat hierarchy.
- The testbench run `races` offers header writes among stray beats, first
  beats in a running burst's tail against a rewrite of their header slot,
  core resets behind two CONTROL or CLEAR_VALUE writes, and a second core
  reset inside a reload. Every run also checks that `hdr_ready` stays low
  while a first beat waits, also in an open burst's tail, and through a
  started burst's header reads. The run and the checks come with the patch,
  and all pass on the mended design and, in gate simulation, on the ECO's
  netlist (interface specification, section 10.6; run 048).
- Every run checks that `hdr_ready` is high again by cycle 2n-6 after the
  last beat of a burst of n blocks, or by cycle 10 when n is under 8
  (interface specification, sections 7.5 and 10.7). Run `fill_edges` sends
  twelve clear blocks in one beat, where `hdr_ready` comes back in cycle 18,
  the bound itself, and `make bench-case` requires that run to fail on a
  copy of the RTL whose header reads wait for an empty queue. All runs pass
  on the RTL, on the mended design and, in gate simulation, on the ECO's
  netlist (run 049).
- After a core reset the readies rise at most 12 `hclk` plus 14 `clk`
  cycles (44 ns at the rated clocks) after the later reset ends, and a
  transfer offered in the first cycle after a core reset is taken 23 to 27
  cycles later, because the core acknowledges without a load any transfer
  that started before the register block saw its reset (interface
  specification, section 9.1).
- **Timing with coupling is met in the tile only.** Under the router's
  coupling model the tile meets setup by 34.0 ps and hold by 7.0 ps; the
  top misses setup by 164.8 ps and hold by 22.9 ps, and the flat hierarchy
  by 206.1 and 24.2 ps, as in release 1.5 (run 048), so the crosstalk check
  of `make signoff` fails. The ECO's constraints count the port budgets from
  the base's reference registers, since a metal-only change keeps the
  base's clock tree (specification, section 19.4). Three attempts at the top
  under the model have missed (runs 036, 039 and 044), and no fourth
  follows.
- `make signoff` ended with 11 passed and 2 failed: the crosstalk check, and
  the spare check of the top on its reach bound, since the ECO used the only
  spares of their kind within 40 um of the control link (specification,
  section 19; `signoff/pending`). Flat timing passes in every corner and
  mode (setup +52.67 ps at SS, hold +4.25 ps at FF), as do both floorplan
  checks (the top's utilization open at 20.3% against 46%), scan shift
  through every chain with the four new flops on the chains, the tile's
  spare check, the four-state reset check on the mended RTL, the
  equivalence proof and the crosstalk check's failing case.

## Targets and measured results

The figures are those of run 048, which run 049 repeated with the same
figures, unless a row names another source (run
table in `runs/runs.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps | 943 ps | tile +77.3 ps, top +50.1 ps | sign-off |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +8.86 ps, top +4.19 ps | sign-off |
| Port registers' skew from their mean, every corner | sign-off's rule: 5% of the period (47.15 ps) | top 30.8 ps at SS, 27.3 at TT, 25.4 at FF | sign-off |
| Slew at every pin | Liberty's limits (320 ps) | top 264.8 ps at SS, tile 170.7 ps | sign-off |
| Clock slew at a register, TT | 60 ps | tile 24.2 ps, top 43.4 ps | sign-off |
| Flat timing across both routed levels, budgets from the written constraints | met in every corner and mode | met: setup +52.67 ps at SS, hold +4.25 ps at FF | `make flat-timing` |
| Setup and hold with coupling (router's coupling model), both levels and flat | met in every corner and mode | tile met: setup +34.0 ps at SS, hold +7.0 ps at FF; top and flat not met: setup -164.8 and -206.1 ps, hold -22.9 and -24.2 ps | `make crosstalk-timing` |
| Samples per clock per line read | >= 4 | 8.000 at `LINE_READS` = 1, with one line a request; 4 per clock for two-line requests | bench workload; interface specification, section 7.2 |
| Fill blocks per clock | >= 0.5 | 0.500 | bench workload |
| Request to result without contention | <= 9 cycles | 8; 9 for a two-line request, 10 behind another (contention) | bench workload, isolated, arbitration |
| Return-bus crossing | exactly 2 cycles | 2 | bench workload and return_bus |
| Die area of the top (locked outline) | <= 52,000 um2 | 67,045.9 um2 (open) | sign-off goals; attempts in runs 023 and 033 |
| Outline aspect | 1.52 to 1.68 | 204.714 x 327.510 um, 1.600 | sign-off goals |
| Tile utilization | 50% | 52.1% placed, spares included | tile floorplan check |
| Top utilization of the area left | 46% | 20.3% (open) | top floorplan check |
| Channels between tiles | <= 12 um | 11.856 um | top floorplan check |
| SLVT share | <= 28% | tile 6.6% placed; top 12.6% of the final netlist's cells (5,053 of 40,238) | floorplan check; final netlist |
| Routing layers | tile M1-M6, top M1-M7, M8 and M9 power | tile M2-M6, top M2-M7 | floorplan checks |
| Static IR drop | tile 0.6%, top 2.4% | tile 0.201%; top 1.447% (estimate: typical-only SRAM views) | sign-off |
| Mutants caught by the bench | all | top 100%, control 85%; tile 100%, control 95% | sign-off |
| Cells | 24,000 a tile, 17,000 top (estimates) | 9,294 a tile, 25,497 top at synthesis (99,711 in all, by the sign-off's count); 13,255 in the tile's and 40,238 in the top's final netlist (21 blocks besides), spares and ties included | synthesis; final netlists |
| Spare cells, ECO reach | about 1% of each level's cells; no logic cell over 20 um (tile) or 40 um (top) from a spare of each kind | tile 168 (1.22%), top 555 (1.38% of 40,238), 21 of them in use by the port mends; farthest from an unused spare 17.4 um in the tile and 70.3 um at the top (open) | spare check |
| Hold cells at the top | a quarter of run 021's 8,329 (aim) | 3,197 in the final netlist, 2,830 of them on port inputs, as in release 1.5 | `scripts/hold_cells.py` |

## Test work named by the requirements

The interface specification lists in its section 10 the run and the check for
each item, with the transfers compared; every run passes at the release.

| Item | Run | What is checked |
|---|---|---|
| Return-bus crossing at exactly two cycles | `return_bus`, `workload` | every cycle: `rb_out_valid` equals `rb_in_valid` two cycles earlier, data on every valid beat, hold otherwise; a marker beat takes exactly 2 cycles (179 and 1,724 beats) |
| Sustained run bit for bit against the reference model | `workload` | all 256 bits of `res_data` and `res_tag` of every result in order (1,844 results, 14,752 samples), every texel of 128 blocks by equal compare, the status and count registers |
| Each reset alone, in mid-traffic | `resets` | `rst_n` alone and `hresetn` alone under traffic, with the outcome of interface section 9 |
| An access in the first cycle after each reset | `resets` | a request, a header write and a first beat offered in the first cycle after `rst_n`'s reset ends; a write, a read and an ID read in the first cycle after `hresetn` |
| The clear value changed during a burst | `fill_edges` | exactly the old-then-new splits of clear blocks are accepted |
| Scan-mode test enable of the clock gates | `test_mode` | the reset bypass, the return bus and the tiles' pixel registers in test mode |

## Closed and open

Closed since the release: the testbench checks `hdr_ready`'s bound after a
burst's last beat, and a one-line fault of the header read issue that no
test caught now fails `fill_edges` and `races` (`make bench-case`, run
049). Closed at this release: the two port mends of release 1.6 carried as a
metal-only ECO on release 1.5's routed top, so that the top keeps release
1.5's layout, sign-off figures, coupled figures and hold cells (run 048),
with the ECO's own
sign-off configuration, equivalence proof and spare check; the readies'
bound after a core reset restated as 12 `hclk` plus 14 `clk` cycles, and
the test plan stated as the checks stand. Closed at release 1.6 and kept:
the two port faults of run 046, each with a testbench check that fails on
the RTL before the mend; the interface specification's bounds for the end
of a burst, the reload and the ERROR window, and its credit rule as built.
Closed at release 1.5 and kept:
spare-cell clusters in both levels with their check in `make signoff`, the
metal-programmable revision field, and a metal-only dry run that passed
`frozen` and `equiv` (run 045); the SRAM clock step
times its choice and comes within 19 ps of its aim at the clock stage, the
route stage counts the port budgets from the routed clock, so no hold cell
stands on a port output, and the repair stage mends slew faults on detoured
wires (run 044's part 1, mended in run 045); the top's pins are placed from
the frozen pin order file. Closed at earlier releases and kept: the flat
checks count the port budgets from the written constraints' registers (run
041), the crosstalk check's failing case removes a victim's hold buffers
worth a clear miss, every check of the top's sign-off passes, the tile
meets timing under the router's coupling model at every corner, the route
tracer's sums equal the sign-off's wire length, the top's abstract gives
its supply pins on the M9 bump straps, the repair stage on the routed top
repairs slew, load, setup, hold, port skew and router faults in rounds, the
bench catches every legal mutant, and the hand-off is built by `make
handoff`.

Open, each with its figure and cause in `signoff/pending` or below:

- The locked outline (`dss_top:goals:die_area_um2`): 67,045.9 um2 against at
  most 52,000 um2. Four portrait arrangements in 176.040 x 295.380 um
  overflowed global route by 135,761 to 253,395 tracks (run 023); the spine's
  wires and the channels need the room that the bank gaps and the frozen
  outline give. The landscape arrangement of run 033 placed at 48.6% in
  289.116 x 179.820 um but overflowed by 48,387 tracks at best: over the
  tiles and banks only M6 runs east-west, and it carries the fill inputs to
  the four beat copies, the line bus and the return bus along the die.
- Top utilization (`dss_top_floorplan_utilization`): 20.0% against 46%. A
  46% die beside the bank column lies outside the locked aspect ratio
  (specification, section 10.6), and the landscape arrangement that met it
  did not route (run 033).
- Sign-off's equivalence check (`dss_top:equiv`, a `tool:` row): 7 of 8,263
  registers of the fill engine's prefix sums stay undecided between the
  ECO's netlist, whose logic is release 1.5's synthesis, and the mended RTL
  synthesised again, also at patience 10. `make equivalence-mends` proves
  the ECO's netlist equal to the mended RTL, and sign-off's `rtl` check
  passes (run 048).
- Spare reach at the top (`dss_top_spare_reach`): after the ECO the farthest
  logic cell lies 70.3 um from an unused spare flip-flop or buffer, against
  the 40 um bound, because the ECO used the only spares of their kinds
  within 40 um of the control link (run 048).
- Crosstalk at the top: under the router's coupling model the top misses
  setup by 164.8 ps at SS and hold by 22.9 ps at FF, and the flat hierarchy
  by 206.1 and 24.2 ps (run 048, as in release 1.5), so the crosstalk check
  of `make signoff` fails. The misses lie
  on port inputs, port outputs, internal paths and the paths into the tiles
  (run 045, section 5). Three attempts laid the top out with the model on
  (runs 036, 039 and 044); the third met the top's hold and read -50.3 ps of
  setup at SS, but the flat copy's hold at FF stayed at -32.3 ps on the fill
  inputs, whose hold time the model raises by about 30 ps in a beat band
  with no room for more delay cells. No fourth attempt follows. The
  sign-off models no coupling, and the router's blanket cures stay off (run
  028).
- Hold cells: 3,197 at the top against an aim of about 2,080; port inputs
  keep 2,830 of them (specification, section 8.6; run 048).
- REVISION still reads 0x01, so software cannot tell a release 1.7 die from
  a release 1.6, 1.5 or 1.4 die by the ID register, although release 1.7 is
  a metal change of release 1.5's base (interface specification, section
  6.1.1). The revision stage starts from the base's final stage, not from
  the ECO's stage, and was not run on release 1.7.
- A single make call from an empty build folder synthesises the top before
  the tile's view exists, and that top differs from the released one;
  `make signoff` builds the tile's views in a call of its own first (run
  047, section 1).
- The port budgets count from the register nearest the registers' mean
  clock arrival, and registers at the mean can be clocked up to 1.55 ps
  apart in the flat hierarchy and 0.6 ps under the coupling model, so a
  layout change that moves the mean by a fraction of a picosecond can move
  those figures by as much; the ECO keeps the base's registers (run 047,
  section 4).
- The port bounds of interface sections 6.3, 7.4, 7.5, 8 and 9.1 were
  derived from the RTL and swept in a scratch simulation that is not
  committed; the testbench checks the earliest rise of the readies after a
  core reset, not these upper bounds (run 046, section 3). The bound of the
  readies after a core reset was derived again from the RTL for the worst
  alignment of each synchronizer, with a cycle model that is not committed
  (interface specification, section 9.1). A fabric reset
  inside the reload can leave the core with the reload's values while the
  registers read 0 (interface specification, section 9.2).
- An ECO wire at the top's 40 um bound adds about 40 ps at SS, so a spare
  wired into a top path and back needs about 80 ps of slack on that path
  (specification, section 18.4).
- At `LINE_READS` = 1 a request whose quads name two different lines reads
  twice: 9 cycles alone, 10 behind another such request, which counts as
  contention; a stream of them runs at 4 samples per clock.
- The design has 99,711 cells at synthesis against the requirements'
  estimate of 209,000; `LINE_READS` = 1 was needed for the top to route.
- Three of the sign-off's 20 control mutants of the top survive that no
  legal stimulus reaches (a reload of the decoded delta flag with the same
  value, a cut tag loaded while its valid is low, the accept term of a stray
  beat).
- Timing, power and drop figures that involve the SRAMs rest on their
  typical-only views and are estimates; ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.

## Hand-off

`make handoff SIGNOFF_RUN=049`, run after `make signoff` in the same
checkout, writes each level's views into `build/handoff/dss_tile` and
`build/handoff/dss_top`: the merged GDS, the abstract LEF, Liberty at SS, TT
and FF (each from a session with one corner), the gate-level netlist, the
SPEF (one extraction serves every corner, since the kit's rules hold one),
the SDC of the `func` and `shift` modes and the pin order file, with a
`MANIFEST.txt` that lists each file's size and checksum, the commit and the
sign-off run, and fails unless its 20 checks tie every view to the signed-
off database; the top's views come from its ECO stage `7_eco`. The top's LEF
gives its supply pins as the 20 VDD and 20 VSS M9 straps under the bumps.
At release 1.7 both manifests pass all 20 checks (written at commit 3dff950
from run 048's build, and again at commit f4a30fd from run 049's, verdicts
PASS for the tile and OPEN for the top). No
pin moved against release 1.5. The spare maps of both levels and the spares
that the ECO uses are in the integration notes. Nothing built is
committed. The integration notes (`doc/integration.rst`) give the chip all
it needs to place and time the block.

## RTL freeze

The RTL was frozen at commit 4aa2ab4 with the outline 204.714 x 327.510 um
(67,045.9 um2, 1.600:1), which the top keeps. Eight changes followed, each
with its reason from a report, a review or a failing check: the fill
engine's false loops, `LINE_READS` = 1, the synchronized core reset, a beat
copy for each tile column, the reset bypass as library cells, the ID
register's revision field, and the two port faults of release 1.6
(`doc/plan.rst`, section 16). Since release 1.7, `rtl/` holds release 1.5's
RTL, the frozen base of the top's ECO, and the two port mends are
`eco/port_mends.patch` (`doc/plan.rst`, section 19). The tile's outline
follows its area and is 64.800 x 54.000 um at `LINE_READS` = 1.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of the frozen base (release 1.5), one module per file; `dss_pkg.sv` holds the sizes and field offsets |
| `tb/` | top-level testbench of the base (release 1.5's, with the `hdr_ready` bound check of commit f4a30fd), tile testbench, reference model, four-state reset check, the simulator's own macro, clock-gate and cell models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout scripts: `lib/` shared procedures (the spare clusters in `spares.tcl`), `dss_tile/` and `dss_top/` stages, including the top's repair stage on the routed database (`eco.tcl`), the port mends ECO on spare cells (`mends_eco.tcl`, stage `7_eco`), the metal-only revision stage (`revision_eco.tcl`), their shared records (`eco_records.tcl`), block views (`abstract.tcl`) and hand-off constraints (`handoff.tcl`) |
| `eco/` | RTL and testbench changes made as ECOs, as patches that make applies to copies: the port mends (`port_mends.patch`) and the revision dry run's value (`revision_02.patch`) |
| `scripts/` | floorplan, spare and scan checks, scan shift simulation, flat timing, crosstalk timing and its flat layout, the top's hold cells by class, bumps, pictures, GDS merge, hand-off manifest |
| `signoff/` | sign-off configurations (the released top's in `dss_top_mends.toml`, the base's in `dss_top.toml`, the revision dry run's in `dss_top_eco.toml`, their shared body in `dss_top.common.toml`), locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, integration notes |
| `tests/cases/` | deliberate faults and altered inputs on which the project's own checks and the testbench must fail |
| `runs/` | run table, run records and the sign-off record (`signoff.csv`) |
| `doc/pins/` | pin order files of both levels, generated from the routed databases by `make pins` |
| `tools/` | everything that names a particular tool; its README lists versions and which tool runs each step |

## Building and testing

The sign-off command `signoff` is required; only SIGNOFF PASS signs a level
off. The synthesis, layout, simulation and equivalence tools are reached
through `tools/tools.mk` (see `tools/README.rst`). `build/` may be a link to a
cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock check, the RTL function checks of both levels with coverage
and mutants (`signoff run --only lock,design,bench,coverage,mutants`), the
same checks on the mended design that the released top carries (copies
patched by `eco/port_mends.patch`), the tile's flow through global placement with its equivalence proof and
floorplan check, early sign-off of both levels, the floorplan check's failing
case, the testbench's failing case (`make bench-case`: a one-line fault of the
header read issue must fail run `fill_edges`), the four-state reset check with
its failing case, the route tracer's case and the spare check's case, and ends
with a line `ci: N passed, N failed`.

Other targets: `make sim` (the base's ten testbench runs), `make sim-mends`
(the eleven runs on the mended copies), `make gds-tile abstract-tile`,
`make eco-top-mends abstract-top` (the base, its port mends ECO and the
top's views), `make equivalence-mends`, `make signoff-base` (the base alone),
`make scan-shift-tile`, `make scan-shift-top`, `make flat-timing`,
`make crosstalk-timing`, `make check-spares-tile`, `make check-spares-top`,
`make pins`, `make handoff`, the revision dry run on the base
(`make revision-eco-top revision-eco-signoff REVISION=02`, outside
`make signoff`), and `make signoff` (`SIGNOFF_FLAGS=--record` adds the
figures to `runs/signoff.csv`), which rebuilds both levels to GDS with the
top's ECO, runs the sign-off command on the tile and then on the top's ECO
stage, and runs the project's own checks, the equivalence proof of the ECO
and the crosstalk check with its failing case among them.
