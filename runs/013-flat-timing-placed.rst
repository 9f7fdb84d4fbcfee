=============================================
013 Flat timing across the placed hierarchy
=============================================

``make flat-timing`` linked the routed tile's netlist (run 006, with the
sign-off command's SS, TT and FF parasitics read once for each of the eight
instances) into the placed top of run 002 (parasitics estimated from the
placement on M6 and M7), and timed each mode and corner in a session of its
own with ideal clocks, since the top had no clock tree yet. Its purpose at
this stage was to estimate the paths across the tile boundary.

The summaries are listed below, in ps.

======  =====  ============  ===========  ==============  ==================  =====================
Corner  Mode   Setup WNS     Hold WNS     Hold TNS        Into tiles,         Out of tiles,
                                                          setup / hold        setup / hold
======  =====  ============  ===========  ==============  ==================  =====================
SS      func   +66.41        -8.50        -269.8          +96.73 / +126.88    +89.89 / +70.58
SS      shift  +172.93       -8.50        -257.1          +4,625 / +126.88    +9,147 / +70.58
TT      func   +194.50       -8.04        -2,319.8        +194.50 / +87.56    +314.06 / +33.69
TT      shift  +367.02       -8.04        -2,319.8        +4,723 / +87.56     +9,372 / +33.69
FF      func   +250.98       -15.30       -3,706.9        +250.98 / +65.73    +444.91 / +11.99
FF      shift  +483.60       -15.30       -3,562.5        +4,779 / +65.73     +9,502 / +11.99
======  =====  ============  ===========  ==============  ==================  =====================

Setup closes everywhere, and every path into and out of the tiles has slack
at every corner. All hold misses (794 endpoints at FF in the functional
mode) lie in the top's own paths, the worst from ``rb_in_data`` into the
return bus's first stages, because the placed top had no hold repair. The
check therefore exits non-zero at this stage, as it must. Its failing case,
``make flat-timing-case``, was seen to fail on setup with the clock at 700 ps
(SS func setup WNS -176.59 ps).

The run has not been repeated on a routed top, which does not exist yet, so
flat timing stays open for sign-off.
