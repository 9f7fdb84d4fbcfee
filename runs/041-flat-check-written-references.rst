=====================================================
041 Flat checks on the written constraints' registers
=====================================================

The flat timing check and the flat session of the crosstalk check read the
top's constraint files with the flat hierarchy linked, so the port budgets'
reference register (the register nearest the mean clock arrival) was picked
among every register of the flat hierarchy, the tiles' 18,640 included. The
top's sign-off picks it among the top's own registers, and the chip is given
the top's written constraints, which name their registers: the slow corner's
for the -max budgets and the fast corner's for the -min budgets. Release
1.3's flat check therefore failed hold at FF by 4.72 ps on a path that the
top's sign-off reads at +0.44 ps (run 040).

1 The rule
==========

The flat checks now count the budgets from the registers that the top's
written constraints of the mode name, at every corner: they hold the block
to the budgets that its hand-off gives the chip. The written constraints are
made from the routed top by the hand-off's own writing session
(``flow/dss_top/handoff.tcl``) into ``build/dss_top/written``, redone when
the top's layout, constraints or flow change. The reader
(``written_references`` in ``flow/lib/design.tcl``) refuses a file in which
no budget names a register, a budget line that it cannot read, and two
registers for one clock and side; it was seen to refuse each of the three
(the plain constraint file, a file with two ``hclk`` -min registers, and a
line without ``-clock``). Picking the register among the top's own registers
at each corner, as the sign-off does, was the other choice; it was not taken
because the chip's timing counts from the written registers, whose corner
does not follow the corner timed.

On release 1.3 the written constraints name, for ``clk``,
``u_result.g_entry[6].data[249]`` (-max, SS) and
``u_return_bus.u_group2.out_data[77]`` (-min, FF); for ``hclk``,
``u_regs.u_status.block_count[20]`` and ``u_regs.u_ahb.clear_value[20]``.

2 Release 1.3 before and after
==============================

``make flat-timing`` on release 1.3's layouts (run 040's build and sign-off
parasitics, unchanged), before with run 040's check and after with commit
f2e3286's. Worst slack in ps; the boundary columns are the worst paths
through the tiles' input and output pins.

=======  =====  ======  ===============  ===============  ===============
Corner   Mode   Check   Worst            Into the tiles   Out of the tiles
                        before / after   before / after   before / after
=======  =====  ======  ===============  ===============  ===============
SS       func   setup   55.02 / 61.63    67.62 / 67.62    63.02 / 63.02
SS       func   hold    7.27 / 16.46     43.97 / 54.15    58.95 / 58.95
TT       func   setup   148.40 / 162.39  248.56 / 243.43  300.22 / 300.22
TT       func   hold    1.00 / 5.85      23.18 / 30.43    41.03 / 41.03
FF       func   setup   200.70 / 211.66  292.00 / 288.09  426.15 / 426.15
FF       func   hold    -4.72 / 1.48     13.07 / 19.28    18.81 / 18.81
SS       shift  setup   581.33 / 581.33  4696.97 /        9120.02 /
                                         4689.74          9120.02
SS       shift  hold    7.27 / 16.46     43.97 / 54.15    58.95 / 58.95
TT       shift  setup   662.97 / 662.97  4777.06 /        9357.23 /
                                         4771.93          9357.23
TT       shift  hold    1.00 / 5.85      23.18 / 30.43    41.03 / 41.03
FF       shift  setup   706.73 / 706.73  4820.50 /        9483.15 /
                                         4816.59          9483.15
FF       shift  hold    -4.72 / 1.48     13.07 / 19.28    18.81 / 18.81
=======  =====  ======  ===============  ===============  ===============

Before: 4 of 6 sessions passed (FF func and FF shift failed, 51.10 ps in
all). After: all 6 pass. The worst paths:

* setup, func: ``u_reset_sync.stage2`` to the output ``fill_ready`` at every
  corner before; after, the same path at TT and FF, and at SS
  ``u_fill.u_finish.queue_tag[0]`` to ``u_fill.u_prefix.row_base[66]``.
  Setup in the shift mode is ``hclk``'s, from
  ``u_regs.u_control.send_clear_value[20]`` to ``clear_value[20]``.
* hold: before, ``fill_data[291]`` to ``u_fill.beat_copy[803]`` at FF and
  ``fill_data[498]`` to ``beat_copy[1010]`` at SS and TT; after, the
  internal path ``u_fill.u_prefix.delta_entry[1][131]`` to
  ``delta_entry[0][101]`` at every corner, so no port path is the worst any
  more.
* into the tiles: setup from ``scan_in[12]`` to
  ``u_tile_6/stage6_bits[21]`` (TT, FF) and from
  ``u_fill.u_prefix.row_base[72]`` to ``u_tile_3/row_pixels[44]`` (SS);
  hold from ``scan_in[9]`` to ``u_tile_4/stage3_reference[11]``.
* out of the tiles: setup from ``u_tile_2/first_delta[3]`` to
  ``row_base[165]`` (FF) and the like at SS and TT; hold from
  ``u_tile_3/row_pixels[24]`` to the bank ``u_bank_s0_m4`` (FF),
  ``u_tile_7/stage1_valid`` to a result entry (SS) and
  ``u_tile_1/first_delta[14]`` to ``delta_entry[0][158]`` (TT).

Paths that start and end inside the tiles and the top keep their figures;
only paths whose budgets count from the reference moved. The hand-off's FF
register is picked on the flow's extraction, where sign-off, on its own
extraction, picks another (``u_result.g_entry[4].data[226]``), so the flat
check and the top's sign-off still differ slightly at FF (+1.48 against
+0.44 ps, the latter on a port path).

The check's failing case (``make flat-timing-case``: clk at 700 ps, SS,
func) still fails setup, as it must: "flat-timing-case: setup fails with clk
at 700 ps, as it must".

3 The crosstalk check's failing case
====================================

The case removes the hold buffers of one victim path from the routed tile
and must make the crosstalk check fail. Taking the worst of the 200 worst
hold paths that had hold buffers, it removed one buffer before
``window_cur[349]`` on release 1.3's tile, and the check then read -0.21 ps:
a miss, but too thin to show that the check sees one. The case now takes,
among the 500 worst hold paths at FF under the coupling model, the path
whose hold buffers carry the most delay past its slack, and both the case
and its make rule require a miss of at least 5 ps. On release 1.3's tile:

.. code-block:: text

   case: victim window_cur[402]$_DFF_P_/D, slack 14.27 ps, hold buffers hold2521, hold2522 carry 32.63 ps, -18.36 ps left without them
   FAIL crosstalk timing dss_tile FF func: negative slack in state coupled: hold port_in -18.76 ps (1 endpoints)
   crosstalk-timing-case: hold fails without the victim's repair, as it must

With the required miss set to 30 ps the rule refuses the same result
("crosstalk-timing-case: hold misses by 18.76 ps, under the 30 ps wanted").

4 Not run
=========

The flat session of the crosstalk check was not rerun on release 1.3 with
the new rule; it runs in the next ``make signoff`` (run 043).
