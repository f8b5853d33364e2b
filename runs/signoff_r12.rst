.. ----------------------------------------------------------------------
.. signoff_r12.rst
.. make signoff from a clean clone at a321f6e: release 1.3
.. ----------------------------------------------------------------------

===============================
Sign-off run 12 (release 1.3)
===============================

``make signoff`` ran in a fresh clone of commit a321f6e with an empty
build folder, from 16:08 to 21:18 (18,614 s) (UTC). The only change from
sign-off run 11 that reaches the run is the kit ECO's loop, which now
goes on with a round while a worst slack lies inside the repair's
margin (kit ECO run 4, ``kit_eco_r4.rst``). ``SIGNOFF_RECORD`` was not
set, so the ``record`` item of each configuration compared the run's
figures with ``runs/signoff.csv`` of run 11 and passed (17 of 17 items
at each level), which is why each level has one passed item more than in
run 11. After the run, ``signoff run signoff/acq_lane_eco.toml --only
timing --record`` on the run's build renewed the ECO lane's timing
figures in that file (``setup_slack_ns`` 0.000504 to 0.005052, 8 items
passed, 4 minutes). Its power, area and wire length stay those of run
11, within 0.01% of run 12's.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN dunker_acq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN dunker_acq_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
   37 passed, 2 failed   (failed steps: eco_ir ir)

The open ``ir`` item of both tops is the tool row of ``signoff/pending``:
signoff 1.6d again draws each lane as one instance at one node. Its
voltage files give ``u_lane0,VDD,M1,71.7720,101.6610,0.675102`` and
``u_lane2,VSS,M1,354.3720,101.6510,0.044514`` at the frozen top, and
``u_lane0,VDD,M1,71.7720,101.6610,0.674971`` and
``u_lane2,VSS,M1,354.3720,101.6510,0.044762`` at the ECO top.

ECO lane
========

The lane's ECO ran two rounds, as in kit ECO run 4.

.. code-block:: text

                          slow setup  slow hold fast setup  fast hold   slew    cap
   Swapped, extracted          -59.0       32.1      276.7        6.5      0      0
   Round 1                       0.5       30.3      276.2        6.5      0      0
   Round 2                       5.1       30.3      276.2        6.5      0      0
   Round 1: 166 resized, 8 buffers, 488 nets routed again, 0 route violations, 0 misses left, 4.5 ps inside the margins
   Round 2: 7 resized, 1 buffers, 29 nets routed again, 0 route violations, 0 misses left, 0.0 ps inside the margins

The ECO lane's sign-off reads ``setup_slack_ns=0.005052`` and
``hold_slack_ns=0.006465`` (run 11: 0.000504 and 0.006465), cell area
6,264.1 um2 and 49.702 mW. The top's ECO ran one round, as in run 11
(1 resized, 4 buffers, 11 nets, +20.1 ps, hold +5.1 ps), and its
sign-off figures equal run 11's.

Project checks
==============

The next block gives the result lines of the project's checks.

.. code-block:: text

   flat_timing      PASS worst_slack=5.7ps        eco_flat_timing  PASS worst_slack=5.1ps
   clocks           PASS slow:insertion=464.9ps,skew=81.1ps,port=251.3ps,inside=196.1ps
   eco_clocks       PASS slow:insertion=468.6ps,skew=82.9ps,port=254.2ps,inside=200.3ps
   ir_cells         PASS top=1.495%,sum=2.049%    eco_ir_cells     PASS top=1.503%,sum=2.065%
   ir               FAIL sum=6.913%               eco_ir           FAIL sum=6.956%   (the tool node)
   shares           PASS acq_lane_slvt=12.5%,dunker_acq_slvt=13.1%,lane_utilization=53.8%
   eco_shares       PASS acq_lane_slvt=3.3%,dunker_acq_slvt=4.3%,lane_utilization=53.8%
   eco_banned       PASS acq_lane=0,dunker_acq=0
   cap_whatif       PASS repaired_setup=2.0ps,kit_hold=5.5ps,gap_raised=-12.2ps,gap_kit=-59.0ps >=0ps
   scan             4 of 4 lane and 22 of 22 top chains pass, frozen and ECO netlists

Scan, reset, reset pulse, feed points, macros unmoved, hand-off and the
checks' own fault runs passed, the what-if's tripled-capacitance fault
included. The ECO flat timing check now reads the ECO lane's +5.1 ps
where run 11 read +0.5 ps.

Steps
=====

Times are wall seconds. The sign-off runs used four threads each.

=================  =======  =======  ===================================================
Step               Result   Time     Result
=================  =======  =======  ===================================================
lane_gds           pass     5,627 s  47,025 cells at synthesis, final +6.8 ps
lane_signoff       pass     3,156 s  beside kit, eco_lane and top_gds
eco_lane           pass     4,262 s  -59.0 ps swapped, +0.5 ps after round 1, +5.1 after round 2
eco_lane_signoff   pass     2,814 s
top_gds            pass     4,888 s  final +57.4 ps, hold +5.8 ps
eco_top            pass     2,447 s  -1.2 ps swapped, +20.1 ps after one round
top_signoff        pass     5,072 s
eco_top_signoff    pass     4,736 s  setup +20.1 ps, hold +5.1 ps, 238.75 mW
cap_whatif         pass       385 s  lane +2.0 ps and top +21.0 ps after the repair
checks_faults      pass       870 s
=================  =======  =======  ===================================================

The lane ECO's second round added 30 minutes to its step, and the run
took 21 minutes longer than run 11. The machine's memory, logged each
minute, peaked at 43 GB of 47 GB while the lane ECO's first routing, the
top's router and the lane's sign-off ran together, and reached at most
41 GB during the second routing.

Not checked
===========

The summed ``ir`` checks fail on the tool node, as in runs 9 to 11.
``smp_clk`` and ``reg_clk`` are judged by no check. The kit what-if
still judges the first round's estimate before routing (+2.0 ps at the
lane), not the routed ECO lane.
