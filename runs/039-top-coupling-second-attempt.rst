=====================================================
039 The top under the coupling model, second attempt
=====================================================

Run 038's corrected paths put the top's misses under the coupling model on
data in the north strip: weak delay cells of the hold repair on the fill
inputs' wires, the fill engine's decode and prefix logic, unbuffered
broadcasts, and the SRAM pins' raised hold times. Long scan links and clock
nets carry none of it, so the scan order and the clock rules of run 036 were
not tried again. This run laid out the top with the coupled state in every
stage, on the coupled tile of commit b8a53c7 and with the port budgets set
per corner, and judged each trial at the clock stage and on global routes.
Each trial ran in a checkout of its own with 6 or 8 threads. The router
settings of trials E and F are ``tools/coupling_top_hooks.patch``; the flow
patches of trials G and H stand beside this record.

1 Trials
========

The figures are the flow's own under the model, in ps: at the clock stage on
placement estimates, and in the route stage on global routes before and
after its repair. The top's release flow on the same tile, timed plain,
reads +14.7 ps of setup and +6.7 ps of hold at FF at the clock stage with
3,180 hold cells, and -32.1 and -17.6 ps on global routes before the route
stage's repair.

=====  ====================================  ================  =============  ===============  ===========
Trial  Change                                Clock stage       Hold cells,    Global routes,   Overflow,
                                             setup SS / hold   clock stage    before / after   route stage
                                             FF                               repair           (tracks)
=====  ====================================  ================  =============  ===============  ===========
E      coupled state in every stage          -65.0 / -18.6     7,518          not run          not run
F      E, time at 20% of area for 1% of      -76.4 / -6.0      6,267          -234.8 / -235.7  5,792
       period, reachable ends closed, long                                    setup, -70.3 /
       late nets spaced on global routes                                      -68.9 hold
G      F, hold repaired with buffers in      -76.6 / -49.7     7,782          not run          not run
       place of delay cells
H      F, hold margins of 0 at the clock     -74.4 / 0.0       5,857          -250.9 / -387.8  5,868
       and route stages                                                       setup, -65.8 /
                                                                              -59.9 hold
=====  ====================================  ================  =============  ===============  ===========

* Trial E. The clock stage's hold repair ran out of room in the rows (no
  room for more hold cells, 51 ends left). The worst setup path ran from
  the core reset synchronizer to ``fill_ready`` (-65.0 ps), whose launch
  register is clocked 58 ps after the port budget's reference, and the fill
  inputs came next, through two delay cells on their way to the beat copies
  (``fill_data[84]``, -55.0 ps, 125 ps in the two cells at SS). The setup
  repair stopped with 20,479 um2 of the rows free, since further steps cost
  more area than its default price allowed.
* Trial F. A higher price for time and the closing of reachable ends did not
  shorten the worst path: ``fill_data[403]`` to ``beat_copy[973]`` (-76.4
  ps) still passes ``hold108086``, an HB1xp67 that drives two fill-input
  loads and takes 205 ps at SS. The route stage read -234.8 ps on global
  routes with 5,792 tracks of overflow, and its repair added 5,997 hold
  cells without gain; it was stopped in detailed routing.
* Trial G. Buffers in place of delay cells needed more cells for the same
  delay, and the rows were full where 1,413 hold fixes wanted them: hold at
  FF ended at -49.7 ps with 7,782 cells.
* Trial H. With the hold margins at 0 (the model's slack already holds what
  the neighbours take) hold closed at the clock stage with 5,857 cells, but
  setup did not: the prefix paths from ``u_fill.u_finish.queue_tag[0]`` to
  ``row_base`` (-74.4 ps, 28 stages) launch 63 ps after they capture. On
  global routes the line bus registers to the tiles (``line_bus[190]`` to
  tile 2, -239.3 ps) led, and the repair took setup to -387.8 ps with
  11,066 more hold cells. It was stopped in detailed routing.

2 Cause
=======

Under the model the top needs 5,900 to 7,800 hold cells at the clock stage
where its release flow needs 3,180, and they crowd the north strip's rows
round the fill-input registers and the fill engine. The delay cells among
them then drive wires that the model slows several times over at SS, and the
fill engine's decode and prefix logic, also in the north strip, misses by 60
to 80 ps. On global routes the coupled repairs double the overflow of the
release flow (5,800 against 3,368 tracks), and the line bus along the spine
and the broadcasts to the tiles lose another 150 ps. Closing the top needs
room in the north strip for the hold repair and the fill engine, repeaters
on the line bus along the spine, and clock arrivals skewed for the prefix
paths: a change of floorplan and clock plan, not of repair settings.

3 Outcome
=========

The top does not close under the model; its best figures are those of trial
F at the clock stage (-76.4 ps setup, -6.0 ps hold at FF) and on global
routes (-234.8 and -70.3 ps). Release 1.3 therefore takes the coupled tile
of commit b8a53c7 with the top laid out by its release flow (run 040).

4 Not checked
=============

No trial reached a routed database, so no extracted, sign-off, flat or power
figure exists for them. Each trial ran once, with one placement seed.
