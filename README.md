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

## Release 1.2

Release 1.2 is commit b6ce21a. Its layouts and sign-off come from run 034,
one `make signoff` from a clean checkout of commit 9759e5c, the last commit
that any layout or sign-off input of the release reads; the commits between
change documents, run records, the wording of the pending list, the router
settings kept beside the hooks for run 033 and the top's abstract script,
which writes a hand-off view only. The commits after the release record its
name and hand-off, and add the crosstalk check to `make signoff` with its
run records (runs 035 to 037). None of them changes the layouts: `make
signoff` from a clean checkout of commit 0e3edc0 rebuilt them byte for byte
with the same verdicts, the crosstalk check its only failed step (run 037).
Earlier releases are commit 6451414 (release 1.1) and commit 66a3c6f
(release 1.0). Releases are named by commit, since a clone of the
repository holds no tags. **The top is not signed off**: the sign-off
command gives OPEN for it, not PASS, on the die-area goal alone.

- `dss_tile`: **SIGNOFF PASS** (26 passed).
- `dss_top`: **SIGNOFF OPEN** in run 034 (28 passed; open: goals). Every check
  passes; the only open item is the locked goal `die_area_um2` (at most
  52,000 um2), in `signoff/pending`. The top stays in the outline fixed at RTL
  freeze (67,045.9 um2). Four portrait arrangements at the locked outline
  overflowed global route by 135,761 to 253,395 tracks (run 023), and a fifth,
  landscape arrangement with the tiles in two rows around a row of banks by
  48,387 tracks at best, against 968 in the frozen outline (run 033,
  specification, section 10.7).
- The design is release 1.1's: run 034 rebuilt the same layouts, and its
  figures below equal run 032's. The top's abstract now gives its supply pins
  as the M9 straps under the bumps, where the chip connects to them.
- The project's own checks of the same run pass: floorplan checks of both
  levels (the top's utilization open at 20.0% against 46%), scan shift through
  every chain, the four-state reset check, and flat timing across the routed
  hierarchy in every corner and mode.
- **Timing with coupling is not met.** Under the router's coupling model the
  release misses setup by 14.8 ps in the tile, 195.4 ps at the top and
  193.6 ps flat, and hold by 3.5, 42.7 and 42.5 ps (run 035). Repairing with
  the model on closed the tile but not the top (run 036), so the release
  keeps its signed-off layouts, and `make signoff` ends with
  `signoff: 9 passed, 1 failed`, the crosstalk check failed (run 037).

## Targets and measured results

The figures are those of run 034 unless a row names another source (run
table in `runs/runs.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps | 943 ps | tile +41.4 ps, top +42.9 ps | sign-off |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +8.4 ps, top +4.0 ps | sign-off |
| Port registers' skew from their mean, every corner | sign-off's rule: 5% of the period (47.15 ps) | 33.6 ps at SS, 32.5 at TT, 31.8 at FF | sign-off |
| Slew at every pin | Liberty's limits (320 ps) | 270 ps at SS | sign-off |
| Flat timing across both routed levels | met in every corner and mode | setup +38.33 ps at SS, hold +0.83 ps at FF | `make flat-timing` |
| Setup and hold with coupling (router's coupling model), both levels and flat | met in every corner and mode | not met: setup at SS tile -14.8 ps, top -195.4 ps, flat -193.6 ps; hold at FF -3.5, -42.7 and -42.5 ps | `make crosstalk-timing`, run 035 |
| Samples per clock per line read | >= 4 | 8.000 at `LINE_READS` = 1, with one line a request; 4 per clock for two-line requests | bench workload; interface specification, section 7.2 |
| Fill blocks per clock | >= 0.5 | 0.500 | bench workload |
| Request to result without contention | <= 9 cycles | 8; 9 for a two-line request, 10 behind another (contention) | bench workload, isolated, arbitration |
| Return-bus crossing | exactly 2 cycles | 2 | bench workload and return_bus |
| Die area of the top (locked outline) | <= 52,000 um2 | 67,045.9 um2 (open) | sign-off goals; attempts in runs 023 and 033 |
| Outline aspect | 1.52 to 1.68 | 204.714 x 327.510 um, 1.600 | sign-off goals |
| Tile utilization | 50% | 51.2% placed | tile floorplan check |
| Top utilization of the area left | 46% | 20.0% (open) | top floorplan check |
| Channels between tiles | <= 12 um | 11.856 um | top floorplan check |
| SLVT share | <= 28% | tile 5.8% placed; top 13.0% of the final netlist's cells | floorplan check; final netlist |
| Routing layers | tile M1-M6, top M1-M7, M8 and M9 power | tile M2-M6, top M2-M7 | floorplan checks |
| Static IR drop | tile 0.6%, top 2.4% | tile 0.134%; top 1.44% (estimate: typical-only SRAM views) | sign-off |
| Mutants caught by the bench | all | top 100% (30 of 30), control 85%; tile 100%, control 95% | sign-off |
| Cells | 24,000 a tile, 17,000 top (estimates) | 9,294 a tile, 25,518 top at synthesis (99,748 in all, by the sign-off's count); 44,665 in the top's final netlist | synthesis; final netlist |
| Hold cells at the top | a quarter of run 021's 8,329 (aim) | 7,374 inserted (3,383 at the clock stage, 3,985 at the route stage, 6 at repair; 5,996 in run 030) | flow logs |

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

Closed at this release: the top's abstract gives its supply pins on the M9
bump straps, and each release is named by its commit. Closed at release
1.1 and kept: every check of the top's sign-off passes, the port skew and
port-buffer slew that failed release 1.0 included (runs 031 and 032); the
top's clock gates and SRAM clock pins are hung by arrival
(specification, section 8.6), the scan pins stand beside the tile rows of
their chains, the repair stage on the routed top repairs slew, load, setup,
hold, port skew and router faults in rounds, the bench catches every legal
mutant, the clear-value change in a burst and the first-cycle accesses after
each reset are tested, and the hand-off is built by `make handoff`.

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
- Hold cells: 7,374 against an aim of about 2,080; port paths keep most of
  them, and the straight port wires of release 1.1 gave 1,378 more than
  release 1.0's 5,996 (specification, section 8.6; runs 022, 027 and 031).
- Flat hold at FF is +0.83 ps, on the `res_data` outputs against their zero
  minimum output delay: the thinnest margin of the release.
- Crosstalk: the sign-off models no coupling, and under the router's
  coupling model the release misses setup and hold at both levels and flat
  (run 035; specification, section 17). With the model on in every layout
  stage the tile met it (+33.2 ps setup, +5.8 ps hold, 317 more cells), but
  the top's four trials did not: the repairs added 4,600 to 5,800 hold cells
  at the clock stage alone and left setup 92 ps short or worse (run 036).
  The misses lie on port paths with long hold-cell wires, register outputs
  with scan links of several millimetres, the broadcasts over the tiles, the
  return bus and the banks' hold. The router's blanket cures stay off (run
  028). On the router's extraction with the fast corner alone the top's
  plain hold is -2.7 ps on `res_data`, where the sign-off reads +4.0 ps.
- At `LINE_READS` = 1 a request whose quads name two different lines reads
  twice: 9 cycles alone, 10 behind another such request, which counts as
  contention; a stream of them runs at 4 samples per clock.
- The design has 99,748 cells at synthesis against the requirements'
  estimate of 209,000; `LINE_READS` = 1 was needed for the top to route.
- Three of the sign-off's 20 control mutants of the top survive that no
  legal stimulus reaches (a reload of the decoded delta flag with the same
  value, a cut tag loaded while its valid is low, the accept term of a stray
  beat).
- Timing, power and drop figures that involve the SRAMs rest on their
  typical-only views and are estimates; ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.

## Hand-off

`make handoff SIGNOFF_RUN=034`, run after `make signoff` in the same
checkout, writes each level's views into `build/handoff/dss_tile` and
`build/handoff/dss_top`: the merged GDS, the abstract LEF, Liberty at SS, TT
and FF (each from a session with one corner), the gate-level netlist, the
SPEF (one extraction serves every corner, since the kit's rules hold one),
the SDC of the `func` and `shift` modes and the pin order file, with a
`MANIFEST.txt` that lists each file's size and checksum, the commit and the
sign-off run, and fails unless its 20 checks tie every view to the signed-
off database. The top's LEF gives its supply pins as the 20 VDD and 20 VSS
M9 straps under the bumps. At release 1.2 both manifests pass all 20 checks
(written at commit b6ce21a from run 034's build, verdicts PASS for the tile
and OPEN for the top). Nothing built is committed. The integration notes
(`doc/integration.rst`) give the chip all it needs to place and time the
block.

## RTL freeze

The RTL was frozen at commit 4aa2ab4 with the outline 204.714 x 327.510 um
(67,045.9 um2, 1.600:1), which the top keeps. Five changes followed, each
with its reason from a report or a failing check: the fill engine's false
loops, `LINE_READS` = 1, the synchronized core reset, a beat copy for each
tile column, and the reset bypass as library cells (`doc/plan.rst`, section
16). The tile's outline follows its area and is 64.800 x 54.000 um at
`LINE_READS` = 1.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dss_pkg.sv` holds the sizes and field offsets |
| `tb/` | top-level testbench, tile testbench, reference model, four-state reset check, the simulator's own macro, clock-gate and cell models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout scripts: `lib/` shared procedures, `dss_tile/` and `dss_top/` stages, including the top's repair stage on the routed database (`eco.tcl`), block views (`abstract.tcl`) and hand-off constraints (`handoff.tcl`) |
| `scripts/` | floorplan and scan checks, scan shift simulation, flat timing, crosstalk timing and its flat layout, bumps, pictures, GDS merge, hand-off manifest |
| `signoff/` | sign-off configurations, locked limits, pending items |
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
case and the four-state reset check with its failing case, and ends with a
line `ci: N passed, N failed`.

Other targets: `make sim` (all testbench runs), `make gds-tile abstract-tile`,
`make gds-top abstract-top`, `make scan-shift-tile`, `make scan-shift-top`,
`make flat-timing`, `make crosstalk-timing`, `make pins`, `make handoff`,
and `make signoff` (`SIGNOFF_FLAGS=--record` adds the figures to
`runs/signoff.csv`), which rebuilds both levels to GDS, runs the sign-off
command on the tile and then the top, and runs the project's own checks,
the crosstalk check and its failing case among them.
