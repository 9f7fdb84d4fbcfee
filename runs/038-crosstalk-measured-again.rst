==============================================
038 Release 1.2 under coupling, measured again
==============================================

Two faults in the measurement of run 035 were found and mended before any
new layout work. The route tracer read wire patches as routing points, so
its net lengths were far too long, and the crosstalk check and the flow
picked the port budgets' reference register before the parasitics were
read. Release 1.2's routed databases (run 037's build, byte-equal to run
034's) were then timed again with the mended check of commit 0b8d492::

   make crosstalk-timing CHECK_THREADS=4
   make crosstalk-timing XT_LEVELS=flat CHECK_THREADS=4

The files beside this record hold the worst slack of every group
(``groups.txt``), the 20 nets of largest delta with their routes
(``nets.txt``, for release 1.2 and for run 036's coupled tile) and the
failing paths of the top stage by stage (``stages.txt``).

1 Net lengths
=============

``scripts/net_routes.py`` took each ``RECT ( dx1 dy1 dx2 dy2 )`` patch of
a routed wire for a routing point near the die's origin, which drew a wire
from the real point to it, and counted ``VIRTUAL`` points as wire. The
tracer now follows the DEF wiring syntax and stops on any word it does not
read. Its case (``make net-routes-case``, in ``make ci``) holds two
hand-routed nets and two DEFs that must be refused. The old tracer fails
it:

.. code-block:: text

   FAIL lengths: feed: M2 39.3 um, hand count 13.271 um
   FAIL lengths: feed: M3 none um, hand count 7.74 um
   FAIL lengths: far: M3 310.1 um, hand count 0.0 um
   FAIL refused unknown word: exit 0, no error naming line 19
   FAIL refused short RECT: exit 0, no error naming line 18

Summed over every regular net, the tracer now gives the sign-off's wire
length of both levels to the last digit. The sign-off counts centre lines
of regular nets only, without special nets, patches or vias.

=================  ====================  ==============  ===============
Routed DEF         Sign-off wire length  Tracer, mended  Tracer, old
=================  ====================  ==============  ===============
tile, release 1.2  70,694.174 um         70,694.174 um   1,134,115.9 um
top, release 1.2   1,231,016.889 um      1,231,016.889   30,336,146.5 um
tile, run 036      73,277.477 um         73,277.477 um   not run
=================  ====================  ==============  ===============

The lengths that run 035 gave for the nets of largest delta were up to 56
times too long. The table below sets a few of them against the mended
figures.

=============================  ================  ===============  =====================================
Net (run 035's name for it)    Run 035           Mended           Course
=============================  ================  ===============  =====================================
``_01783_``, request[141]      8,375.0 um        223.9 um         north strip, west strip, channel 0
``_01977_``, request[335]      2,747.2 um        138.1 um         north strip, M7 over tile 0, channel 0
``net47564``, hold49067        1,522.8 um        63.0 um          north strip
``_24512_``, return group 0    3,207.4 um        56.9 um          channel 0
``_12419_``, cut_bits tile 2   649.6 um          63.0 um          channel 1, west strip
tile ``_01469_``               850.4 um          30.2 um          north half of the tile
=============================  ================  ===============  =====================================

No net of the lists is longer than 224 um at the top or 94 um in a tile.
The scan branches (wire that serves only an ``SI`` pin) are 0 to 4 um at
both levels, 12 um at most in the coupled tile and 56 um once in the flat
shift list, so no long scan link exists. At SS all 20 of the top's nets are
``QN`` outputs of request registers (``u_request.request[*]``, SDFHx2 and
SDFHx3) in the north strip, each driving an inverter in channel 0, 79 to
224 um long; 19 of them cross tile 0 or tile 4 on M7, which also carries
the beat copies' wires over the tile columns (specification, section
10.1). Their functional wire carries the delta. At FF 16 of the 20 are return-bus data nets of groups 0 and 1, 43
to 59 um each, wholly in channel 0 or channel 1.

2 Port budgets and the fast corner
==================================

Run 035 found the top's plain hold at FF to be -2.7 ps on ``res_data`` with
the fast corner alone in the session, where the flow's final report, with
both corners loaded, read +5.1 ps on the same extraction. The term that
differs is the reference register of the port budgets. The constraints'
``at_mean_arrival`` picks the register nearest the mean clock arrival as
they are read, and both sessions read them before the SPEF, on wires
without parasitics. With FF alone it took ``u_fill.dec_bytes[24]``, whose
clock arrives 12.1 ps after the FF mean once the SPEF is read; with both
corners it took ``u_result.g_entry[8].data[33]``, the register nearest the
mean at both corners at once, which arrives 10.8 ps before the FF mean. The
output hold budget counts from that register, so ``res_data[119]`` read
-2.74 ps in one session and +35.82 ps in the other, and the worst hold of
the two-corner session lay on another path (+5.11 ps). The sign-off picks
after extraction, one corner a session (``first_data[56]``, 1.6 ps before
the mean).

On release 1.2's top, with the arrivals of the extracted wires, the picks
were:

=====  =========================================  ============================  ============
Clock  Session                                    Register picked               Offset from
                                                                                the mean
=====  =========================================  ============================  ============
clk    SS and FF, constraints before the SPEF     ``g_entry[8].data[33]``       -15.1 ps SS,
                                                                                -10.8 ps FF
clk    FF alone, constraints before the SPEF      ``dec_bytes[24]``             +12.1 ps
clk    FF alone, constraints after the SPEF       ``first_data[99]``            0.0 ps
clk    SS alone, constraints after the SPEF       ``g_entry[5].data[22]``       0.0 ps
=====  =========================================  ============================  ============

The flow's repairs ran in two-corner sessions with the joint pick, so its
targets on port paths were off by that pick's offset: input setup at SS
15.1 ps optimistic and output setup as much pessimistic, output hold at FF
10.8 ps optimistic and input hold as much pessimistic. The flow was
corrected (commit b8a53c7): in a session with several corners, setup
budgets count from the slow corner's own register and hold budgets from
the fast corner's, and the clock stage, the top's repair stage and both
final reports read the constraints after the parasitics they time. On
release 1.2's top, a two-corner session so set up reads +9.03 ps on
``res_data[119]`` and +5.11 ps worst at FF, as a session with FF alone
does. The crosstalk check reads the SPEF, the constraints and the SPEF
again, and logs the register it took.

3 Figures
=========

Worst slack in ps over every mode, failing endpoints of the functional
mode in parentheses, on the router's extraction:

=====  =====  ====================  ====================  ====================
Level  State  Setup SS              Hold FF               Hold SS / TT
=====  =====  ====================  ====================  ====================
tile   plain  +38.2                 +9.8                  +28.4 / +16.3
tile   model  -14.0 (27)            -2.8 (2)              +3.4 / -1.1 (1)
top    plain  +41.6                 +5.1                  +20.2 / +10.2
top    model  -212.0 (1,118)        -42.7 (262)           -30.6 (26) / -39.3
flat   plain  +37.0                 +3.5                  +17.6 / +8.3
flat   model  -210.0 (2,957)        -41.6 (490)           -44.8 (61) / -37.6
=====  =====  ====================  ====================  ====================

Only the groups that start or end at a port moved against run 035, by the
shift of the reference register. At the top, setup of the port inputs went
from -195.4 to -212.0 ps (622 endpoints) and of the scan ports from -46.6 to
-63.2 ps, port outputs from -125.7 to -111.9 ps; at FF the port inputs' hold
went from -16.4 to -28.8 ps and the port outputs now meet hold (+6.1 ps
under the model, +9.0 ps plain). The other groups keep run 035's figures.

4 Where the delta sits
======================

In every failing path of the top the clock stages keep their delay under
the model, so the whole change is on data, and at FF also in the library
hold time, which the model raises by 15.7 to 25.0 ps. The worst path of
each group, setup at SS, is listed below with the nets of largest delta.

=============  ================================  =======  =========  =============================================
Group          Worst path                        Plain    Model      Largest deltas (driver, structure)
=============  ================================  =======  =========  =============================================
port inputs    ``fill_data[192]`` to             +63.6    -212.0     hold49067 (HB3xp67, 63 um of wire) +141.1,
               ``beat_copy[704]``                                    AND2x2 +46.4, AO21x1 +41.7; north strip
internal       header queue to ``dec_bytes[6]``  +132.2   -194.8     start register (SDFHx3) +79.7, AO21x2 +56.0,
                                                                     OA21x2 +43.9; north strip
top to tile    ``cut_offset[20]`` to tile 3      +102.5   -131.8     start register +77.6, two repeaters +70.6
                                                                     and +53.7; west strip
port outputs   ``out_data[69]`` to               +92.9    -111.9     port buffer output45361 (BUFx2) +130.0,
               ``rb_out_data[69]``                                   INVx1 +50.4; channel 0
scan           ``scan_in[10]`` to tile 5         +63.8    -63.2      hold51670 (HB1xp67) +65.5, port wire +42.9;
                                                                     channel 0
tile to top    tile 4 to ``row_base[184]``       +62.6    -61.3      tile 4's output arc +68.7, AO332x2 +18.7;
                                                                     east strip
bank inputs    ``fill_ready`` to header store    +138.0   -45.3      start register +34.4, hold49189 (HB2xp67)
                                                                     +26.8; north strip
=============  ================================  =======  =========  =============================================

Hold at FF, by group: bank inputs (``second_set`` to ``ce_in`` of bank
s1_m0) +33.2 to -42.7 ps, of which 25.0 ps is the raised hold time of the
macro pin; port inputs (``fill_data[275]`` to ``fir_base[211]``) +32.2 to
-28.8 ps; tile to top (tile 0 to ``wd_in[39]`` of bank s1_m0) +30.6 to
-22.0 ps; scan +6.5 to -21.9 ps, three quarters of it the raised hold time;
internal (``late`` to ``tap_load[7]``) +29.1 to -15.2 ps. All of them lie in
the north strip or the east strip beside the bank column.

So the structures that the corrected paths name are the weak cells on the
north strip's wires (delay cells of the hold repair at the fill inputs, the
request and cut registers driving their broadcasts unbuffered, the port
buffers of the return-bus outputs in channel 0) and the deep decode logic
of the fill engine in the north strip, and, for hold, the hold times that
the model raises at the SRAM pins. Long scan links, which run 035 named, are
not among them, so the scan order is kept.

5 Not checked
=============

The flat level's routes are traced in the flat layout, whose tile copies
hold the tile's names under ``u_tile_N/``. The SS sessions report stage
tables for setup only and the FF sessions for hold only. The sign-off's own
extraction was not timed with the model.
