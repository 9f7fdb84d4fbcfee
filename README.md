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

## Release 1.6

Release 1.6 is commit dd71022. Its layouts and sign-off come from run 046,
one `make signoff` from a clean checkout of that commit, and its hand-off
was written there. Later commits change documents, run records, the layout
picture and the sign-off record only. Release 1.6 mends two faults at the
ports in which a legal input decoded wrong depth into the banks (commit
be10d15, specification, section 16): a header write taken after a first beat was
offered in a running burst's tail reached that burst, and a core reset
during a control transfer made the core take the transfer in flight as its
reload, with the older values. It is otherwise release 1.5, an ECO-ready
base with spare-cell clusters in both levels and a metal-programmable
revision field (specification, section 18), with the same floorplans and
pins; the metal-only revision dry run passed sign-off's `frozen` and
`equiv` again on this base, with 2 nets rerouted and no cell added, moved
or resized (run 046). Earlier releases are commit f090bf3 (release 1.5), commit 5334c93
(release 1.4), commit f5d1930 (release 1.3), commit b6ce21a (release 1.2),
commit 6451414 (release 1.1) and commit 66a3c6f (release 1.0). Releases are
named by commit, since a clone of the repository holds no tags. **The top is
not signed off**: the sign-off command gives OPEN for it, not PASS, on the
die-area goal alone.

- `dss_tile`: **SIGNOFF PASS** (26 passed).
- `dss_top`: **SIGNOFF OPEN** in run 046 (28 passed; open: goals). Every
  check passes; the only open item is the locked goal `die_area_um2` (at most
  52,000 um2), in `signoff/pending`. The top stays in the outline fixed at RTL
  freeze (67,045.9 um2). Four portrait arrangements at the locked outline
  overflowed global route by 135,761 to 253,395 tracks (run 023), and a fifth,
  landscape arrangement with the tiles in two rows around a row of banks by
  48,387 tracks at best, against 968 in the frozen outline (run 033,
  specification, section 10.7).
- The new testbench run `races` and three port checks added to every run
  fail on the RTL before be10d15, each on its own fault, and pass at the
  release (interface specification, section 10.6; run 046, section 2).
- After a core reset the readies now rise at most 28 ns after the later
  reset ends, and a transfer offered in the first cycle after a core reset
  is taken 23 to 27 cycles later instead of 4, because the core discards a
  reload that started during its reset (interface specification, section
  9.1).
- Against release 1.5 the top's sign-off setup at SS is +50.7 ps (was
  +50.1) and its hold at FF +3.96 ps (was +4.19); the top carries 3,592 hold
  cells (was 3,197) and 5,538 repair buffers (was 4,414), and draws 114.31 mW
  at TT (was 114.70). The tile's layout is release 1.5's.
- **Timing with coupling is met in the tile only.** Under the router's
  coupling model the tile meets setup by 34.0 ps and hold by 7.0 ps (run
  045; its layout is unchanged); the top misses setup by 218.0 ps and hold by
  21.3 ps, and the flat hierarchy by 234.1 and 24.3 ps (run 046; release
  1.5: 164.8 and 22.9 ps, 206.1 and 24.2 ps), so `make signoff` ends with the
  crosstalk check failed (`signoff: 11 passed, 1 failed`). Three attempts at
  the top under the model have missed (runs 036, 039 and 044), and no fourth
  follows.
- The project's own checks of run 046 pass: flat timing in every corner and
  mode (setup +49.01 ps at SS, hold +4.57 ps at FF), both floorplan checks
  (the top's utilization open at 20.3% against 46%), scan shift through
  every chain with the spare flip-flops off the chains, the spare check on
  both levels, the four-state reset check and the crosstalk check's failing
  case.

## Targets and measured results

The figures are those of run 046 unless a row names another source (run
table in `runs/runs.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps | 943 ps | tile +77.3 ps, top +50.7 ps | sign-off |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +8.86 ps, top +3.96 ps | sign-off |
| Port registers' skew from their mean, every corner | sign-off's rule: 5% of the period (47.15 ps) | top 29.4 ps at SS, 24.4 at TT, 23.0 at FF | sign-off |
| Slew at every pin | Liberty's limits (320 ps) | top 269.2 ps at SS, tile 170.7 ps | sign-off |
| Clock slew at a register, TT | 60 ps | tile 24.2 ps, top 41.4 ps | sign-off |
| Flat timing across both routed levels, budgets from the written constraints | met in every corner and mode | met: setup +49.01 ps at SS, hold +4.57 ps at FF | `make flat-timing` |
| Setup and hold with coupling (router's coupling model), both levels and flat | met in every corner and mode | tile met: setup +34.0 ps at SS, hold +7.0 ps at FF; top and flat not met: setup -218.0 and -234.1 ps, hold -21.3 and -24.3 ps | `make crosstalk-timing` |
| Samples per clock per line read | >= 4 | 8.000 at `LINE_READS` = 1, with one line a request; 4 per clock for two-line requests | bench workload; interface specification, section 7.2 |
| Fill blocks per clock | >= 0.5 | 0.500 | bench workload |
| Request to result without contention | <= 9 cycles | 8; 9 for a two-line request, 10 behind another (contention) | bench workload, isolated, arbitration |
| Return-bus crossing | exactly 2 cycles | 2 | bench workload and return_bus |
| Die area of the top (locked outline) | <= 52,000 um2 | 67,045.9 um2 (open) | sign-off goals; attempts in runs 023 and 033 |
| Outline aspect | 1.52 to 1.68 | 204.714 x 327.510 um, 1.600 | sign-off goals |
| Tile utilization | 50% | 52.1% placed, spares included | tile floorplan check |
| Top utilization of the area left | 46% | 20.3% (open) | top floorplan check |
| Channels between tiles | <= 12 um | 11.856 um | top floorplan check |
| SLVT share | <= 28% | tile 6.6% placed; top 14.1% of the final netlist's cells (5,934 of 42,002) | floorplan check; final netlist |
| Routing layers | tile M1-M6, top M1-M7, M8 and M9 power | tile M2-M6, top M2-M7 | floorplan checks |
| Static IR drop | tile 0.6%, top 2.4% | tile 0.201%; top 1.442% (estimate: typical-only SRAM views) | sign-off |
| Mutants caught by the bench | all | top 100%, control 85%; tile 100%, control 95% | sign-off |
| Cells | 24,000 a tile, 17,000 top (estimates) | 9,294 a tile, 25,497 top at synthesis (99,711 in all, by the sign-off's count); 13,255 in the tile's and 42,002 in the top's final netlist (21 blocks besides), spares and ties included | synthesis; final netlists |
| Spare cells, ECO reach | about 1% of each level's cells; no logic cell over 20 um (tile) or 40 um (top) from a spare of each kind | tile 168 (1.22%), top 555 (1.32% of 42,002); farthest 17.4 um and 36.8 um | spare check |
| Hold cells at the top | a quarter of run 021's 8,329 (aim) | 3,592 in the final netlist, 3,325 of them on port inputs (3,197 in release 1.5) | `scripts/hold_cells.py` |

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

Closed at this release: the two port faults of run 046 (a header write
after a tail offer, a core reset during a control transfer), each with a
testbench check that fails on the RTL before the mend; the interface
specification's bounds for the end of a burst, the reload and the ERROR
window, and its credit rule as built. Closed at release 1.5 and kept:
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
- Crosstalk at the top: under the router's coupling model the top misses
  setup by 218.0 ps at SS and hold by 21.3 ps at FF, and the flat hierarchy
  by 234.1 and 24.3 ps (run 046; release 1.5: 164.8 and 22.9 ps, 206.1 and
  24.2 ps), so the crosstalk check of `make signoff` fails. The misses lie
  on port inputs, port outputs, internal paths and the paths into the tiles
  (run 045, section 5). Three attempts laid the top out with the model on
  (runs 036, 039 and 044); the third met the top's hold and read -50.3 ps of
  setup at SS, but the flat copy's hold at FF stayed at -32.3 ps on the fill
  inputs, whose hold time the model raises by about 30 ps in a beat band
  with no room for more delay cells. No fourth attempt follows. The
  sign-off models no coupling, and the router's blanket cures stay off (run
  028).
- Hold cells: 3,592 at the top against an aim of about 2,080; port inputs
  keep 3,325 of them (specification, section 8.6; run 046).
- The top's sign-off hold at FF is +3.96 ps, 0.04 ps under the +4.0 ps that
  release 1.5 set itself; sign-off's limit, with its 8 ps of hold
  uncertainty, is met, and no repair aims at sign-off's figure directly
  (run 046).
- REVISION still reads 0x01, so software cannot tell a release 1.6 die from
  a release 1.5 or 1.4 die by the ID register (interface specification,
  section 6.1.1).
- The port bounds of interface sections 6.3, 7.4, 7.5, 8 and 9.1 were
  derived from the RTL and swept in a scratch simulation that is not
  committed; the testbench checks the earliest rise of the readies after a
  core reset, not these upper bounds (run 046, section 3). A fabric reset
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

`make handoff SIGNOFF_RUN=046`, run after `make signoff` in the same
checkout, writes each level's views into `build/handoff/dss_tile` and
`build/handoff/dss_top`: the merged GDS, the abstract LEF, Liberty at SS, TT
and FF (each from a session with one corner), the gate-level netlist, the
SPEF (one extraction serves every corner, since the kit's rules hold one),
the SDC of the `func` and `shift` modes and the pin order file, with a
`MANIFEST.txt` that lists each file's size and checksum, the commit and the
sign-off run, and fails unless its 20 checks tie every view to the signed-
off database. The top's LEF gives its supply pins as the 20 VDD and 20 VSS
M9 straps under the bumps. At release 1.6 both manifests pass all 20 checks
(written at commit dd71022 from run 046's build, verdicts PASS for the tile
and OPEN for the top). No pin moved against release 1.5. The spare maps of
both levels are in the integration notes. Nothing built is
committed. The integration notes (`doc/integration.rst`) give the chip all
it needs to place and time the block.

## RTL freeze

The RTL was frozen at commit 4aa2ab4 with the outline 204.714 x 327.510 um
(67,045.9 um2, 1.600:1), which the top keeps. Eight changes followed, each
with its reason from a report, a review or a failing check: the fill
engine's false loops, `LINE_READS` = 1, the synchronized core reset, a beat
copy for each tile column, the reset bypass as library cells, the ID
register's revision field, and the two port faults of release 1.6
(`doc/plan.rst`, section 16). The tile's outline follows its area and is
64.800 x 54.000 um at `LINE_READS` = 1.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dss_pkg.sv` holds the sizes and field offsets |
| `tb/` | top-level testbench, tile testbench, reference model, four-state reset check, the simulator's own macro, clock-gate and cell models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout scripts: `lib/` shared procedures (the spare clusters in `spares.tcl`), `dss_tile/` and `dss_top/` stages, including the top's repair stage on the routed database (`eco.tcl`), the metal-only revision stage (`revision_eco.tcl`), block views (`abstract.tcl`) and hand-off constraints (`handoff.tcl`) |
| `eco/` | RTL changes of metal revisions, as patches that make applies to a copy of the RTL |
| `scripts/` | floorplan, spare and scan checks, scan shift simulation, flat timing, crosstalk timing and its flat layout, the top's hold cells by class, bumps, pictures, GDS merge, hand-off manifest |
| `signoff/` | sign-off configurations (the dry run's in `dss_top_eco.toml`), locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, integration notes |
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
tile's flow through global placement with its equivalence proof and
floorplan check, early sign-off of both levels, the floorplan check's failing
case, the four-state reset check with its failing case, the route tracer's
case and the spare check's case, and ends with a line `ci: N passed, N failed`.

Other targets: `make sim` (all testbench runs), `make gds-tile abstract-tile`,
`make gds-top abstract-top`, `make scan-shift-tile`, `make scan-shift-top`,
`make flat-timing`, `make crosstalk-timing`, `make check-spares-tile`,
`make check-spares-top`, `make pins`, `make handoff`, the revision dry run
(`make revision-eco-top revision-eco-signoff REVISION=02`, outside
`make signoff`),
and `make signoff` (`SIGNOFF_FLAGS=--record` adds the figures to
`runs/signoff.csv`), which rebuilds both levels to GDS, runs the sign-off
command on the tile and then the top, and runs the project's own checks,
the crosstalk check and its failing case among them.
