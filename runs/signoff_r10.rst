.. ----------------------------------------------------------------------
.. signoff_r10.rst
.. make signoff from a clean clone at 4efbc28: release 1.1
.. ----------------------------------------------------------------------

===============================
Sign-off run 10 (release 1.1)
===============================

``make signoff`` ran in a fresh clone of commit 4efbc28 with an empty
build folder and ``SIGNOFF_RECORD="acq_lane dunker_acq acq_lane_eco
dunker_acq_eco"``, from 22:19 to 02:54 (16,498 s) (UTC). It is the first
clean run with the top's clock trunk, lane H and upper tree levels on M6
and M7 (commit 2a3504a) and with the reordered chains of
``scripts/signoff_steps.sh`` (the lane's sign-off beside the lane's ECO,
the top's ECO beside the ECO lane's sign-off, the top's ECO at eight
threads). Its figures are recorded in ``signoff.csv`` (four
configurations; the two lane rows are unchanged).

The frozen lane and the ECO lane reproduce sign-off run 9 (same figures,
same ECO round: 4,996 swaps, 166 resized, 8 buffers, 488 nets, +0.5 ps).
The frozen top reproduces the layer trial of ``dunker_acq_cts_r9.rst``
(``r9b``): global route +40.8 ps and +20.0 ps, final +57.4 ps and +5.8 ps.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dunker_acq (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dunker_acq_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   36 passed, 3 failed   (failed steps: eco_ir ir cap_whatif)

The open ``ir`` item of both tops is the tool row: the tool's generated
script again gives each lane as one instance (``"u_lane0"
"0.04943765460307664"``, ECO ``"u_lane0" "0.04970163429411692"``) and its
voltage files put the worst nodes there (``u_lane0,VDD,M1,71.7720,101.6610,0.675102``,
``u_lane2,VSS,M1,354.3720,101.6510,0.044514``). Signoff 1.6d was tried
again; the result is unchanged from run 9.

Project checks
==============

The next table gives the result lines of the project's checks.

.. code-block:: text

   clocks        PASS slow: insertion 464.9 ps, skew 81.1, port 251.3, inside 196.1; fast: 319.7, 75.9, 170.2, 145.4
   eco_clocks    PASS slow: insertion 468.6 ps, skew 82.9, port 254.2, inside 200.3; fast: 322.8, 77.3, 172.8, 148.7
   flat_timing   PASS worst_slack=5.7ps        eco_flat_timing  PASS worst_slack=0.5ps
   ir_cells      PASS top=1.495%,sum=2.049%    eco_ir_cells     PASS top=1.503%,sum=2.065%
   ir            FAIL sum=6.913%               eco_ir           FAIL sum=6.956%   (the tool node)
   shares        PASS lane SLVT 12.5%, top 13.1%, lane utilization 53.8%
   eco_shares    PASS lane SLVT 3.3%, top 4.3%, lane utilization 53.8%
   eco_banned    PASS acq_lane=0,dunker_acq=0
   eco_macros    PASS moved=0,turned=0,missing=0,added=0,outline=0 (lane and top)
   scan          4 of 4 lane and 22 of 22 top chains pass, frozen and ECO netlists
   cap_whatif    FAIL worst_raised_slack=-12.2ps,worst_kit_slack=-59.0ps (frozen lane; top +57.4, +37.2, -1.2)
   handoff       pass, 22 files

Reset, reset pulse, feed points and the checks' own fault runs passed.

Steps
=====

Times are wall seconds. The sign-off runs used four threads each.

=================  =======  =======  ===================================================
Step               Result   Time     Result
=================  =======  =======  ===================================================
lane_gds           pass     5,076 s  47,025 cells at synthesis
lane_signoff       pass     2,589 s  beside kit, eco_lane and eco_lane_views
eco_lane           pass     2,107 s  -59.0 ps swapped, +0.5 ps after one round
eco_lane_signoff   pass     2,431 s
top_gds            pass     4,216 s  final +57.4 ps, hold +5.8 ps
eco_top            pass     2,149 s  -1.2 ps swapped, +20.1 ps after one round
top_signoff        pass     4,303 s
eco_top_signoff    pass     4,234 s  setup +20.1 ps, hold +5.1 ps, 238.75 mW
=================  =======  =======  ===================================================

The top's ECO
=============

With the clock nets on M6 and M7, the swaps alone left one endpoint at
-1.2 ps, where run 9's top needed no repair. The path is the one of the
kit what-if, from ``u_search.g_surface[1].u_surface_unit.mag_valid`` to
``u_search.u_sequencer.rate[21]``. At +81.4 ps on the frozen top it
holds four banned cells: the SLVT scan flop at its start and three
fractional SLVT gates. Their LVT twins add 60.8 ps, and the raised
capacitance and the slower slews along the path another 23.0 ps, while
the capture clock moves by 1.1 ps (paths read with the frozen
top's extraction and with the ECO stage's first extraction, slow corner).

==================================  ==========  ==========  =======
Stage of the path                   Frozen      Swapped     Added
==================================  ==========  ==========  =======
``mag_valid`` SDFHx1, CLK to QN     90.1 ps     110.6 ps    20.5 ps
``_24013_`` NOR3xp33                78.7 ps     98.5 ps     19.8 ps
``_30233_`` INVxp33                 56.8 ps     71.2 ps     14.4 ps
``_30334_`` INVxp67                 15.4 ps     21.5 ps     6.1 ps
Data arrival at ``rate[21]``        1,182.4 ps  1,266.2 ps  83.8 ps
==================================  ==========  ==========  =======

Its repair round resized one cell on that path and buffered seven slew
nets (four buffers); 11 nets were routed again and the whole top's
detailed routing ran again at eight threads (about 30 minutes), with no
violation left. After extraction the ECO top reads +20.1 ps.

Not checked
===========

``smp_clk`` and ``reg_clk`` have no limit and are judged by no check.
The clocks check writes OpenSTA's ``report_clock_latency`` for every
clock (``build/checks*/clocks/CORNER/latency.txt``), which gives, with
derates, earliest early to latest late:

==================  ==================  ==================
Clock and corner    Frozen              After the ECO
==================  ==================  ==================
``smp_clk`` slow    203.2 to 238.8 ps   203.8 to 239.5 ps
``smp_clk`` fast    130.5 to 152.8 ps   130.8 to 152.7 ps
``reg_clk`` slow    119.7 to 153.2 ps   119.9 to 154.4 ps
``reg_clk`` fast    82.0 to 108.4 ps    82.0 to 109.4 ps
==================  ==================  ==================

The summed ``ir`` checks fail on the tool node, as in run 9.
