============================================
028 Top with the router's crosstalk cures on
============================================

The router's crosstalk cures have been off for the top since run 017, where
they inserted 24,726 buffers at the route stage of the gapped floorplan and
detailed placement then ran out of room. The locked outline was not adopted
(run 023), so the cures were tried again in the frozen outline: the top's
flow of commit 2d4c33c ran from run 026's floorplan through placement, the
clock tree, the route stage and the repair stage with a hook that turns the
cures on (``set_signoff_parts -noise_cures 1``), in a checkout of its own
with 3 to 4 threads.

1 Figures
=========

The figures of the same flow with the cures off are those of run 026, whose
floorplan this run shares.

==========================================  ================  ================
Figure                                      Cures off         Cures on
                                            (run 026)
==========================================  ================  ================
placement: buffers inserted                 1,588 on 1,202    4,662 on 2,128
                                            nets              nets
route stage: nets into or over blocks       none              9,174
that the repair wants sharper
route stage: buffers inserted               512 on 500 nets   11,592 on
                                                              10,524 nets
cells after the route stage                 43,747            56,167
route stage: global route overflow          3,030             8,624
hold at FF on the route stage's extraction  -1.6 ps           -50.6 ps
repair stage, round 1: router violations    0                 3,427 after 6
                                                              iterations
                                                              (stopped)
==========================================  ================  ================

The clock stage found no tree net within 60 um of the gate of group 3's first
return-bus stage on this placement and stopped, which led to the fallback of
commit 7e4d011 (the gate stays as the tree built it).

2 Outcome
=========

With the cures on, the top carries 12,420 more cells (28% more), its
hold at FF falls 49 ps short on extracted wires, and the repair stage's
first round left over 3,400 router violations, where the same flow with the
cures off closes in one or two rounds. No limit of the sign-off models
coupling. The cures stay off (``tools/pnr_top_hooks.tcl``), and the top's
timing does not cover crosstalk (integration notes, open items).

3 Not checked
=============

The run was stopped in the repair stage's first round, so no final database
or sign-off figure exists for it.
