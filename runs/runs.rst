==========
Run table
==========

Each row is one run that decided something, with its record beside this
table. Placement figures are at SS with ideal clocks, 5% OCV and 28 ps of
setup uncertainty. Global-route figures come from the same session's
estimate on the global routes. A figure that was not measured is marked so.
Routed figures of the tile are on extracted wires, with hold the worse of SS
and FF and cell area without taps or fill.

=====  ==========  ======  ===============  ===============  =================  =========  ========  =====  ==========  ==============================================
Run    Date        Level   Stage reached    WNS ps           TNS ps             Hold ps    Overflow  DRC    Cell area   Note
                                                                                                              um2
=====  ==========  ======  ===============  ===============  =================  =========  ========  =====  ==========  ==============================================
001    2026-12-20  top     global route     -416.5 placed    -152,522.6 placed  not run    87,108    not    6,159.3     committed flow, 26,762 repair buffers
                                                                                                     run
002    2026-12-20  top     global route     +78.8 placed,    0 placed,          not run    6,679     not    6,410.7     M6 and M7 estimates, strong repeaters,
                                            -156.4 at        -15,773.7 at                            run                setup repair without buffers, scan stitched
                                            global route     global route
003    2026-12-20  tile    sign-off         +37.5 routed     0 routed           +8.2 FF    0         0      1,910.6     first route; the bench did not build and 789
                                                                                                                        ports met logic without a buffer
004    2026-12-20  tile    GDS              +32.6 routed     0 routed           +8.2 FF    0         0      1,989       port buffers at placement broke the placed
                                                                                                                        utilization target (55.3%)
005    2026-12-20  tile    GDS              +44.1 routed     0 routed           +4.6 FF    0         0      1,997       port buffers at the clock stage; FF hold lost
                                                                                                                        5.5 ps from global route to extraction
006    2026-12-20  tile    sign-off         +49.5 sign-off   0 sign-off         +8.2 FF    0         0      2,044.1     route hold margin 15 ps; SIGNOFF OPEN on the
                                                                                                                        bench's reset run alone
007    2026-12-20  top     global route     -43.4 at         -486.9 at          not run    1,841     not    6,499.0     pin-access lanes, rb_out inverters fenced,
                                            global route     global route                            run                two rounds of repair and full global route
008    2026-12-20  top     clock tree       +28.7 placed     0 placed           +6.6 FF    not run   not    7,426.3     rst_n delay against the clock edge, HB
                                                                                                     run                delay cells for hold, root-only clock rule
009    2026-12-20  top     detailed route   -104.0 at        -2,383.4 at        +1.6 FF    7,434     323,   7,463.3     grid before pins; router stopped after its
                                            global route     global route                            635                first pass, no final database or GDS
010    2026-12-20  top     detailed route   -130.6 at        -8,288.7 at        +7.9 FF    247,048   366,   7,680       a quarter of the tracks reserved at global
                                            global route     global route                  (3/4      019                route, scan chains by clock net; the control
                                                                                           tracks)                      without the reserve met 365,533
011    2026-12-20  top     global route     +55.0 to         -5,401.5 to        not run    100,698   not    5,968.8     three compact outlines at 1.6:1 with the
                                            +68.0 placed     -21,890.5 at                  to        run    to          header store in the north strip; none routed
                                                             global route                  119,880          6,398.0
012    2026-12-20  tile    sign-off         +49.5 sign-off   0 sign-off         +8.2 FF    0         0      2,044.1     SIGNOFF PASS with the tile's own bench
013    2026-12-20  both    flat timing      +66.4 SS         0                  -15.3 FF   not       not    not         placed top without hold repair, routed tile
                                            func                                           run       run    run
014    2026-12-20  tile    sign-off         +41.4 sign-off   0 sign-off         +8.4 FF    0         0      1,962.6     LINE_READS = 1, outline 64.800 x 54.000 um;
                                                                                                                        the unread bus-select bit failed structure
015    2026-12-20  top     detailed route   -138.4 at        -3,126.2 at        +7.8 FF    76,730    14,    not         LINE_READS = 1 on the committed floorplan;
                                            global route     global route                            878    counted     the router rested after 10 rounds
016    2026-12-20  top     global route     0 after repair   0 after repair     not run    52        not    not         beat copies under their pins with kept
                                                                                                     run    counted     drivers, bank gaps; die 217.350 x 347.760
017    2026-12-20  top     detailed route   -58.5 at         -996.9 at          +4.3 FF    3,379     1      not         first route of the gapped floorplan; one
                                            global route     global route                                   counted     fault at the header store's corner
018    2026-12-20  top     sign-off         +15.6 routed     0 routed           +9.5 FF    3,379     1      not         bypass as cells, repair stage; beat slew
                                                                                                            counted     824 ps and 24 unbuffered ports at sign-off
019    2026-12-20  top     global route     0 after repair   0 after repair     not run    2,615     not    not         frozen outline, header store beside the
                                                                                                     run    counted     column; gaps of 4.05 and 8.37 um
020    2026-12-20  top     detailed route   -82.9 at         not read           +1.8 FF    6,670     0      not         frozen outline routed with no violation
                                            global route                                                    counted
021    2026-12-21  top     sign-off         +12.8 sign-off   0 sign-off         +8.0 FF    6,953     0      6,766.8     SIGNOFF PASS in the frozen outline; channel
                                                                                                                        repeaters, macro clock buffers
022    2026-12-21  top     clock tree       +12.5 placed     0 placed           +6.5 FF    not run   not    not         clock gates and SRAM clock pins hung by
                                                                                                     run    counted     arrival: 2,560 hold cells at the clock stage
                                                                                                                        against 4,487; twelve trials
023    2026-12-21  top     global route     -155.9 to        not read           not run    135,761   not    not         four arrangements in the locked outline
                                            -310.6 at                                      to        run    counted     (176.040 x 295.380 um); none routable
                                            global route                                   253,395
024    2026-12-21  top     repair stage     -70.3 before,    not read           +7.2 FF    not run   1      not         repair path on run 018's routed database;
                                            +15.6 after                                                     counted     one fault at a bank pin stayed
025    2026-12-21  both    sign-off         +1.3 sign-off    0 sign-off         +3.2 FF    3,443     0      6,635.3     make signoff from a clean checkout; top
                                                                                                                        SIGNOFF FAIL on two pins 15 ps over slew
026    2026-12-21  top     sign-off groups  +8.2 repaired    0 repaired         +4.1 FF    3,030     0      not         slew margins and repair rounds; the first
                                                                                                            counted     round left two detoured nets over slew
027    2026-12-21  both    sign-off         +14.9 sign-off   0 sign-off         +1.8 FF    not read  0      not         make signoff from a clean checkout; top
                                                                                                            counted     SIGNOFF FAIL on port skew (one gate 76 ps early)
028    2026-12-21  top     repair stage     +14.3 route      not read           -50.6 FF   8,624     3,427  not         crosstalk cures on: 12,420 more cells; the
                                            stage                                                           counted     repair did not close
029    2026-12-21  top     sign-off groups  -5.1 sign-off,   -10.1 sign-off     +4.8 FF    not read  0      not         gates put back; scan_mode slew, a port path
                                            then 0                                                          counted     and port skew failed, then the repair stage
                                                                                                                        fixed the first two
030    2026-12-21  both    sign-off         +9.0 sign-off    0 sign-off         +4.8 FF    not read  0      not         make signoff from a clean checkout at a157aa8;
                                                                                                            counted     top SIGNOFF FAIL on port skew and one slew pin
031    2026-12-21  top     sign-off groups  +41.6 repaired   0 repaired         +5.1 FF    not read  0      not         port wires held straight, port-skew repair
                                                                                                            counted     on extraction; port skew 33.6 ps and slew
                                                                                                                        270 ps at sign-off
032    2026-12-21  both    sign-off         +42.9 sign-off   0 sign-off         +4.0 FF    not read  0      6,640.6     make signoff from a clean checkout at dbf5b37;
                                                                                                                        top SIGNOFF OPEN on the die-area goal alone
033    2026-12-21  top     global route     -13.3 to -156.3  -34.2 to           not run    48,387    not    not         landscape arrangement, nine trials, the
                                            at global route  -13,290.1 at                  to        run    counted     last in 289.116 x 179.820 um; none
                                                             global route                  289,239                      routable (frozen outline: 968)
034    2026-12-21  both    sign-off         +42.9 sign-off   0 sign-off         +4.0 FF    968       0      6,640.6     make signoff from a clean checkout at 9759e5c;
                                                                                                                        layouts equal run 032's, M9 supply pins
035    2026-12-21  both    timing with      coupled SS:      coupled SS:        coupled    968       0      not         release 1.2 under the router's coupling model:
                           coupling         tile -14.8, top  tile -214.0,       FF: tile                    counted     misses at both levels and flat; plain figures
                                            -195.4, flat     top -52,170.8      -3.5, top                               equal the flow's of run 034
                                            -193.6                              -42.7,
                                                                                flat
                                                                                -42.5
036    2026-12-21  both    tile routed,     coupled: tile    not read           coupled    11,231    tile   2,017 tile  coupling model in every stage: the tile closes
                           top route        +33.2; top                          FF: tile   (top,     0                  for 317 more cells; four top trials do not,
                           stage            -91.9 to                            +5.8, top  trial D)                     and release 1.2's layouts are kept
                                            -345.8                              -68.2 to
                                                                                +1.8
037    2026-12-21  both    sign-off         +42.9 sign-off   0 sign-off         +4.0 FF    968       0      6,640.6     make signoff from a clean checkout at 0e3edc0:
                                                                                                                        9 passed, the crosstalk check failed as in
                                                                                                                        run 035; layouts equal release 1.2's
038    2026-12-21  both    timing with      coupled SS:      coupled SS: tile   coupled    968       0      not         release 1.2 measured again: the tracer reads
                           coupling         tile -14.0, top  -190.8, top        FF: tile                    counted     wire patches, port budgets are picked on
                                            -212.0, flat     -61,155.2          -2.8, top                               extracted wires
                                            -210.0                              -42.7,
                                                                                flat
                                                                                -41.6
039    2026-12-21  top     clock stage;     coupled: -65.0   not read           coupled    5,792     not    not         second coupled attempt, trials E-H: hold cells
                           global route     to -76.6 clock                      FF: -49.7  (F);      run    counted     fill the north strip, fill decode and line bus
                                            stage; -234.8                       to 0.0     5,868                        miss; not adopted
                                            global route                        clock      (H)
                                                                                stage;
                                                                                -70.3
                                                                                global
                                                                                route
040    2026-12-21  both    sign-off         +55.5 sign-off   0 sign-off         +0.4 FF    260       0      6,535.1     release 1.3: coupled tile, top by its plain
                                            top; tile +77.8                     top; +9.9                               flow; make signoff at 4f95ca4: 7 passed, flat
                                                                                tile                                    timing, the crosstalk check and its case
                                                                                                                        failed; case mended after
041    2026-12-22  flat    flat timing,     +61.63 SS flat   0                  +1.48 FF   not run   not    not         flat checks count port budgets from the
                           release 1.3      (was +55.02)                        flat (was            run    counted     written constraints registers: all six
                                                                                -4.72)                                  sessions pass on release 1.3; the crosstalk
                                                                                                                        case victim misses by 18.76 ps
042    2026-12-22  top     final stage,     +41.5 (trial 9)  0                  +10.1 FF   not read  not    43,325      later tree explained (first branch 186 um
                           nine trials                                          (trial 9)            read   flow,       north of the pin) and mended by a root buffer;
                                                                                                            macros      gates left where the tree puts them; hold
                                                                                                            included    repaired at misses only: 3,148 hold cells
043    2026-12-22  both    sign-off         +40.9 sign-off   0 sign-off         +6.51 FF   260       0      6,380.5     release 1.4: make signoff at 5334c93: 9
                                            top; tile +77.8                     top; +9.9                               passed, the crosstalk check failed (top and
                                                                                tile                                    flat); flat timing passes; tile unchanged
044    2026-12-22  top     final stage, 16  coupled -50.3    not counted        coupled    2,346     0      not read    third coupled attempt: SRAM clock step and
                           trials           top (trial                          met top,                                budget references mended; top within half of
                                            2.8), -93.8                         -32.3 FF                                release 1.4 misses, flat hold on fill inputs
                                            flat (2.7)                          flat                                    and power not; no rule met, release 1.4 kept
045    2026-12-22  both    sign-off         +50.1 sign-off   0 sign-off         +4.19 FF   not read  0      6,459.0     release 1.5: spares in both levels, revision
                                            top; tile +77.3                     top;                                    field, run 044 mends with slew faults mended,
                                                                                +8.86                                   pins from the frozen order; make signoff at
                                                                                tile                                    f090bf3: 11 passed, the crosstalk check
                                                                                                                        failed; dry run frozen and equiv pass
046    2026-12-23  both    sign-off         +50.7 sign-off   0 sign-off         +3.96 FF   not read  0      6,502.2     release 1.6: two port faults mended (be10d15),
                                            top; tile +77.3                     top;                                    races run; make signoff at dd71022: 11
                                                                                +8.86                                   passed, the crosstalk check failed
                                                                                tile
047    2026-12-23  both    sign-off         +50.1 sign-off   0 sign-off         +4.19 FF   not read  0      6,459.0     the port mends as a metal-only ECO on release
                                            top; tile +77.3                     top;                                    1.5's top (21 spares, 0 cells changed); equiv
                                                                                +8.86                                   open (tool); make signoff at 89cde1c: 11
                                                                                tile                                    passed, crosstalk and spare reach failed;
                                                                                                                        budgets' reference moved, coupled hold -23.6
048    2026-12-23  both    sign-off         +50.1 sign-off   0 sign-off         +4.19 FF   not read  0      6,459.0     release 1.7: run 047 with the base's budget
                                            top; tile +77.3                     top;                                    references; coupled and flat figures release
                                                                                +8.86                                   1.5's; make signoff at 3dff950: 11 passed,
                                                                                tile                                    crosstalk and spare reach failed
049    2026-12-24  both    sign-off         +50.1 sign-off   0 sign-off         +4.19 FF   not read  0      6,459.0     bench checks hdr_ready's bound after a burst
                                            top; tile +77.3                     top;                                    (interface 7.5) and fails on a late header
                                                                                +8.86                                   read (bench-case); make signoff at f4a30fd:
                                                                                tile                                    11 passed, crosstalk and spare reach failed
=====  ==========  ======  ===============  ===============  =================  =========  ========  =====  ==========  ==============================================
