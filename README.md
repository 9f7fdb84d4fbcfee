# Birr-DSS

Birr-DSS is the compressed-depth shadow sampler of a phone GPU's texture
processor. It decodes 8x8 blocks of 24-bit UNORM depth into line banks during
fills and answers shadow-compare sample requests from them, eight samples per
clock, each the sum of the passing bilinear weights as an exact FP32. It is
hardened on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as eight identical
tiles (`dss_tile`) under one top (`dss_top`) with 13 SRAM macros, and it also
carries the texture filter's 512-bit return bus across the die in exactly two
cycles.

<img src="doc/figures/dss_top.png" alt="Placed top: eight tiles beside the back-to-back bank columns" width="260">

**Status: not signed off.** The tile is signed off (SIGNOFF PASS at commit
9557347, `runs/012-tile-signoff-pass.rst`). The top has been placed, given its
clock tree and routed twice, but detailed routing stopped with router
violations (runs 009 and 010), so the top has no GDS and is not signed off. The figures below
come from the commits and runs named in each row.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 28 ps | 943 ps | tile +49.5 ps routed; top +28.7 ps after its clock tree, -104.0 ps at global route after it | tile sign-off; runs 008, 009 |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +8.2 ps routed; top +1.6 ps at global route | tile sign-off at commit 9557347; run 009 |
| Samples per clock per line read | >= 4 | 8.000 at `LINE_READS` = 2 | bench workload, commit 4aa2ab4 |
| Fill blocks per clock | >= 0.5 | 0.500 | bench workload, commit 4aa2ab4 |
| Request to result without contention | <= 9 cycles | 8 | bench workload, commit 4aa2ab4 |
| Return-bus crossing | exactly 2 cycles | 2 | bench workload, commit 4aa2ab4 |
| Tile utilization | 50% | 51.1% placed (cells after the scan swap); 61.3% of the core after routing with port and hold buffers | floorplan check, run 006 |
| Top utilization of the area left | 46% | 23.4% (open) | run 009, floorplan study (run 011) |
| Outline | about 1.6:1 | 204.714 x 327.510 um, 1.600 | top floorplan |
| Channels between tiles | <= 12 um | 11.928 um | top floorplan |
| SLVT share | <= 28% | tile 4.6% routed; top 9.3% placed | run 006; top placement (build `3_place.v`, commit 4aa2ab4) |
| Routing layers | tile M1-M6, top M1-M7 | tile M2-M6 | run 006 |
| Static IR drop | tile 0.6%, top 2.4% | tile 0.156%; top 1.79% VDD, 1.56% VSS on the unclosed route (estimate: typical-only SRAM views) | tile sign-off; top sign-off on run 009 |
| Cells | 24,000 a tile, 17,000 top (estimates) | 9,689 a tile, 22,365 top at synthesis | synthesis |

## RTL freeze

The RTL is frozen at commit 4aa2ab4. The frozen outline is 204.714 x
327.510 um (67,045.9 um2, 1.600:1) for the top and 65.664 x 55.080 um for
each tile; its derivation is in section 16 of `doc/plan.rst`. Later RTL
changes need a reason from a report, a review or a failing test.

## Open items

Every failing sign-off item stands in `signoff/pending` with its figure and
cause. In short:

- The top's detailed routing stops after its first pass with about 320,000
  to 370,000 violations, signal shorts across the logic strips beside the
  spine (runs 009 and 010), so its parasitics, slack, electrical, routing,
  DRC and LVS items are open. The strips lack tracks for the line bus; the
  next floorplan gives each strip its own line-bus trunk and runs the trunks
  of the fill beat and the line bus on M7 over the tiles.
- The top's sign-off `rtl` check found loops that stood in the RTL only; the
  RTL has since been changed (commit 1973734) and the top not rebuilt.
- The reset crossing check reads the reset synchronizer's asynchronous
  clear as reaching the synchronous resets.
- Top utilization is 23.4% against 46%. The die height is set by the set 0
  macro column, and three compact outlines at 1.6:1 overflowed global route
  by more than 100,000 tracks (run 011).
- The design has about 100,000 cells against the requirements' estimate of
  209,000. `LINE_READS` = 2 is the largest value allowed and comes nearest.
- No run exercises a change of the clear value while a burst is open.
- Hand-off: the tile's GDS, LEF and Liberty at SS, TT and FF are built
  (`make gds-tile abstract-tile`); the top's views and the pin order files
  for chip integration are not built yet.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `dss_pkg.sv` holds the sizes and field offsets |
| `tb/` | top-level testbench, reference model, four-state reset check, the simulator's own macro and clock-gate models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout scripts: `lib/` shared procedures, `dss_tile/` and `dss_top/` stages |
| `scripts/` | floorplan and scan checks, scan shift simulation, flat timing, bumps, pictures, GDS merge |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool; its README lists versions and which tool runs each step |

## Building and testing

The sign-off command `signoff` is required; only SIGNOFF PASS signs a level
off. The synthesis, layout, simulation and equivalence tools are reached
through `tools/tools.mk`. `build/` may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock check, the RTL function checks of both levels with coverage
and mutants (`signoff run --only lock,design,bench,coverage,mutants`), the tile's flow through
global placement with its equivalence proof and floorplan check, early
sign-off of both levels, the floorplan check's failing case and the
four-state reset check with its failing case, and ends with a line
`ci: N passed, N failed`.

Other targets: `make sim` (all testbench runs in the simulator),
`make gds-tile`, `make place-top`, `make route-top`, `make scan-shift-tile`,
`make scan-shift-top`, `make flat-timing`, and `make signoff`, which rebuilds
both levels to GDS, runs the sign-off command on the tile and then the top,
and runs the project's own checks.
