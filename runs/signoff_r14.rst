.. ----------------------------------------------------------------------
.. signoff_r14.rst
.. make signoff at 2fed40c: capture fix, tops open on slew
.. ----------------------------------------------------------------------

======================================
Sign-off run 14 (capture fix, open)
======================================

``make signoff`` ran at commit 2fed40c, whose RTL change (9c077f7) makes
capture keep the mode that a running sweep latched at its start. The
build folder started empty. The lane's stages were made first in it by
``make gds LEVEL=acq_lane`` at 5d63980 (23:04 to 00:29 UTC), whose lane
sources equal 2fed40c's, and the clone then moved to 2fed40c. Make kept
the lane, since its stamps compare the sources' checksums (``lane_gds``
passed in 0 s), and rebuilt the top. The run went from 00:30 to
04:28 (237 min), and make's exit status was 2 (UTC). ``SIGNOFF_RECORD`` named both tops.

The lane passes at both configurations. Both tops fail one check,
``electrical``, on the same two nets, and pass every other one.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dunker_acq (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL dunker_acq_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   37 passed, 2 failed (failed steps: eco_top_signoff top_signoff)

The lane's figures equal sign-off run 13's: setup +6.8 ps, hold +5.7
ps, 6,259.9 um2, 49.44 mW, drop 0.554% (ECO lane +5.1 ps, +6.5 ps,
0.562%).

Slew and capacitance
====================

The frozen top's lines at the slow corner:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _26071_/B 0.4489 ns (at most 0.32), wire13234/Y 0.4371 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst wire13234/Y 26.6 fF (at most 23.04)

The ECO top reads 5 pins over (``_26071_/B`` 0.5173 ns) and the same
26.6 fF at ``wire13259/Y``, the same buffer after renumbering. The
flow saw the misses: the threshold-voltage stage reads "slew misses 4
capacitance misses 1" on the repaired and extracted database, and a
swap cannot mend them.

Both misses are on nets that the repair stage (``flow/fix.tcl``)
buffered with ``repair_design``. It took the hold buffer HB1xp67 as its
cheapest buffer: ``wire13234`` stands at (3.6, 166.3) um beside the
input buffer ``place7857`` and drives ``_26071_/B`` at (149.2, 165.5) um,
and ``wire13233`` drives ``_40258_/B`` (330.2 ps) the same way. The
placement estimate kept both inside the limits less 10%, and the routed
nets missed them. The top holds seven HB1xp67 buffers named ``wire*``
after the repair stage, and the lane one.

Fix and trial
=============

``flow/fix.tcl`` now bars the HB* cells from ``repair_design`` and frees
them again for hold repair. The stage, its extraction and the
threshold-voltage stage were run on a copy of this run's routed top
(run ``t17``, 11 routing threads as in the flow):

.. code-block:: text

   Repaired setup    67.8 ps  hold     6.6 ps  slew misses 0  capacitance misses 0   (unrouted estimates on the changed nets)
   Cells new, resized or moved: 36, removed: 0, nets routed again: 68
   After    setup    67.5 ps  hold     6.4 ps  slew misses 0  capacitance misses 0

This trial ran the flow's own checks only. No sign-off has run on it,
and the change also reaches the lane's repair stage, so both levels
need a new ``make signoff``.

Figures
=======

The next table gives this run's figures of the top.

===========================  ====================  ====================
Figure                       Frozen top            ECO top
===========================  ====================  ====================
Setup, slow corner           +67.5 ps              +33.8 ps
Hold, fast corner            +6.4 ps               +6.7 ps
Drop, VDD and VSS            1.051%, 1.276%        1.059%, 1.278%
Drop summed with the lane    1.830%                1.839%
Clock insertion, slow        443.2 ps              444.7 ps
Lane port, inside a lane     237.9 ps, 196.1 ps    240.0 ps, 200.2 ps
Skew, flat, slow             78.0 ps               77.1 ps
Flat timing                  +5.7 ps               +5.1 ps
Power                        237.42 mW             238.52 mW
Cell area                    3,820.1 um2           3,820.5 um2
===========================  ====================  ====================

DRC, LVS, routing, equivalence, the bench and its gate-level runs,
coverage and mutants pass at both tops. The top's repair stage took
1,827 s of the top's 4,994 s to GDS.

Steps
=====

The next table gives the steps of ``scripts/signoff_steps.sh``. Times
are wall seconds, and the sign-off runs used four threads each.

=================  =======  =======  ==================================================
Step               Result   Time     Result
=================  =======  =======  ==================================================
lane_gds           pass         0 s  kept from the build at 5d63980 (5,113 s there)
lane_signoff       pass     3,010 s  beside kit, eco_lane and top_gds
eco_lane           pass     4,252 s  two rounds (166 and 7 resized), +5.1 ps
eco_lane_signoff   pass     3,321 s
top_gds            pass     4,995 s  final +67.5 ps, hold +6.4 ps
eco_top            pass     2,736 s  +34.0 ps swapped, +33.8 ps after one round
top_signoff        FAIL     5,647 s  electrical only
eco_top_signoff    FAIL     5,469 s  electrical only
cap_whatif         pass       438 s  lane +2.0 ps and top +34.0 ps after the repair
checks_faults      pass       985 s
=================  =======  =======  ==================================================

The other 29 steps passed: views, kit, feed points, macros unmoved,
scan (4 of 4 lane and 22 of 22 top chains, frozen and ECO), reset,
reset pulse, banned cells (0 and 0), shares, clocks, drop, flat timing,
the hand-off (22 files) and their fault runs. The machine's memory,
logged each minute, peaked at 43 GB of 47 GB.

Not checked
===========

``runs/signoff.csv`` took this run's figures of the tops in the clone
(``record`` not compared), and they were not committed, because neither
top is signed off. ``smp_clk`` and ``reg_clk`` are judged by no check.
