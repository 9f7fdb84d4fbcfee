========================================
012 Tile sign-off pass at commit 9557347
========================================

The whole sign-off command ran on the routed tile of run 006 with the
RTL and testbench of commit 9557347: the top's reset masking of the port
handshakes, the fill engine's base capture and the tile's own
testbench as an extra bench. The layout, netlists and views were those of
run 006. The run gave SIGNOFF PASS, the first at this level, and its
figures were written to ``runs/signoff.csv``.

The summary lines of the report are listed below.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  rtl          6 of 6 items passed
         note: not a full proof: 208 of 7247 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed
         note: lines: 100.0% ... branches: 100.0%
   PASS  bench        12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants
         note: control: 65.0% by the design's own bench alone, which is what binds at a release
         note: survivor 108 (control): rst_n stuck at 1 ... in the logic of funnel_tag
   PASS  drc          3 of 3 items passed
         note: the deck ran on 36 of the die's 42 windows
         note: 15250 markers lie in 11 rules that stock blocks break too, and are not judged
   figures: synth_cells=9689 die_area_um2=3616.8 cell_area_um2=2044.1 power_mw=2.6423
            setup_slack_ns=0.049486 hold_slack_ns=0.008158
   SIGNOFF PASS dss_tile: 26 passed; not applicable: frozen, macros, antenna,
            rebuilt, levels, goals, faults, record

Two notes stay open for a release. The control mutants reach the bar only
with the tile's own testbench; the top-level bench alone catches 65%, and
a release counts the design's own bench only. Survivor 108 changes
``delta_tag`` only while ``delta_valid`` is low, where the interface
leaves it undefined, so no legal stimulus shows it.
