.. ----------------------------------------------------------------------
.. signoff_r3.rst
.. make signoff on the rebuilt levels: the lane passes, the top is open
.. ----------------------------------------------------------------------

==========================
Sign-off run 3
==========================

``make signoff`` (``scripts/signoff_steps.sh``, with
``SIGNOFF_RECORD=acq_lane``) ran on the levels rebuilt this round
(``acq_lane_route_r4.rst``, ``dunker_acq_route_r5.rst``), from commit
dad25c2, with the top's last stages from 5a3b053. Its steps
and their outcomes:

=============  =======  ==================================================
Step           Result   Cause
=============  =======  ==================================================
lane_gds       pass     up to date (synthesis ran again, netlist kept)
lane_views     pass     views unchanged
lane_signoff   FAIL     27 checks passed; ``record`` failed only on its
                        pending row, which the recording run made stale
top_gds        pass     GDS merge on the top's final stage
top_signoff    FAIL     see below
scan_lane      pass     every lane chain shifts on the final netlist
scan_top       pass     every top chain shifts on the final netlist
scan_fault     pass     the planted chain fault is caught
reset_check    pass     no control output unknown after reset
reset_fault    pass     the planted fault is caught
flat_timing    FAIL     could not run: see "Checks that could not run"
clocks         FAIL     could not run: see "Checks that could not run"
shares         FAIL     lane utilization 51.7% against 52 to 56%
ir             FAIL     summed drop 5.602%: the top's figure is a lane node
cap_whatif     FAIL     worst raised slack -13.3 ps
checks_faults  pass     every planted fault is caught (ir-cells included)
=============  =======  ==================================================

The lane
========

The recording run wrote the lane's figures to ``runs/signoff.csv``. A
second full run of the lane on the same layout then read:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +4.4 ps and hold +6.1 ps, 41.57 mW, a drop of 0.49%, clock
latency 181.4 ps and skew 53.8 ps inside the lane, mutants 96.7% and
80% in control.

The top
=======

.. code-block:: text

   SIGNOFF FAIL dunker_acq (not signed off): 21 passed; failed: gatesim, drc, clocks, electrical; open: routing, ir, slack, levels, record

``gatesim``, ``drc`` and ``electrical`` passed every item and failed
only on pending rows that the rebuild had made stale; the rows are gone.
``levels`` read the lane's recording run, which then said FAIL; a
partial run (``--only levels``) after the lane's passing run failed only
on its stale row, which is gone too. What remains:

- ``slack``: hold -0.328 ps at the fast corner, in func and shift, on
  ``u_search.u_code_generator.phase[18]/SI`` from
  ``u_search.g_surface[0].u_surface_unit.stage1_mag[6]/QN``; setup
  +75.4 ps.
- ``clocks``: clock slew 138.01 ps against 60 ps at the typical corner on
  ``lane_ref_data[156]/CLK`` and 2 other pins of 4,300, which hang on a
  level-3 net of the reference broadcast's gated clock, about 64 um from
  its BUFx12f driver.
- ``routing``: 2 M1 spacing markers at one place (205.6, 20.6 um), which
  the router did not report.
- ``ir``: 3.88% on VDD and 5.11% on VSS, at the one node that the
  analysis gives each lane (u_lane0 at 74.5, 103.7 um), which carries the
  lane's whole 41.57 mW. In the same run the top's own cells drop at most
  9.7 mV (1.38%) on VDD and 10.8 mV (1.55%) on VSS, under the top's 1.7%
  (the project's ``ir-cells`` check, run by hand after the steps). Sign-
  off run 2, on the 40 um mesh, read 12.4% and 6.6%, and 69 mV on the
  top's own cells.
- ``record``: no recorded figures for the top.

A full run of the top at commit b59317f, with those rows gone, read:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dunker_acq (not signed off): 25 passed; open: routing, ir, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The top's power is 206.2 mW (197.2 mW in macros, of which 166.3 mW are
the four lanes), its mutants 86.7% and 100% in control.

Checks that could not run
=========================

Under ``make signoff`` the flat-timing and clock checks read the
placement-stage netlists (``build/checks/placed/acq_lane.v``), which do
not exist in a sign-off build, and failed as unable to run:

.. code-block:: text

   flat-timing: cannot run: func_slow: sta exited with 1: Error: flat_timing.tcl, 18 CHECK_LANE_NETLIST: cannot read build/checks/placed/acq_lane.v

The outer make exports the checks' input paths with their default (the
placement set), and the inner make's ``?=`` then keeps them although the
step asks for ``CHECKS_INPUTS=signoff``. ``scripts/signoff_steps.sh``
now clears them before its steps. The two checks were run again by hand
on the sign-off outputs:

.. code-block:: text

   mode   corner  setup wns    setup tns   fail   hold wns     hold tns   fail
   func   slow          4.4          0.0      0       21.2          0.0      0
   func   fast        312.0          0.0      0       -0.3         -0.3      1
   shift  slow       5922.0          0.0      0       21.2          0.0      0
   shift  fast       6096.4          0.0      0       -0.3         -0.3      1
   CHECK flat-timing FAIL worst_slack=-0.3ps >=0ps
   CHECK clocks FAIL slow:insertion=526.0ps,skew=112.2ps,port=306.1ps,inside=201.7ps;fast:insertion=383.8ps,skew=102.9ps,port=225.3ps,inside=148.5ps

Flat timing finds the one hold miss that the top's run reports, and
nothing inside the lane beyond the lane's own +4.4 ps. The flat skew is
over its 100 ps at both corners, as in sign-off run 2 (120.8 ps).

The other checks
================

.. code-block:: text

   CHECK shares FAIL acq_lane_slvt=13.5%,dunker_acq_slvt=14.4%,lane_utilization=51.7% slvt<=35%,lane_utilization=52..56%
   CHECK ir FAIL sum=5.602% <=2.5%
   CHECK ir-cells PASS top=1.547%,sum=2.041% top<=1.7%,sum<=2.5%
   CHECK cap-whatif FAIL worst_raised_slack=-13.3ps >=0ps

``ir-cells`` was run by hand after the steps; ``make signoff`` runs it
from this commit on. The capacitance what-if reads the lane's setup
from +5.6 to -13.3 ps and the top's from +104.5 to +83.7 ps with M2 to
M5 capacitance 10% higher; it reads the top's base hold at -11.2 ps,
against sign-off's -0.3 ps, which is not explained yet.
