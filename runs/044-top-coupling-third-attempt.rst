===================================================
044 The top under the coupling model, third attempt
===================================================

Release 1.4's top (run 043) meets sign-off plain but misses setup at SS by
241.4 ps and hold at FF by 34.5 ps under the router's coupling model, and
the flat hierarchy by 266.4 and 37.6 ps. This run first mends the SRAM clock
step and the port-output hold cells on release 1.4's floorplan (part 1),
then lays the top out with the model on and the structures of specification
section 17.6, after a review of that plan (part 2). Every trial is a build
of the top's stages from release 1.4's database of the named stage, with
release 1.4's tile and views, in a checkout of its own with 3 to 6 threads.
Figures are the flow's own unless they name the crosstalk check
(``crosstalk-timing``, functional mode, SS and FF, run on the trial's
routed top or flat copy) or the router's power report (TT, default
activity, which reads release 1.4 at 121.8 mW against sign-off's 114.26 mW).

1 Release 1.4, read again
=========================

1.1 The SRAM clock lead
-----------------------

Release 1.4 aimed every SRAM 60 ps ahead of the registers at SS (313.0 ps),
and its hanging step, which picked one tree net by an estimate, put them at
309.9 to 420.6 ps on the clock stage's estimate. On the routed top (6_final
with its SPEF, plain, one corner a session) the SRAMs' paths stand as
follows, in ps; the lead is the clk registers' mean arrival less the SRAM's.

======================  =============  =============  ==========  ==========  ==========  ==========
SRAM                    Lead SS        Lead FF        Setup into  Setup from  Hold into   Hold from
                                                      address SS  outputs SS  inputs FF   outputs FF
======================  =============  =============  ==========  ==========  ==========  ==========
u_bank_s0_m0            +23.8          +12.2          432.4       572.4       13.2        158.4
u_bank_s0_m4            +44.8          +33.3          229.4       620.9       31.0        139.6
u_bank_s1_m3            -56.5          -29.5          400.7       512.6       12.8        191.8
u_bank_s1_m5            +67.9          +51.0          244.4       634.1       49.0        124.3
u_header                -7.3           -3.7           191.6       450.6       15.9        198.5
all 13                  -56.5 to       -29.5 to       191.6 min   450.6 min   10.5 min    100.2 min
                        +67.9          +51.0
======================  =============  =============  ==========  ==========  ==========  ==========

The SRAMs have a typical view only, derated by 10% at every corner. Setup
into them and from them has 190 ps or more to spare, so only hold at their
inputs at FF bounds the lead. With one hold cell on all those paths, their hold
less their lead at FF is -2.3 ps at the worst SRAM: clocked with the
registers, an SRAM input would lack 2.3 ps, and 12 ps at FF (about 20 ps at
SS, where the tree is 1/0.61 slower) gives 10 ps. The plain lead is
therefore 25 ps at SS. Under the model the SRAMs' hold time rises from 50
to 72 to 76 ps (review finding X7), so a layout timed with the model needs
about 60 ps.

The clock stage's setup repair started from two misses, one at the
address pins of ``u_bank_s1_m5`` (-35.8 ps), whose clock came 103 ps ahead
of the registers on an unbuffered address wire of 79.2 fF. Its first step
resized 5,703 cells and left 88 ends at -96.8 ps; it ended with 2,706
buffers inserted, 736 removed and 17,228 cells resized.

1.2 The early registers of the flat hierarchy
---------------------------------------------

The flat timing check's clock report lists 8,133 top "registers" at SS,
with a minimum of 320.2 ps and a maximum of 447.7 ps against a mean of
392.1 ps. The 8,133 are the 8,120 clk registers and the 13 SRAMs, since
the report takes every edge-triggered clock pin. The two ends are SRAMs:
``u_bank_s1_m5`` at 318.4 ps and ``u_bank_s1_m3`` at 442.8 ps in the top's
own timing of the same layout; the earliest register is at 364.9 ps. They
are the hanging step's misses, mended below.

1.3 The port outputs' hold cells
--------------------------------

The 279 cells stand between each output's inverter and its port buffer
(``rb_out_data`` and ``res_data``) and were put in by the route stage. That
stage read its constraints before any wire was estimated, and took for the
fast corner's hold budgets ``u_fill.beat_copy[100]``, which the global
routes then clocked at 273.4 ps, 37 ps after the mean: the outputs read up
to 5.3 ps short on 110 ends. On the routed top the 152 outputs with these
cells keep 33.3 ps or more at FF, and would keep 17.1 ps or more without
them.

2 Part 1: the mends on release 1.4's floorplan
==============================================

The route stage now reads its constraints again on the global routes. The
SRAM step times its choice: of the tree nets, the six whose estimate,
corrected by the mean error of the nets timed so far, comes nearest the aim
are each tried and the arrival at the SRAM's pin is read, in up to three
rounds, the last at any distance. Trials 1.1 to 1.6 ran from release 1.4's
global-route stage.

=====  ===============================================  ================================================
Trial  Change                                           Result
=====  ===============================================  ================================================
1.1    timed choice, ranked by the plain estimate       10 of 13 SRAMs 25 to 44 ps late after 12 nets
1.2    the setup repair's few-cells option              the clock stage's -9.2 ps miss left; stopped
1.3    ranking corrected by the measured error          aimed 348.0 ps, reached 345.8 to 369.9; one
                                                        SRAM hung on tile 6's leaf
1.4    nets that clock a tile left out                  SRAMs within -16.7 to +10.9 ps of the aim; the
                                                        route extraction read the port registers 31.4 ps
                                                        from their mean, and each repair round's moves
                                                        left router faults; stopped
1.5    buffer within 5 um of the feeding net's driver   port registers 15.9 ps; the SRAMs read 7 to 135
                                                        ps late once the constraints reset the wire
                                                        values, and the hold repair took 3,579 cells
1.6    arrivals read with the platform's wire values    SRAMs -29.8 to +10.3 ps of the aim at the clock
                                                        stage; built to the final stage
=====  ===============================================  ================================================

Trial 1.6 is part 1's baseline. Its clock stage found one setup miss
(-7.1 ps at an address pin of ``u_bank_s1_m5``) and resized 5,840 cells
with no buffer, against
2,706 buffers and 17,228 resizes in release 1.4; its hold repair took 2,306
cells. The routed SRAMs stand 7.6 to 65.1 ps ahead at SS (aim 25). No hold
cell stands on a port output.

==========================================  ===============  ===============
Top, final stage                            Release 1.4      Trial 1.6
==========================================  ===============  ===============
cells                                       41,269           39,819
hold cells (port_in/internal/scan/other)    3,158 (2,556/    3,143 (2,814/
                                            179/143/280)     187/140/2)
port-output hold cells                      279              0
repair buffers                              5,902            4,378
setup SS, plain, flow                       +40.7            +34.8
hold FF, plain, flow                        +10.1            +9.6
crosstalk check, plain setup SS / hold FF   +41.5 / +10.1    +34.8 / +8.9
crosstalk check, coupled setup SS           -241.4           -229.5
crosstalk check, coupled hold FF            -34.5            -37.4
==========================================  ===============  ===============

Part 1 gains 1,524 repair buffers and 1,450 cells but loses 5.9 ps of plain
setup (tile-to-top paths) and 2.9 ps of coupled hold, and left two slew
faults after three repair rounds, so it meets no rule of its own.

3 Part 2: the plan, its review and the trials
=============================================

The plan (specification section 17.6) was read by a reviewer who had no
part in it, against the requirements, the run records and release 1.4's
routed top; the ten findings and their fixes are design review findings X1
to X10. The measurements behind the plan: the north strip is 53.1 um tall
(197 rows) and holds 1,850 um2 of cells at release 1.4's clock stage and
2,090 to 2,139 um2 in run 039's trials F and H (21%), while the beat band
beside the bank tops reaches 57 to 58% and bins of 93%. Fitted on release
1.4's coupled stages over 30 um, BUFx4f takes 2.11 ps/um, BUFx5 1.46 and
BUFx6f 0.93 (estimates from one or two stages each).

Every trial of part 2 lays the top out with the model on in every stage
(the router settings of ``tools/coupling_top_hooks_third_attempt.patch``) and takes part
1's mends. Trial 2.1 is the plan as first written; 2.2 takes the review's
fixes (no wire cap, no row-base lag, BUFx4f, INVx1 and INVx2 left out of
the repairs, the beat band counted with its drivers at 0.45, SRAM lead 60
ps, hold margins 0, 0 and 10 ps). The later trials change one thing each.

=====  ===========================  =============  =====  ===============  ========  ================  ================
Trial  Change                       Clock stage    Hold   Global route     Overflow  Repair stage      Check, top
                                    setup / hold   cells  before / after   (route    setup / hold      coupled setup SS
                                    (model)        clock  repair (model)   stage)    (model)           / hold
=====  ===========================  =============  =====  ===============  ========  ================  ================
2.1    plan as written              -3.2 / -52.5   3,184  -211.7 / not     23,556    not run           not run
                                                          run
2.2    review fixes                 -36.9 / -0.1   3,606  -182.0 / -163.6  2,759     -78.9 / +0.6      -78.9 / -5.3
2.3    2.2 with trial 1.6's step    -5.2 / +0.1    3,694  -129.9 / -142.4  2,326     -123.2 / +3.5     -123.0 / met
2.4    2.3, hold margins -10, -10   -5.2 / -9.7    3,257  -142.8 / -124.7  2,346     -26.0 / -41.6     -25.2 / -35.9
       and 0
2.5    2.4, buffering in the clock  -19.5 / -9.3   3,352  -117.2 / -147.8  3,727     -65.1 / -0.7      not run
       and route stages' setup
       repair
2.6    2.4, wire cap 100 um from    -53.7 / -0.4   3,656  -275.5 / -133.5  3,892     -68.8 / +0.1      not run
       the clock stage
2.7    2.4, the repair stage's      as 2.4         as     as 2.4           2,346     -55.2 / +0.1      -55.8 / met
       hold repair may take setup                  2.4
2.8    2.7, plain hold repaired to  as 2.4         as     as 2.4           2,346     -52.1 / +0.1      -50.3 / met
       10 ps as well                               2.4
2.9    2.8, hold margin 15 ps       as 2.4         as     as 2.4           2,346     router faults in  not run
       under the model                             2.4                               two rounds;
                                                                                     stopped
2.10   2.8 with BUFx4f, INVx1 and   -19.2 / -9.8   not    -282.7 / -237.0  not read  not run (-214.3   not run
       INVx2 allowed again, for                    read                              on the route
       power                                                                         stage's
                                                                                     extraction);
                                                                                     stopped
=====  ===========================  =============  =====  ===============  ========  ================  ================

* Trial 2.1. The 60 um wire cap added 10,282 buffers at placement and 8,165
  at the clock stage, the global routes overflowed by 23,556 tracks, and
  the hold repair ran out of room beside the return-bus and beat-copy
  registers (871 cells, -52.5 ps at FF). With one buffer behind each of
  their 14 leaves the row-base registers stood at 423.1 ps, 34 ps past the
  lag's aim of 388.7 ps. Stopped in detailed routing.
* Trial 2.2 was the first to route. The flat copy read -155.8 ps of setup
  (``u_tile_0/first_delta[5]`` to ``row_base[165]``, 74 ps of the change on
  the tile's register output and 31 ps on its inverter under the top's
  wires) and -18.0 ps of hold; the router's power report read 129.9 mW.
* Trial 2.3's third repair round rerouted and lost 64 ps, so a round that
  gains no setup on a clean database now ends the repair (trials 2.4 on).
* Trial 2.4 kept 3,200 fewer hold cells than 2.3 (4,478 against 7,705), but
  its repair stage left hold at ``fill_data[91]`` to ``beat_copy[603]``
  (-41.6 ps under the model) unmended in all three rounds.
* Trial 2.10 gave the weak cells back to the repairs to win power for more
  hold cells, and the route stage's extraction read -214.3 ps of setup
  under the model against -61.6 ps in trial 2.4, so the weak drivers are
  what the model punishes most. A build of 2.10 with a beat band at 0.35
  and a 15 ps hold margin was stopped with it.

The flat copy (crosstalk check, flat level, functional mode) of the last
trials:

=====  ================  ================  ===============  ===========  ============
Trial  Flat setup SS     Flat hold FF      Plain flat hold  Hold cells   Power, router
       coupled           coupled           FF               (final)      (TT)
=====  ================  ================  ===============  ===========  ============
2.2    -155.8            -18.0             +9.4             7,866        129.9 mW
2.4    -93.8             -31.6             +2.9             4,478        127.5 mW
2.7    -93.8             -32.3             +2.9             4,465        127.6 mW
=====  ================  ================  ===============  ===========  ============

In the flat copy the fill inputs miss hold at FF by up to 32.3 ps on 220
ends (``fill_data[498]`` to ``beat_copy[1010]``: +16.3 ps plain, of which
the model takes 31.6 ps in the register's hold time and 17.0 ps on the
data), where the top alone meets hold under the model. Trial 2.8's plain
hold repair leaves these paths alone, since they meet 10 ps plain, and a
margin of 15 ps under the model (trial 2.9) crowded the beat band until the
router left faults.

3.1 Per class
-------------

The crosstalk check's worst slack by class, functional mode, in ps: the top
at SS (setup) and FF (hold) for release 1.4, part 1's baseline (trial 1.6)
and trial 2.8, then the flat copy for release 1.4 and trial 2.7.

=============  ========  ========  ========  ========  ========  ========
Top            Coupled setup SS              Coupled hold FF
-------------  ----------------------------  ----------------------------
Class          1.4       1.6       2.8       1.4       1.6       2.8
=============  ========  ========  ========  ========  ========  ========
scan           -131.1    -39.7     +31.7     -12.6     -11.5     +0.3
port_in        -212.6    -191.7    -50.3     -31.2     -37.4     +0.3
port_out       -107.3    -41.4     +17.2     +16.4     +4.6      +13.5
tile_to_top    -94.4     -134.3    -9.5      -17.6     -14.3     +0.4
top_to_tile    -174.4    -149.6    +1.3      +43.7     +46.8     +48.3
bank_in        -2.4      -165.3    +3.6      -34.5     -30.6     +0.5
internal       -241.4    -229.5    -4.4      -18.5     -16.7     +0.2
=============  ========  ========  ========  ========  ========  ========

=============  ========  ========  ========  ========  ========  ========
Top            Plain setup SS                Plain hold FF
-------------  ----------------------------  ----------------------------
Class          1.4       1.6       2.8       1.4       1.6       2.8
=============  ========  ========  ========  ========  ========  ========
scan           +96.5     +119.0    +148.4    +10.1     +10.1     +10.1
port_in        +41.5     +37.1     +76.3     +11.0     +8.9      +10.3
port_out       +45.2     +109.3    +104.5    +21.8     +11.6     +22.6
tile_to_top    +51.7     +34.8     +86.3     +10.5     +11.8     +21.8
top_to_tile    +99.1     +77.6     +126.5    +62.6     +65.9     +66.0
bank_in        +191.7    +138.3    +111.8    +10.5     +11.6     +27.0
internal       +47.6     +40.8     +87.4     +10.6     +11.9     +10.5
=============  ========  ========  ========  ========  ========  ========

=============  ========  ========  ========  ========  ========  ========  ========  ========
Flat           Coupled setup SS    Coupled hold FF     Plain setup SS      Plain hold FF
-------------  ------------------  ------------------  ------------------  ------------------
Class          1.4       2.7       1.4       2.7       1.4       2.7       1.4       2.7
=============  ========  ========  ========  ========  ========  ========  ========  ========
scan           -150.1    -4.3      -14.4     -7.6      +87.3     +131.3    +8.6      +2.9
port_in        -218.0    -60.8     -37.6     -32.3     +33.9     +79.7     +9.2      +3.7
port_out       -114.7    +1.3      +15.3     +13.2     +40.3     +92.8     +21.6     +18.9
tile_to_top    -149.6    -93.8     -23.9     -18.2     +45.5     +77.9     +12.2     +20.1
top_to_tile    -203.7    -58.7     +33.5     +43.0     +90.6     +112.8    +60.9     +64.6
bank_in        -28.3     -11.1     -36.6     +0.9      +182.4    +102.3    +10.8     +28.6
internal       -266.4    -14.9     -22.5     -6.4      +44.7     +81.0     +10.5     +6.6
tile_internal  +12.8     +31.1     +9.4      +9.9      +68.3     +68.1     +12.5     +12.6
=============  ========  ========  ========  ========  ========  ========  ========  ========

Under the model the layout of trial 2.8 also gains plain setup at SS (+76.3
ps against +41.5 on port inputs, its worst class), since the repairs size
for the slower coupled delays. The flat copy's plain hold at FF of trial
2.7 (+2.9 ps on scan links) predates the plain hold repair of trial 2.8.

3.2 Cost against release 1.4
----------------------------

The top's final stage of each build, counted by ``scripts/hold_cells.py``
on its netlist; design area is the flow's (macros and tiles included),
wire and overflow the route stage's global routes, power the router's
report at TT.

===========================  ============  ============  ============
Figure                       Release 1.4   Trial 1.6     Trial 2.8
===========================  ============  ============  ============
cells                        41,269        39,819        42,554
hold cells                   3,158         3,143         4,586
of which port_in             2,556         2,814         4,028
of which internal            179           187           355
of which scan                143           140           198
of which port_out            279           0             0
repair buffers               5,902         4,378         5,203
port buffers                 2,391         2,391         2,369
clock buffers                517           517           524
design area (um2)            43,325        43,331        43,520
global-route wire (um)       1,464,462     1,438,971     1,446,995
overflow (tracks)            5,119         3,238         2,346
power, router (mW)           121.8         not read      127.7
===========================  ============  ============  ============

4 Cause and outcome
===================

With the model on in every stage and the review's fixes the top alone comes
within the "halved" rule of the requirements' release plan: trial 2.7 reads
-55.8 ps of setup at SS and meets hold under the model, against -241.4 and
-34.5 ps in release 1.4, and the flat copy's setup (-93.8 ps) is within it
too. The flat copy's hold at FF is not: the fill-input registers, whose
hold time the model raises by about 30 ps, stand in a band of the north
strip that has no room for more delay cells, and their hold in the flat
hierarchy reads 32 ps below the top's own. Every hold cell added there
costs power, and trial 2.8 already reads 127.7 mW in the router's report,
4.9% over release 1.4's reading, against the 5% allowed. No candidate meets
a rule with all of its conditions, so no sign-off run was made and release
1.4 stays. This was the third attempt at the top under the model (runs
036, 039 and 044); no fourth follows.

Best figures of the attempt, top alone: -50.3 ps setup and hold met under
the model (trial 2.8, crosstalk check, functional mode, SS and FF); flat
copy: -93.8 ps setup and -32.3 ps hold (trial 2.7).

The patches stand beside this record: ``part1.patch`` (the mends of part
1, trial 1.6) and ``coupling.patch`` (the flow of trial 2.8 over part 1);
the router settings of trial 2.8 are ``tools/coupling_top_hooks_third_attempt.patch``.

5 Not checked
=============

No trial reached sign-off, so no sign-off figure exists for any of them;
the flow's plain hold at FF of trial 2.7 (+3.8 ps in the crosstalk check)
would likely have read under sign-off's +4.0 ps, which trial 2.8 mends.
The crosstalk check was run in the functional mode at SS and FF only, not
at TT or in the shift mode. The power figures are the router's estimate,
not sign-off's. Each trial ran once with one placement seed.
