.. ----------------------------------------------------------------------
.. signoff_r4.rst
.. make signoff from a clean checkout at one commit
.. ----------------------------------------------------------------------

==========================
Sign-off run 4
==========================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit
cabfc49 with an empty build folder, with
``SIGNOFF_RECORD="acq_lane dunker_acq"``. It built both levels from
synthesis to GDS, ran ``signoff run`` at each level and then the
project's own checks. It took 3 hours 33 minutes (19:12 to 22:45) on
the 15-core machine, beside other flow runs. Its steps and their
outcomes:

=============  =======  =======  ==================================================
Step           Result   Time     Cause
=============  =======  =======  ==================================================
lane_gds       pass     5,111 s  synthesis to GDS, repair and swaps stages included
lane_views     pass     94 s     abstract, three timing models, latencies
lane_signoff   pass     1,459 s  ``SIGNOFF PASS acq_lane: 28 passed``
top_gds        pass     2,465 s  synthesis to GDS on the lane's views
top_signoff    FAIL     2,646 s  see below
scan_lane      pass     49 s     every lane chain shifts on the final netlist
scan_top       pass     279 s    every top chain shifts on the final netlist
scan_fault     pass     33 s     the planted chain fault is caught
reset_check    pass     11 s     no control output unknown after reset
reset_fault    pass     12 s     the planted fault is caught
flat_timing    FAIL     297 s    hold -0.3 ps at the fast corner, one endpoint
clocks         FAIL     161 s    flat skew 112.2 ps against 100 ps
shares         FAIL     2 s      lane utilization 51.7% against 52 to 56%
ir             FAIL     0 s      summed drop 5.602%: the top's figure is a lane node
ir_cells       pass     1 s      top's own cells 1.55%, 2.04% summed
cap_whatif     FAIL     155 s    worst raised slack -24.0 ps (lane setup)
checks_faults  pass     281 s    every planted fault is caught
=============  =======  =======  ==================================================

Repeatability
=============

The lane's final DEF, netlist and three timing models are byte-identical
to those of the working build folder, which was built over several
commits with stages restarted (sign-off run 3); the GDS differs only in
the time stamp of its header. The top's sign-off figures equal those of
the run at b59317f: setup +75.4 ps, hold -0.3 ps, 206.18 mW, the same
two M1 markers and the same drop figures.

The top
=======

.. code-block:: text

   OPEN  routing      4 of 5 items passed, 976 s
   OPEN  ir           0 of 2 items passed, 1079 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dunker_acq:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dunker_acq (not signed off): 25 passed; failed: record; open: routing, ir, slack, clocks

``record`` failed only on its pending row, which the recording made
stale; the row is removed, and the 16 recorded figures are committed in
``runs/signoff.csv``. ``slack``, ``clocks`` and ``routing`` are the misses
that the top's repair stage mends at commit 872657d and after
(``dunker_acq_fix_r1.rst``).

The project's checks
====================

.. code-block:: text

   mode   corner  setup wns    setup tns   fail   hold wns     hold tns   fail
   func   slow          4.4          0.0      0       21.2          0.0      0
   func   fast        312.0          0.0      0       -0.3         -0.3      1
   shift  slow       5922.0          0.0      0       21.2          0.0      0
   shift  fast       6096.4          0.0      0       -0.3         -0.3      1
   CHECK flat-timing FAIL worst_slack=-0.3ps >=0ps

   slow: 23612 registers, insertion 526.0 ps, skew 112.2 ps
   fast: 23612 registers, insertion 383.8 ps, skew 102.9 ps
   CHECK clocks FAIL slow:insertion=526.0ps,skew=112.2ps,port=306.1ps,inside=201.7ps;fast:...

   CHECK shares FAIL acq_lane_slvt=13.5%,dunker_acq_slvt=14.4%,lane_utilization=51.7% slvt<=35%,lane_utilization=52..56%
   CHECK ir FAIL sum=5.602% <=2.5%

   level       check  corner     base   raised   change  ps
   acq_lane    setup  slow        4.4    -24.0    -28.4
   acq_lane    hold   fast        6.1      6.9      0.8
   dunker_acq  setup  slow       75.4     53.9    -21.5
   dunker_acq  hold   fast       -0.3      2.4      2.7
   CHECK cap-whatif FAIL worst_raised_slack=-24.0ps >=0ps

Flat timing and clocks ran inside ``make signoff``. In sign-off run 3
they could not, because the outer make exported the placement-set input
paths.

The capacitance what-if now reads the base figures that sign-off reads
(lane +4.4 and +6.1 ps, top +75.4 and -0.3 ps). In sign-off run 3 the
same inherited setting (``CHECK_CLOCK_TREE_BUILT=0``, the placement
set's) had timed it with ideal clocks, which gave the top's base hold of
-11.2 ps that did not match sign-off, and a lane raised setup of
-13.3 ps. With propagated clocks the kit update's capacitance takes the
lane's setup to -24.0 ps: that is the gap the ECO faces.
