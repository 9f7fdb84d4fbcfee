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

## Release 1.3

Release 1.3 is commit f5d1930. Its layouts and sign-off come from run 040,
one `make signoff` from a clean checkout of commit 4f95ca4. The two commits
after it mend the crosstalk check's failing case and the hand-off's reading
of its written constraints; both levels rebuilt at commit f5d1930 equal run
040's byte for byte, and the hand-off was written there. Later commits
change documents, run records, the pictures, the sign-off record and, in one
refactor, the route tracer, whose case and wire sums are unchanged. The
tile is laid out under the router's coupling model and meets it at every
corner; the top is laid out as before, on the new tile, and does not. Two
corrections of the flow came with it: port budgets are set per corner in
sessions with several corners, and a clock net takes at most 16 port-register
moves in a repair round (specification, section 8.6). Earlier releases are
commit b6ce21a (release 1.2), commit 6451414 (release 1.1) and commit 66a3c6f
(release 1.0). Releases are named by commit, since a clone of the repository
holds no tags. **The top is not signed off**: the sign-off command gives OPEN
for it, not PASS, on the die-area goal alone.

- `dss_tile`: **SIGNOFF PASS** (26 passed).
- `dss_top`: **SIGNOFF OPEN** in run 040 (28 passed; open: goals). Every
  check passes; the only open item is the locked goal `die_area_um2` (at most
  52,000 um2), in `signoff/pending`. The top stays in the outline fixed at RTL
  freeze (67,045.9 um2). Four portrait arrangements at the locked outline
  overflowed global route by 135,761 to 253,395 tracks (run 023), and a fifth,
  landscape arrangement with the tiles in two rows around a row of banks by
  48,387 tracks at best, against 968 in the frozen outline (run 033,
  specification, section 10.7).
- **Timing with coupling is met in the tile only.** Under the router's
  coupling model the tile meets setup by 37.5 ps and hold by 8.4 ps, where
  release 1.2 missed by 14.0 and 2.8 ps; the top misses setup by 172.8 ps and
  hold by 30.2 ps, and the flat hierarchy by 199.4 and 32.5 ps (run 040; run
  038 gives release 1.2 measured again). The top's second attempt under the
  model did not close (run 039), so `make signoff` ends with the crosstalk
  check failed (`signoff: 7 passed, 3 failed` in run 040: the crosstalk check,
  flat timing and the crosstalk check's failing case, which found no hold
  buffer on the new tile's worst hold path; the case was mended after the
  run and then passed on the same build).
- The project's own checks of run 040: both floorplan checks pass (the
  top's utilization open at 20.0% against 46%), and so do scan shift through
  every chain and the four-state reset check. Flat timing fails hold at FF
  by 4.72 ps (open items below).

## Targets and measured results

The figures are those of run 040 unless a row names another source (run
table in `runs/runs.rst`, sign-off figures in `runs/signoff.csv`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps | 943 ps | tile +77.8 ps, top +55.5 ps | sign-off |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +9.9 ps, top +0.4 ps | sign-off |
| Port registers' skew from their mean, every corner | sign-off's rule: 5% of the period (47.15 ps) | 29.7 ps at SS, 21.9 at TT, 18.2 at FF | sign-off |
| Slew at every pin | Liberty's limits (320 ps) | 275 ps at SS | sign-off |
| Clock slew at a register, TT | 60 ps | tile 24.8 ps, top 45.2 ps | sign-off |
| Flat timing across both routed levels | met in every corner and mode | not met: setup +55.02 ps at SS, hold -4.72 ps at FF on fill and request inputs (51.1 ps in all) | `make flat-timing` |
| Setup and hold with coupling (router's coupling model), both levels and flat | met in every corner and mode | tile met: setup +37.5 ps at SS, hold +8.4 ps at FF; top and flat not met: setup -172.8 and -199.4 ps, hold -30.2 and -32.5 ps | `make crosstalk-timing` |
| Samples per clock per line read | >= 4 | 8.000 at `LINE_READS` = 1, with one line a request; 4 per clock for two-line requests | bench workload; interface specification, section 7.2 |
| Fill blocks per clock | >= 0.5 | 0.500 | bench workload |
| Request to result without contention | <= 9 cycles | 8; 9 for a two-line request, 10 behind another (contention) | bench workload, isolated, arbitration |
| Return-bus crossing | exactly 2 cycles | 2 | bench workload and return_bus |
| Die area of the top (locked outline) | <= 52,000 um2 | 67,045.9 um2 (open) | sign-off goals; attempts in runs 023 and 033 |
| Outline aspect | 1.52 to 1.68 | 204.714 x 327.510 um, 1.600 | sign-off goals |
| Tile utilization | 50% | 51.4% placed | tile floorplan check |
| Top utilization of the area left | 46% | 20.0% (open) | top floorplan check |
| Channels between tiles | <= 12 um | 11.856 um | top floorplan check |
| SLVT share | <= 28% | tile 6.4% placed; top 12.1% of the final netlist's cells | floorplan check; final netlist |
| Routing layers | tile M1-M6, top M1-M7, M8 and M9 power | tile M2-M6, top M2-M7 | floorplan checks |
| Static IR drop | tile 0.6%, top 2.4% | tile 0.237%; top 1.44% (estimate: typical-only SRAM views) | sign-off |
| Mutants caught by the bench | all | top 100%, control 85%; tile 100%, control 95% | sign-off |
| Cells | 24,000 a tile, 17,000 top (estimates) | 9,294 a tile, 25,491 top at synthesis (99,721 in all, by the sign-off's count); 13,773 in the tile's and 42,217 in the top's final netlist | synthesis; final netlists |
| Hold cells at the top | a quarter of run 021's 8,329 (aim) | 5,615 inserted (3,180 at the clock stage, 2,299 at the route stage, 136 at repair; 7,374 in release 1.2) | flow logs |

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

Closed at this release: the tile meets timing under the router's coupling
model at every corner (runs 036 and 040); the route tracer of the crosstalk
check reads the DEF's wiring right, and its sums equal the sign-off's wire
length (run 038); the port budgets' reference register is picked per
corner and on extracted wires, as sign-off picks it (run 038); the top's
port-register repair no longer stacks registers on one clock net (run 040).
Closed at earlier releases and kept: every check of the top's sign-off
passes, the top's abstract gives its supply pins on the M9 bump straps, the
clock gates and SRAM clock pins are hung by arrival (specification, section
8.6), the repair stage on the routed top repairs slew, load, setup, hold,
port skew and router faults in rounds, the bench catches every legal mutant,
and the hand-off is built by `make handoff`.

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
  setup by 172.8 ps at SS and hold by 30.2 ps at FF, and the flat hierarchy
  by 199.4 and 32.5 ps (run 040), so the crosstalk check of `make signoff`
  fails. The misses lie on data in the north strip: delay cells of the hold
  repair on the fill inputs' wires, the request and cut registers' broadcasts,
  the fill engine's decode and row-base prefix logic, the line bus along the
  spine, and the hold times that the model raises at the SRAM pins (runs 038
  and 039). Laid out with the model on, the top reached -76.4 ps of setup and
  -6.0 ps of hold at the clock stage at best, with its hold cells filling the
  north strip (run 039); closing it needs more room in the north strip,
  repeaters on the line bus and skewed clocks for the prefix paths. The
  sign-off models no coupling, and the router's blanket cures stay off (run
  028).
- Hold cells: 5,615 at the top against an aim of about 2,080; port paths keep
  most of them (specification, section 8.6).
- Flat timing across both routed levels misses hold at FF by 4.72 ps on fill
  and request inputs (`fill_data[291]` to `beat_copy[803]` the worst, 51.1 ps
  in all), so `make flat-timing` fails. The sign-off reads the same path at
  +0.4 ps, the thinnest margin of the release (release 1.2: +4.0 ps). The
  flat check takes its port budgets' reference register among the tiles'
  registers too, which the top's own sign-off leaves out.
- The top's clock tree is one level deeper than release 1.2's and reaches its
  registers about 55 ps later at SS (447 against 392 ps on the clock stage's
  estimates); the cause was not analysed, and the Liberty views give the new
  insertion.
- At `LINE_READS` = 1 a request whose quads name two different lines reads
  twice: 9 cycles alone, 10 behind another such request, which counts as
  contention; a stream of them runs at 4 samples per clock.
- The design has 99,721 cells at synthesis against the requirements'
  estimate of 209,000; `LINE_READS` = 1 was needed for the top to route.
- Three of the sign-off's 20 control mutants of the top survive that no
  legal stimulus reaches (a reload of the decoded delta flag with the same
  value, a cut tag loaded while its valid is low, the accept term of a stray
  beat).
- Timing, power and drop figures that involve the SRAMs rest on their
  typical-only views and are estimates; ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.

## Hand-off

`make handoff SIGNOFF_RUN=040`, run after `make signoff` in the same
checkout, writes each level's views into `build/handoff/dss_tile` and
`build/handoff/dss_top`: the merged GDS, the abstract LEF, Liberty at SS, TT
and FF (each from a session with one corner), the gate-level netlist, the
SPEF (one extraction serves every corner, since the kit's rules hold one),
the SDC of the `func` and `shift` modes and the pin order file, with a
`MANIFEST.txt` that lists each file's size and checksum, the commit and the
sign-off run, and fails unless its 20 checks tie every view to the signed-
off database. The top's LEF gives its supply pins as the 20 VDD and 20 VSS
M9 straps under the bumps. At release 1.3 both manifests pass all 20 checks (written at commit
f5d1930 from run 040's build, verdicts PASS for the tile and OPEN for the
top). The top's pins keep
their edges and bands but moved against release 1.2 (by 1.8 um in the
median and 74.4 um at most), since the top was synthesized against the new
tile's views. Nothing built is committed. The integration notes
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
case, the four-state reset check with its failing case and the route
tracer's case, and ends with a line `ci: N passed, N failed`.

Other targets: `make sim` (all testbench runs), `make gds-tile abstract-tile`,
`make gds-top abstract-top`, `make scan-shift-tile`, `make scan-shift-top`,
`make flat-timing`, `make crosstalk-timing`, `make pins`, `make handoff`,
and `make signoff` (`SIGNOFF_FLAGS=--record` adds the figures to
`runs/signoff.csv`), which rebuilds both levels to GDS, runs the sign-off
command on the tile and then the top, and runs the project's own checks,
the crosstalk check and its failing case among them.
