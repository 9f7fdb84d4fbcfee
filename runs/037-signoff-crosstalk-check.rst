=====================================================
037 make signoff from a clean checkout with crosstalk
=====================================================

``make signoff THREADS=8`` ran as one command in a fresh clone of commit
0e3edc0, which adds the crosstalk check and its failing case to the steps
of ``make signoff`` and changes no layout input of release 1.2. It took 105
minutes beside other runs and ended with ``signoff: 9 passed, 1 failed``.
The final DEFs of both levels equal those of run 035's build byte for byte.

1 Steps
=======

.. code-block:: text

   SIGNOFF PASS dss_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN dss_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   RESET CHECK PASS
   SCAN SHIFT PASS  (tile, 4 chains; top, 17 chains)
   PASS flat timing  (SS, TT, FF; func and shift; setup +38.33 ps SS, hold +0.83 ps FF)
   === crosstalk-timing FAILED
   crosstalk-timing-case: hold fails without the victim's repair, as it must
   check-floorplan-tile, check-floorplan-top: passed
   signoff: 9 passed, 1 failed

The sign-off verdicts are those of run 034. The counts read 27 and 29
passed against run 034's 26 and 28, as every run without ``--record`` has
read on this machine; the same checks pass. The crosstalk check failed with
the figures of run 035, which its summary repeats line for line in the
plain and coupled states. Its case removed the hold buffer ``hold1686``
from the path to ``window_cur[469]``, which already misses hold by 3.51 ps
under the model on this tile, so on release 1.2 the case shows the check
failing but not the effect of the removal; run 036 shows that on the
coupled tile.

2 Not checked
=============

Nothing was recorded (``--record`` was not given), and the hand-off was not
rebuilt, since no layout changed.
