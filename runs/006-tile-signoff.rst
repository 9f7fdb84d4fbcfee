=======================================
006 Hold margin at route and sign-off
=======================================

The repair after global route was given a hold margin of 15 ps, against 10
ps at the clock stage, and the port buffers were set to BUFx2 in LVT. The
tile was rebuilt from the clock stage to GDS and views, and then signed off
twice with ``--record``: once as built, and once more with the pending rows
of the bench's reset failure.

1 Layout
========

The clock stage added 1,633 port buffers (1,387 inputs, 246 outputs) and
1,472 hold buffers, and the repair after global route 912 more hold buffers.
Global routing ended without overflow, detailed routing without violations,
and the antenna check found nothing. The routed tile holds 14,058 cells
without taps and fill, 4.6% of them SLVT, in 61.3% of the core.

The table below compares the flow's last timing with run 005, on extracted
wires, in ps.

=====================  ==========  ==========  ==========  ===========
Run                    SS setup    SS hold     FF hold     Area um2
=====================  ==========  ==========  ==========  ===========
005                    +44.1       +11.7       +4.6        1,997
006                    +45.2       +17.2       +8.3        2,044
=====================  ==========  ==========  ==========  ===========

The extra 912 hold buffers bought 3.7 ps at FF.

2 Sign-off
==========

Every layout, timing, logic and decks group passed. The figures below are
sign-off's own, with its extraction, one corner a session.

=========================  ================================================
Figure                     Value
=========================  ================================================
Setup slack, func SS       +49.5 ps, ``base_tag`` to ``row_pixels[95]``
Hold slack, FF             +8.2 ps, ``scan_in[0]`` to ``stage6_bits[20]/SI``
Hold slack, SS and TT      +14.7 ps and +9.4 ps
Shift setup slack, SS      +4,406 ps
Clock slew at TT           23.8 ps (limit 60)
Clock skew                 9.6 ps
Port register skew         6.3 ps at SS (limit 47.2)
Clock latency, SS mean     157 ps
Router violations          0
DRC                        0 judged, 15,250 markers in stock rules
IR drop                    0.156% (limit 0.6%)
Power, workload at TT      2.61 mW
Cell area                  2,044.1 um2
=========================  ================================================

The bench's run ``test=resets`` fails on the RTL, the synthesized netlist and
the routed netlist alike.

::

   fail run/test=resets: BENCH FAIL, after: ERROR 186.714 ns cycle 198: request taken while rst_n is asserted

The top's request port accepts a request while ``rst_n`` is asserted, at
cycles 198, 1055, 1381 and 1713. Coverage and mutants stop at the same run.
This lies in the RTL or the bench of the top, not in the tile's layout, and
stands in the pending list. The second run ended ``SIGNOFF OPEN``.

The working tree held an uncommitted change to the top's fill engine during
the second run. Its bench figures moved (fill blocks a cycle 0.333 to 0.5,
power 2.61 to 2.64 mW), while the tile's netlist and layout figures did not.

3 Not checked
=============

The DRC deck ran on 36 of the die's 42 windows. The ``rtl`` check rests 80 of
7,247 compare points on random cycles rather than a proof. ASAP7 has no
antenna rules and no LVS deck, so those checks traced metal to the cell pins
only.
