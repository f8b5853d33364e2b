.. ----------------------------------------------------------------------
.. lane_pins_r2.rst
.. make signoff over sign-off run 12's build with the pieced lane pins
.. ----------------------------------------------------------------------

=====================
Lane pins, run 2
=====================

``make signoff`` ran at commit 0d63526, whose flow equals the current
one, in a copy of sign-off run 12's build folder (release 1.3, a321f6e),
from 04:12 to 07:34 (12,124 s, UTC). It is not a clean run: the stages whose inputs kept
their content were not run again. The lane's build and the lane's ECO
(the content sums of their sources are unchanged) took 1 s and 92 s.
The lane's views were written again, and only the abstract changed,
with its supply pins cut at the landings (lane pins run 1). Every stage
of the top that reads the abstract then ran again, from the floorplan
to GDS, as did the top's ECO, all four ``signoff run`` configurations
and every project check.

The top's netlist and DEF are equal to run 12's, and its GDS differs
only in its header date, so the change reaches the sign-off results only
through the lane master's pin shapes.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dunker_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dunker_acq_eco: 31 passed; not applicable: antenna, rebuilt, faults
   39 passed, 0 failed

The top's ``ir`` item, open in runs 9 to 12, passes at both tops (ECO
top 1.343% on VDD and 1.157% on VSS). The ECO top has one passed item
more than the frozen one (``frozen``).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1559 s
   drop/VDD: 1.333 % (at most 1.7), 9.33 mV at clkbuf_5_17_0_clknet_trunk_5_regs (199.476, 228.69)
   drop/VSS: 1.1301 % (at most 1.7), 7.91 mV at clkbuf_5_20_0_clknet_trunk_5_regs (199.476, 185.76)

The lanes' nodes now read 3.4 mV on VDD (``u_lane3,VDD,M1,354.1800,
285.6830,0.696616``) and 3.7 mV on VSS (``u_lane3,VSS,M1,354.3720,
285.6850,0.003652``), where run 12 read 24.9 and 44.5 mV. The current
file shows each landing taking its piece's current from M5 into M6:

.. code-block:: text

   M5,60.7800,21.0600,M5,60.7800,31.8600,2.670e-05
   M5,60.7800,21.0600,M6,60.7800,21.0600,3.806e-04

Project checks
==============

The next block gives the result lines of the checks on the frozen
databases.

.. code-block:: text

   flat_timing  PASS worst_slack=5.7ps
   clocks       PASS slow:insertion=464.9ps,skew=81.1ps,port=251.3ps,inside=196.1ps
   ir           PASS sum=1.887% <=2.5%
   ir_cells     PASS top=1.333%,sum=1.887%
   shares       PASS acq_lane_slvt=12.5%,dunker_acq_slvt=13.1%,lane_utilization=53.8%
   cap_whatif   PASS repaired_setup=2.0ps,kit_hold=5.5ps,gap_raised=-12.2ps,gap_kit=-59.0ps
   eco_flat_timing  PASS worst_slack=5.1ps
   eco_clocks   PASS slow:insertion=468.6ps,skew=82.9ps,port=254.2ps,inside=200.3ps
   eco_ir       PASS sum=1.905%
   eco_ir_cells PASS top=1.343%,sum=1.905%
   eco_shares   PASS acq_lane_slvt=3.3%,dunker_acq_slvt=4.3%,lane_utilization=53.8%
   eco_banned   PASS acq_lane=0,dunker_acq=0

The summed ``ir`` check now reads the top's 1.333% with the lane's
0.554%, where run 12 read 6.913%. The next table compares the drop
figures with run 12.

=========================  ===================  ===================
Figure                     Sign-off run 12      Lane pins run 2
=========================  ===================  ===================
Top, VDD (sign-off)        3.557% at u_lane0    1.333%, top's cells
Top, VSS (sign-off)        6.359% at u_lane2    1.130%, top's cells
Top's own cells            1.495%               1.333%
Summed with the lane       6.913% (ir)          1.887% (ir)
ECO top, summed            6.956% (eco_ir)      1.905% (eco_ir)
=========================  ===================  ===================

The top's own cells read 1.333% in place of 1.495%, because a lane's
current no longer reaches the grid beside them through the strap's
middle.

Timing, power, area, scan, reset, feed points, macros unmoved, the
hand-off (88 s) and the checks' fault runs (784 s) passed with the same
figures as run 12: setup +57.4 ps and hold +5.8 ps at the top, +20.1 ps
and +5.1 ps at the ECO top.

Steps
=====

Times are wall seconds. The sign-off runs used four threads each.

=================  =======  =======
Step               Result   Time
=================  =======  =======
lane_gds           pass         1 s
lane_views         pass       103 s
eco_lane           pass        92 s
lane_signoff       pass     2,865 s
eco_lane_signoff   pass     2,802 s
top_gds            pass     4,653 s
eco_top            pass     2,471 s
top_signoff        pass     4,501 s
eco_top_signoff    pass     4,061 s
=================  =======  =======

Not checked
===========

The lane's build and ECO were taken from run 12 by their content sums,
not rebuilt, so the run does not show that a clean checkout rebuilds
them. The figures rest on the same flow as a clean ``make signoff``, but
the release needs that run.
