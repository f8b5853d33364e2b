.. ----------------------------------------------------------------------
.. signoff_r13.rst
.. make signoff from a clean clone at 0e1fcd1: release 1.4
.. ----------------------------------------------------------------------

===============================
Sign-off run 13 (release 1.4)
===============================

``make signoff`` ran in a fresh clone of commit 0e1fcd1 with an empty
build folder, from 08:08 to 13:03 (17,695 s) (UTC). The change from
sign-off run 12 that reaches the run is the lane's abstract, whose supply
pins are cut at the top's landings (lane pins run 1, commit bdc8a67).
``SIGNOFF_RECORD`` was not set, so the ``record`` item of each
configuration compared the run's figures with ``runs/signoff.csv`` and
passed.

Every level reads SIGNOFF PASS and every project step passes. This run
closes the static drop of both tops, which runs 9 to 12 left open.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dunker_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS acq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dunker_acq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   39 passed, 0 failed

Reproduction
============

The run rebuilt every result from the committed files. Its results equal
those of the runs that it follows, compared by checksum:

- The lane's synthesized netlist, final netlist and DEF, and its timing
  models and latency files, equal sign-off run 12's. Its abstract
  equals that of lane pins run 2, and it differs from run 12's only in
  the supply pin shapes ("views: VDD pins, 25 straps in 425 pieces",
  "VSS pins, 25 straps in 400 pieces" in the views log).
- The top's final netlist and DEF equal lane pins run 2's, which equal
  run 12's.
- The ECO lane's and the ECO top's final netlists and DEFs equal run
  12's. The lane's ECO ran two rounds (166 resized and 8 buffers, then
  7 resized and 1 buffer) and the top's one (1 resized, 4 buffers), as
  in run 12.

Drop
====

The ``ir`` item of both tops, open in runs 9 to 12, passes. The next
block gives the frozen top's lines.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1169 s
   pass 1.333 % (at most 1.7), 9.33 mV at clkbuf_5_17_0_clknet_trunk_5_regs (199.476, 228.69)
   pass 1.1301 % (at most 1.7), 7.91 mV at clkbuf_5_20_0_clknet_trunk_5_regs (199.476, 185.76)

The ECO top reads 1.3431% and 1.1571%. The lanes' nodes read 3.4 mV on
VDD (``u_lane3,VDD,M1,354.1800,285.6830,0.696616``) and 3.7 mV on VSS
(``u_lane3,VSS,M1,354.3720,285.6850,0.003652``), where run 12 read 24.9
and 44.5 mV. The lane reads 0.554% against 0.8% (ECO lane 0.562%).

Project checks
==============

The next block gives the result lines of the project's checks.

.. code-block:: text

   flat_timing      PASS worst_slack=5.7ps        eco_flat_timing  PASS worst_slack=5.1ps
   clocks           PASS slow:insertion=464.9ps,skew=81.1ps,port=251.3ps,inside=196.1ps
   eco_clocks       PASS slow:insertion=468.6ps,skew=82.9ps,port=254.2ps,inside=200.3ps
   ir               PASS sum=1.887% <=2.5%        eco_ir           PASS sum=1.905% <=2.5%
   ir_cells         PASS top=1.333%,sum=1.887%    eco_ir_cells     PASS top=1.343%,sum=1.905%
   shares           PASS acq_lane_slvt=12.5%,dunker_acq_slvt=13.1%,lane_utilization=53.8%
   eco_shares       PASS acq_lane_slvt=3.3%,dunker_acq_slvt=4.3%,lane_utilization=53.8%
   eco_banned       PASS acq_lane=0,dunker_acq=0
   cap_whatif       PASS repaired_setup=2.0ps,kit_hold=5.5ps,gap_raised=-12.2ps,gap_kit=-59.0ps >=0ps
   scan             4 of 4 lane and 22 of 22 top chains pass, frozen and ECO netlists

Scan, reset, reset pulse, feed points, macros unmoved, the hand-off and
the checks' own fault runs passed, and the hand-off wrote its 22 files.

Steps
=====

Times are wall seconds. The sign-off runs used four threads each.

=================  =======  =======  ===================================================
Step               Result   Time     Result
=================  =======  =======  ===================================================
lane_gds           pass     4,612 s  47,025 cells at synthesis, final +6.8 ps
lane_signoff       pass     3,139 s  beside kit, eco_lane and top_gds
eco_lane           pass     4,366 s  -59.0 ps swapped, +0.5 ps after round 1, +5.1 after round 2
eco_lane_signoff   pass     2,864 s
top_gds            pass     4,923 s  final +57.4 ps, hold +5.8 ps
eco_top            pass     2,526 s  -1.2 ps swapped, +20.1 ps after one round
top_signoff        pass     5,041 s  ir 1,169 s, drc 5,035 s
eco_top_signoff    pass     4,744 s  setup +20.1 ps, hold +5.1 ps, 238.75 mW
cap_whatif         pass       423 s  lane +2.0 ps and top +21.0 ps after the repair
checks_faults      pass       863 s
=================  =======  =======  ===================================================

The lane's build took 4,612 s where run 12's took 5,627 s, with CI
(``.ci/run``, 713 s) running beside its first 12 minutes in this run.
The machine's memory, logged each minute, peaked at 42 GB of 47 GB.

Not checked
===========

``smp_clk`` and ``reg_clk`` are judged by no check. The kit what-if
still judges the first repair round's estimate before routing (+2.0 ps
at the lane), not the routed ECO lane.
