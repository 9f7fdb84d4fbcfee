=====================================
020 Top routed in the frozen outline
=====================================

The floorplan of run 019 with 4.05 um gaps was taken through the clock tree
and detailed routing, in the second checkout with 6 threads, with the RTL of
commit a4d0458.

=========================================  ==================  ==================
Figure                                     Run 017 (wide)      This run
=========================================  ==================  ==================
die                                        217.350 x 347.760   204.714 x 327.510
clock stage, WNS / hold FF                 +18.0 / +5.6        +7.2 / +6.4
route stage global route, overflow         3,379               6,670
route stage, die above limit (worst)       2.7% (124%)         11.2% (133%)
route stage after repair, WNS / hold FF    -58.5 / +4.3        -82.9 / +1.8
hold buffers, clock and route stages       6,526               4,404
detailed route, violations by iteration    9,190 ... 1         10,952, 4,546,
                                                               3,460, 2,377, 330,
                                                               0, 1, 25, 0, 0
=========================================  ==================  ==================

The route closed with no violation. The late paths left on the global
routes are long wires that the route stage does not buffer: chain ends to
``scan_out`` pins (-82.9 ps), ``fill_data`` pins to the beat copy of the
other column (-80.8 ps), row bases to tile 3 (-71.3 ps) and ``scan_in[9]``,
which enters at the south edge and feeds tile 4's chain at the top
of the east column (-67.8 ps). These are left to the repair stage on the
routed database. The floorplan was committed (commit 31eb883) and the whole
top rebuilt from it (run 021).
