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

**Status: both levels signed off.** The tile and the top each give SIGNOFF
PASS from the whole sign-off command on their routed GDS (tile: run 014; top:
run 021). The top's utilization target is missed and stays open (below). The
figures come from the layouts built by commit 920b17c (later commits change
documents, checks and the pin order script only) and from the runs named in
each row (run table in `runs/runs.rst`).

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps | 943 ps | tile +41.4 ps, top +12.8 ps | tile sign-off (run 014); top sign-off (run 021) |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +8.4 ps, top +8.0 ps | tile sign-off (run 014); top sign-off (run 021) |
| Samples per clock per line read | >= 4 | 8.000 at `LINE_READS` = 1, with one line a request; 4 per clock for two-line requests | bench workload; interface specification, section 7.2 |
| Fill blocks per clock | >= 0.5 | 0.500 | bench workload |
| Request to result without contention | <= 9 cycles | 8; 9 for a two-line request, 10 behind another (contention) | bench workload, isolated, arbitration |
| Return-bus crossing | exactly 2 cycles | 2 | bench workload |
| Tile utilization | 50% | 51.2% placed | tile floorplan check (run 014) |
| Top utilization of the area left | 46% | 19.8% (open) | top floorplan check (run 021) |
| Outline | about 1.6:1, fixed at RTL freeze | 204.714 x 327.510 um, 1.600 (frozen) | top floorplan check (run 021) |
| Channels between tiles | <= 12 um | 11.856 um | top floorplan check (run 021) |
| SLVT share | <= 28% | tile 5.8% placed; top 11.8% of the final netlist's cells | tile floorplan check; top final netlist (run 021) |
| Routing layers | tile M1-M6, top M1-M7, M8 and M9 power | tile M2-M6, top M2-M7 | floorplan checks |
| Static IR drop | tile 0.6%, top 2.4% | tile 0.134%; top 1.47% (estimate: typical-only SRAM views) | tile sign-off; top sign-off (run 021) |
| Cells | 24,000 a tile, 17,000 top (estimates) | 9,294 a tile, 25,539 top at synthesis (99,748 in all); 152,583 in the final netlists (8 x 13,219 + 46,831, without taps and fill) | synthesis; final netlists |

## RTL freeze

The RTL was frozen at commit 4aa2ab4 with the outline 204.714 x 327.510 um
(67,045.9 um2, 1.600:1), which the top keeps. Five changes followed, each
with its reason from a report or a failing check: the fill engine's false
loops, `LINE_READS` = 1, the synchronized core reset, a beat copy for each
tile column, and the reset bypass as library cells (`doc/plan.rst`, section
16). The tile's outline follows its area and is 64.800 x 54.000 um at
`LINE_READS` = 1.

## Open items

The sign-off command passes both levels. The one target that the project's own
checks leave open stands in `signoff/pending` with its figure and cause; the
rest below are known weaknesses and estimates.

- Top utilization is 19.8% of the area left by tiles, macros and halos against
  46% (run 021). The frozen outline holds the bank columns with their wire
  gaps, the header store beside them and the strips that the wiring needs; at
  1.6:1 a 46% die would be about 180 x 289 um, and the gapped column alone is
  285 um high.
- At `LINE_READS` = 1 a request whose quads name two different lines reads
  twice: 9 cycles alone, 10 behind another such request, which counts as
  contention; a stream of them runs at 4 samples per clock. A `req_ready`
  taken from the line compare of the request being transferred would keep each
  at 9; it is not built.
- The design has 99,748 cells at synthesis in all (152,583 placed with repair,
  hold and clock cells) against the requirements' estimate of 209,000.
  `LINE_READS` = 1 was needed for the top to route (plan, section 13).
- Four top mutants survive that no legal stimulus shows at the ports: a
  scan-mode test enable of a clock gate, a reload of the decoded delta flag
  that holds the same value, a cut tag loaded while its valid is low, and the
  accept term of a stray beat whose state is never read. Each reason is worked
  from the interface specification.
- Timing, power and drop figures that involve the SRAMs rest on their
  typical-only views and are estimates; ASAP7 has no LVS deck, so LVS traces
  metal to the cells' pins.
- No run exercises a change of the clear value while a burst is open.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dss_pkg.sv` holds the sizes and field offsets |
| `tb/` | top-level testbench, tile testbench, reference model, four-state reset check, the simulator's own macro, clock-gate and cell models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout scripts: `lib/` shared procedures, `dss_tile/` and `dss_top/` stages, including the top's repair stage on the routed database (`eco.tcl`) and hand-off views (`abstract.tcl`) |
| `scripts/` | floorplan and scan checks, scan shift simulation, flat timing, bumps, pictures, GDS merge |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, integration notes |
| `runs/` | run table, run records and the sign-off record (`signoff.csv`) |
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
`make gds-top abstract-top` (the top's GDS, LEF and Liberty at SS, TT and FF;
its netlist, SPEF and constraints are `build/dss_top/6_final.v`,
`build/dss_top/6_final.spef` and `constraints/`), `make scan-shift-tile`,
`make scan-shift-top`, `make flat-timing`, and `make signoff`, which rebuilds
both levels to GDS, runs the sign-off command on the tile and then the top,
and runs the project's own checks.
