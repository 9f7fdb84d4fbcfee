======================================
005 Port buffers at the clock stage
======================================

The port buffers were put in after the tree and ahead of hold repair, where
they join the other repair cells and shorten the hold padding. The placed
tile went back to 51.1% and passed the floorplan check.

The run took the default cell, a BUFx3 in SLVT, for 1,633 ports (1,387 inputs
and 246 outputs). The buffer was then given as BUFx2 in LVT, which keeps the
SLVT share down.

Hold at FF came out at 4.6 ps after extraction. Repair after global route had
left it at 10.1 ps, so the global routes read FF hold about 5.5 ps better than
extraction. Flat timing at the top has read hold inside a block 4 to 6 ps
worse than the block alone, which leaves too little at 4.6 ps. The margin of
the repair after global route was raised to 15 ps (run 006).

The table below gives the slack in ps.

=========================  ==========  ==========  ==========  ===========
Stage                      SS setup    SS hold     FF hold     Area um2
=========================  ==========  ==========  ==========  ===========
Clock tree, repaired       +34.0       +26.0       +9.4        1,991
Global route, repaired     +34.0       +28.8       +10.1       not read
Routed, extracted          +44.1       +11.7       +4.6        2,014
=========================  ==========  ==========  ==========  ===========

No sign-off was run on this layout.
