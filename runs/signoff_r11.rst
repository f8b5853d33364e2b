.. ----------------------------------------------------------------------
.. signoff_r11.rst
.. make signoff from a clean clone at a79b7f4: release 1.2
.. ----------------------------------------------------------------------

===============================
Sign-off run 11 (release 1.2)
===============================

``make signoff`` ran in a fresh clone of commit a79b7f4 with an empty
build folder and ``SIGNOFF_RECORD="acq_lane dunker_acq acq_lane_eco
dunker_acq_eco"``, from 03:55 to 08:44 (17,342 s) (UTC). The only change
from sign-off run 10 that reaches the run is the kit what-if's criterion
(``kit_whatif_r2.rst``). Both levels' synthesized and final netlists
equal run 10's byte for byte, and every figure below equals run 10's.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dunker_acq (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dunker_acq_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   37 passed, 2 failed   (failed steps: eco_ir ir)

The open ``ir`` item of both tops is the tool row of ``signoff/pending``:
signoff 1.6d again draws each lane as one instance at one node. Its
voltage file gives ``u_lane0,VDD,M1,71.7720,101.6610,0.675102`` and
``u_lane2,VSS,M1,354.3720,101.6510,0.044514``, as in runs 9 and 10.

Project checks
==============

The next block gives the result lines of the project's checks.

.. code-block:: text

   flat_timing      PASS worst_slack=5.7ps        eco_flat_timing  PASS worst_slack=0.5ps
   clocks           PASS slow:insertion=464.9ps,skew=81.1ps,port=251.3ps,inside=196.1ps
   eco_clocks       PASS slow:insertion=468.6ps,skew=82.9ps,port=254.2ps,inside=200.3ps
   ir_cells         PASS top=1.495%,sum=2.049%    eco_ir_cells     PASS top=1.503%,sum=2.065%
   ir               FAIL sum=6.913%               eco_ir           FAIL sum=6.956%   (the tool node)
   shares           PASS acq_lane_slvt=12.5%,dunker_acq_slvt=13.1%,lane_utilization=53.8%
   eco_shares       PASS acq_lane_slvt=3.3%,dunker_acq_slvt=4.3%,lane_utilization=53.8%
   eco_banned       PASS acq_lane=0,dunker_acq=0
   cap_whatif       PASS repaired_setup=2.0ps,kit_hold=5.5ps,gap_raised=-12.2ps,gap_kit=-59.0ps >=0ps
   scan             4 of 4 lane and 22 of 22 top chains pass, frozen and ECO netlists

Scan, reset, reset pulse, feed points, macros unmoved, hand-off (22
files) and the checks' own fault runs passed, the what-if's
tripled-capacitance fault included.

Steps
=====

Times are wall seconds. The sign-off runs used four threads each.

=================  =======  =======  ===================================================
Step               Result   Time     Result
=================  =======  =======  ===================================================
lane_gds           pass     5,599 s  47,025 cells at synthesis, final +6.8 ps
lane_signoff       pass     2,955 s  beside kit, eco_lane and eco_lane_views
eco_lane           pass     2,436 s  -59.0 ps swapped, +0.5 ps after one round
eco_lane_signoff   pass     2,688 s
top_gds            pass     4,708 s  final +57.4 ps, hold +5.8 ps
eco_top            pass     2,249 s  -1.2 ps swapped, +20.1 ps after one round
top_signoff        pass     4,336 s
eco_top_signoff    pass     3,990 s  setup +20.1 ps, hold +5.1 ps, 238.75 mW
cap_whatif         pass       319 s  lane +2.0 ps and top +21.0 ps after the repair
checks_faults      pass       749 s
=================  =======  =======  ===================================================

The run took 14 minutes longer than run 10, mostly in the lane's and
the top's builds, which shared the machine with a CI run and the what-if
trial for the first 20 minutes.

Not checked
===========

The summed ``ir`` checks fail on the tool node, as in runs 9 and 10.
``smp_clk`` and ``reg_clk`` are judged by no check; their latencies are
those of run 10.
