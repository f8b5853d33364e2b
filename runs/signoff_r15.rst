.. ----------------------------------------------------------------------
.. signoff_r15.rst
.. make signoff at 067b447: repair stage without hold buffers
.. ----------------------------------------------------------------------

=====================================
Sign-off run 15 (repair-stage fix)
=====================================

``make signoff`` ran at commit 067b447 from a clean clone with an empty
build folder. The commit carries the capture fix of 9c077f7 and the
repair stage of a9ef8be, which bars the hold buffers (HB*) from
``repair_design``. The run went from 04:55 to 10:42 UTC (347 min,
about 100 min more than run 14, whose lane had been built ahead), and
make's exit status was 2. ``SIGNOFF_RECORD`` named all four
configurations.

Both lanes pass. Both tops pass every item of every check but one, the
pending rule, and pass in run 15b below. ``signoff/pending`` at 067b447
still held the two electrical rows of sign-off run 14, and the command fails a pending row
under which nothing fails. Commit e1dc731 empties the list.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dunker_acq (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dunker_acq_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   37 passed, 2 failed (failed steps: eco_top_signoff top_signoff)

The frozen top's electrical items at the slow corner, and the item that
failed:

.. code-block:: text

   pass slew/func/SS 0 pins over; worst _30125_/A2 0.2721 ns (at most 0.32)
   pass capacitance/func/SS 0 pins over; worst _24300_/Y 16.07 fF (at most 23.04)
   fail pending/* nothing fails under the pending row dunker_acq:electrical: remove the row

The ECO top reads 0 pins over at every corner as well. Its worst slew is
0.3152 ns at ``_24285_/Y`` (slow corner), 1.5% inside the limit.

Run 15b
=======

Commit e1dc731 empties ``signoff/pending``. The commits between 067b447
and e1dc731 add the bench run ``live_start`` and new checks in
``live_mode``, change documents and empty the list, and change no design
or flow source. ``signoff run`` of both tops then ran at e1dc731 on run
15's build folder, with output folders of their own, three threads
each, from 09:26 to 11:14 UTC, beside the end of run 15. It read run
15's databases, views, kit and lane reports, and ran the bench of
e1dc731. ``--record`` wrote the tops' figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dunker_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dunker_acq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Repair stage
============

The top's repair stage read 23 slew misses on the routed database and
left none, and its ``repair_design`` inserted no HB* cell. Two HB1xp67
buffers named ``wire*`` remain in the top (``wire8848`` and
``wire8849``), from the repair before routing, which the fix does not
cover; both are within the limits (run 14's top held seven). The lane's
stage inserted one buffer, as in run 14.

.. code-block:: text

   Before   setup    33.3 ps  hold     2.0 ps  slew misses 23  capacitance misses 0
   Repaired setup    33.3 ps  hold     5.7 ps  slew misses 0  capacitance misses 0   (unrouted estimates on the changed nets)
   Cells new, resized or moved: 30, removed: 0, nets routed again: 58

The top's routed setup slack is 33.3 ps, against 67.8 ps in run 14.
Its placement and clock tree equal run 14's (30,337 cells, +2.4 ps at
the clock tree), and its global route differs by four cells (30,489
against 30,485), after the lane's views changed with the lane's repair
stage. The worst path runs from the sequencer's ``phase[4]`` to
``lane_cmd_arg[10]`` at the lane port.

The ECO top swapped 2,657 banned cells and needed no repair round. Its
setup slack after the swaps is +11.4 ps with the updated extraction, and
no slack stood inside the margins. The ECO lane took two rounds, as in
runs 13 and 14 (166 resized and 8 buffers, then 6 resized and 1
buffer), and ends at +5.4 ps.

Figures
=======

The next table gives this run's figures.

===========================  ======================  ======================
Figure                       Frozen                  After the kit ECO
===========================  ======================  ======================
Lane setup, slow corner      +6.8 ps                 +5.4 ps
Lane hold, fast corner       +5.7 ps                 +6.5 ps
Lane drop                    0.554%                  0.562%
Lane power, cell area        49.44 mW, 6,260.1 um2   49.70 mW, 6,264.2 um2
Top setup, slow corner       +33.0 ps                +11.4 ps
Top hold, fast corner        +5.5 ps                 +6.0 ps
Top drop, VDD and VSS        1.052%, 1.289%          1.060%, 1.290%
Drop summed with the lane    1.843%                  1.852%
Clock insertion, slow        445.9 ps                447.5 ps
Lane port, inside a lane     239.1 ps, 196.1 ps      241.7 ps, 200.2 ps
Skew, flat, slow and fast    77.2 ps, 70.5 ps        77.2 ps, 74.6 ps
Flat timing                  +5.5 ps                 +5.4 ps
Top power with four lanes    237.43 mW               238.52 mW
Top cell area                3,820.1 um2             3,820.1 um2
===========================  ======================  ======================

The kit what-if passes at lane +2.0 ps and top +11.4 ps after the
repair (gap lane -59.0 ps, top +11.4 ps). DRC, LVS, routing,
equivalence, the bench and its gate-level runs, coverage (98.0% of lines
and 96.1% of branches at the top) and mutants (26 of 30 and 20 of 20)
pass at every level.

Steps
=====

The next table gives the steps of ``scripts/signoff_steps.sh`` that
took longest or failed. Times are wall seconds, and the sign-off runs
used four threads each.

=================  =======  =======  ==================================================
Step               Result   Time     Note
=================  =======  =======  ==================================================
lane_gds           pass     7,415 s  beside a bench, coverage and mutant run and CI
lane_signoff       pass     3,687 s
eco_lane           pass     4,589 s  two rounds, +5.4 ps
eco_lane_signoff   pass     2,504 s
top_gds            pass     5,169 s  final +33.0 ps, hold +5.5 ps
eco_top            pass       195 s  swaps only, +11.4 ps
top_signoff        FAIL     4,689 s  the stale pending row alone
eco_top_signoff    FAIL     4,756 s  the stale pending row alone
checks_faults      pass       955 s
=================  =======  =======  ==================================================

The other 30 steps passed: views, kit, feed points, macros unmoved,
scan (4 of 4 lane and 22 of 22 top chains, frozen and ECO), reset,
reset pulse, banned cells (0 and 0), shares, clocks, drop, flat timing,
the kit what-if, the hand-off (22 files) and their fault runs. The
machine's memory, logged each minute, peaked at 44.4 GB of 47 GB, with
the lane's sign-off, the lane's ECO and the top's routing side by side.

Not checked
===========

``runs/signoff.csv`` holds run 15's figures of the lanes and run 15b's
of the tops, recorded and not compared. ``smp_clk`` and ``reg_clk`` are
judged by no check. The ECO top's worst slew stands 4.8 ps inside the
limit. No single ``make signoff`` of e1dc731 has run.
