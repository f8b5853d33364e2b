.. ----------------------------------------------------------------------
.. runs.rst
.. Table of flow runs and their outcomes
.. ----------------------------------------------------------------------

===========
Flow runs
===========

Every flow run that decided something is listed in the next table, with
the stage it reached. Timing is at the slow corner with 5% derates and the
specification's uncertainties, with ideal clocks before the clock tree. A
dash marks a figure that the stage does not give. Each run has a short
record in this folder.

=====================  ==========  ========  ==========  =========  ======  =========  ========  ===========
Run                    Level       Commit    Stage       WNS        TNS     Hold       Overflow  Cell area
=====================  ==========  ========  ==========  =========  ======  =========  ========  ===========
acq_lane_place_r1      acq_lane    b1002d1   placement   -206.6 ps  -20.0   +2.8 ps    0         5,735.7 um2
acq_lane_place_r2      acq_lane    dfb7c46   placement   +3.5 ps    0.0     +1.0 ps    0         5,964.9 um2
acq_lane_place_r3      acq_lane    22451d4   placement   +3.5 ps    0.0     +1.0 ps    0         5,964.9 um2
dunker_acq_place_r1    dunker_acq  a6fcc8d   placement   -89.1 ps   -1.16   +26.3 ps   0         3,462.5 um2
dunker_acq_place_r2    dunker_acq  dfb7c46   placement   -57.9 ps   -0.08   +24.9 ps   0         3,648.7 um2
dunker_acq_place_r3    dunker_acq  b6736d9   placement   -20.2 ps   -0.33   +21.2 ps   0         3,687.5 um2
dunker_acq_place_r4    dunker_acq  22451d4   placement   -20.2 ps   -0.33   +21.2 ps   0         3,687.5 um2
acq_lane_cts_r1        acq_lane    4d21895   clock tree  -90.9 ps   -1.87   +7.5 ps    -         6,298.5 um2
acq_lane_cts_r2        acq_lane    4d21895   clock tree  +11.6 ps   0.0     +7.6 ps    -         6,251.2 um2
dunker_acq_cts_r1      dunker_acq  4d21895   clock tree  +6.7 ps    0.0     +3.1 ps    -         4,050.6 um2
dunker_acq_cts_r2      dunker_acq  4d21895   clock tree  +8.6 ps    0.0     +7.7 ps    -         3,981.2 um2
acq_lane_grt_r1        acq_lane    4d21895   global rt   -4.5 ps    -0.01   +9.1 ps    0         6,302.8 um2
dunker_acq_grt_r1      dunker_acq  4d21895   global rt   +7.2 ps    0.0     +9.9 ps    0         4,025.2 um2
acq_lane_route_r3      acq_lane    2469e83   routed      +11.2 ps   0.0     -1.2 ps    0 DRC     -
dunker_acq_route_r3    dunker_acq  2469e83   routed      -49.2 ps   -1.08   -8.3 ps    1 DRC     -
dunker_acq_place_r5    dunker_acq  1b19845   placement   -32.6 ps   -0.17   +21.0 ps   0         3,685.0 um2
dunker_acq_cts_r3      dunker_acq  1b19845   clock tree  +37.4 ps   0.0     +15.5 ps   -         4,244.4 um2
dunker_acq_grt_r2      dunker_acq  1b19845   global rt   -6.6 ps    -0.03   +19.9 ps   0         4,288.6 um2
dunker_acq_cts_r4      dunker_acq  170691d   clock tree  +37.4 ps   0.0     +12.7 ps   -         4,304.6 um2
dunker_acq_grt_r3      dunker_acq  170691d   global rt   -62.5 ps   -1.84   +20.0 ps   0         4,344.6 um2
dunker_acq_cts_r5      dunker_acq  9c8442b   clock tree  +40.8 ps   0.0     +15.7 ps   -         4,320.4 um2
dunker_acq_grt_r4      dunker_acq  9c8442b   global rt   +17.7 ps   0.0     +20.0 ps   0         4,362.6 um2
dunker_acq_route_r4    dunker_acq  9c8442b   routed      +42.2 ps   0.0     -2.4 ps    0 DRC     -
acq_lane_place_r4      acq_lane    e930062   placement   -13.4 ps   -0.05   +1.8 ps    0         6,011.6 um2
acq_lane_cts_r3        acq_lane    e930062   clock tree  +11.4 ps   0.0     +13.2 ps   -         6,415.7 um2
acq_lane_grt_r2        acq_lane    e930062   global rt   -29.2 ps   -0.12   +8.2 ps    0         6,469.8 um2
acq_lane_route_r4      acq_lane    e930062   routed      -8.0 ps    -0.01   +8.1 ps    0 DRC     -
acq_lane_fix_r1        acq_lane    dae7f9f   repaired    +4.4 ps    0.0     +11.0 ps   0 DRC     -
dunker_acq_place_r6    dunker_acq  dae7f9f   placement   -22.7 ps   -0.04   +21.8 ps   0         3,685.3 um2
dunker_acq_cts_r6      dunker_acq  dae7f9f   clock tree  +49.9 ps   0.0     +10.1 ps   -         4,302.6 um2
dunker_acq_grt_r5      dunker_acq  dae7f9f   global rt   +42.2 ps   0.0     +14.0 ps   0         4,342.7 um2
dunker_acq_route_r5    dunker_acq  5a3b053   routed      +75.4 ps   0.0     -0.3 ps    0 DRC     -
dunker_acq_fix_r1      dunker_acq  872657d   repaired    +76.7 ps   0.0     +5.2 ps    0 DRC     -
dunker_acq_fix_r2      dunker_acq  7e53987   repaired    +76.7 ps   0.0     +5.2 ps    0 DRC     -
acq_lane_place_r5      acq_lane    1496fcc   placement   -5.7 ps    -0.01   -3.6 ps    0         5,931.5 um2
acq_lane_cts_r4        acq_lane    1496fcc   clock tree  +11.7 ps   0.0     +13.3 ps   -         6,311.2 um2
acq_lane_grt_r3        acq_lane    1496fcc   global rt   +0.6 ps    0.0     +6.2 ps    0         6,368.0 um2
acq_lane_route_r5      acq_lane    1496fcc   routed      +18.0 ps   0.0     +8.6 ps    0 DRC     -
acq_lane_fix_r2        acq_lane    b650acb   repaired    +22.4 ps   0.0     +8.7 ps    0 DRC     -
dunker_acq_place_r7    dunker_acq  693da75   placement   +65.4 ps   0.0     +20.7 ps   0         3,659.7 um2
dunker_acq_cts_r7      dunker_acq  693da75   clock tree  +46.1 ps   0.0     +13.2 ps   -         4,286.1 um2
dunker_acq_grt_r6      dunker_acq  693da75   global rt   -7.4 ps    -0.01   +17.1 ps   0         4,333.5 um2
dunker_acq_route_r6    dunker_acq  693da75   routed      -19.2 ps   -       +5.5 ps    0 DRC     -
dunker_acq_fix_r3      dunker_acq  693da75   repaired    +17.3 ps   0.0     +13.3 ps   0 DRC     -
dunker_acq_place_r8    dunker_acq  188d84b   placement   +75.3 ps   0.0     +24.7 ps   0         3,623.2 um2
dunker_acq_cts_r8      dunker_acq  188d84b   clock tree  +48.4 ps   0.0     +17.4 ps   -         4,237.7 um2
dunker_acq_grt_r7      dunker_acq  188d84b   global rt   +40.1 ps   0.0     +8.9 ps    0         4,281.4 um2
acq_lane_place_r6      acq_lane    365c056   placement   -14.5 ps   -0.02   +8.0 ps    0         5,960.6 um2
acq_lane_cts_r5        acq_lane    365c056   clock tree  +12.9 ps   0.0     +13.3 ps   -         6,346.2 um2
acq_lane_grt_r4        acq_lane    365c056   global rt   -25.4 ps   -0.03   +11.9 ps   0         6,412.8 um2
acq_lane_route_r6      acq_lane    365c056   routed      +6.2 ps    0.0     +11.3 ps   0 DRC     -
acq_lane_fix_r3        acq_lane    365c056   repaired    +6.2 ps    0.0     +10.8 ps   0 DRC     -
signoff_r7 lane        acq_lane    f1d1ac8   signed off  +6.2 ps    0.0     +3.1 ps    0 DRC     6,289.3 um2
signoff_r7 top         dunker_acq  f1d1ac8   signed off  +48.5 ps   0.0     +8.8 ps    0 DRC     3,860.2 um2
kit_margin_r1          acq_lane    53f8391   clock tree  +11.2 ps   0.0     +13.3 ps   -         6,326.2 um2
signoff_r8 lane        acq_lane    53f8391   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r8 top         dunker_acq  53f8391   signed off  +51.4 ps   0.0     +5.7 ps    0 DRC     3,876.7 um2
kit_eco_r2 lane        acq_lane    53f8391   ECO         +0.5 ps    0.0     +6.5 ps    0 DRC     6,263.8 um2
kit_eco_r2 top         dunker_acq  53f8391   ECO         +5.4 ps    0.0     +7.6 ps    -         -
dunker_acq_cts_r9      dunker_acq  80347e5   final       +33.0 ps   0.0     +8.1 ps    0 DRC     -
dunker_acq_cts_r9b     dunker_acq  2a3504a   final       +57.4 ps   0.0     +5.8 ps    0 DRC     -
signoff_r9 lane        acq_lane    80347e5   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r9 top         dunker_acq  80347e5   signed off  +33.0 ps   0.0     +8.1 ps    0 DRC     3,879.0 um2
signoff_r9 ECO lane    acq_lane    80347e5   signed off  +0.5 ps    0.0     +6.5 ps    0 DRC     -
signoff_r9 ECO top     dunker_acq  80347e5   signed off  +4.1 ps    0.0     +8.5 ps    0 DRC     3,879.0 um2
signoff_r10 lane       acq_lane    4efbc28   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r10 top        dunker_acq  4efbc28   signed off  +57.4 ps   0.0     +5.8 ps    0 DRC     3,826.2 um2
signoff_r10 ECO lane   acq_lane    4efbc28   signed off  +0.5 ps    0.0     +6.5 ps    0 DRC     6,263.8 um2
signoff_r10 ECO top    dunker_acq  4efbc28   signed off  +20.1 ps   0.0     +5.1 ps    0 DRC     3,826.6 um2
kit_whatif_r2 lane     acq_lane    a79b7f4   what-if     +2.0 ps    0.0     +5.5 ps    -         -
kit_whatif_r2 top      dunker_acq  a79b7f4   what-if     +21.0 ps   0.0     +5.6 ps    -         -
signoff_r11 lane       acq_lane    a79b7f4   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r11 top        dunker_acq  a79b7f4   signed off  +57.4 ps   0.0     +5.8 ps    0 DRC     3,826.2 um2
signoff_r11 ECO lane   acq_lane    a79b7f4   signed off  +0.5 ps    0.0     +6.5 ps    0 DRC     6,263.8 um2
signoff_r11 ECO top    dunker_acq  a79b7f4   signed off  +20.1 ps   0.0     +5.1 ps    0 DRC     3,826.6 um2
kit_eco_r3 lane        acq_lane    ac22c82   ECO         +0.5 ps    0.0     +6.5 ps    0 DRC     -
kit_eco_r4 lane        acq_lane    a321f6e   ECO         +5.1 ps    0.0     +6.5 ps    0 DRC     -
signoff_r12 lane       acq_lane    a321f6e   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r12 top        dunker_acq  a321f6e   signed off  +57.4 ps   0.0     +5.8 ps    0 DRC     3,826.2 um2
signoff_r12 ECO lane   acq_lane    a321f6e   signed off  +5.1 ps    0.0     +6.5 ps    0 DRC     6,264.1 um2
signoff_r12 ECO top    dunker_acq  a321f6e   signed off  +20.1 ps   0.0     +5.1 ps    0 DRC     3,826.6 um2
lane_pins_r2 top       dunker_acq  0d63526   signed off  +57.4 ps   0.0     +5.8 ps    0 DRC     3,826.2 um2
lane_pins_r2 ECO top   dunker_acq  0d63526   signed off  +20.1 ps   0.0     +5.1 ps    0 DRC     3,826.6 um2
signoff_r13 lane       acq_lane    0e1fcd1   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r13 top        dunker_acq  0e1fcd1   signed off  +57.4 ps   0.0     +5.8 ps    0 DRC     3,826.2 um2
signoff_r13 ECO lane   acq_lane    0e1fcd1   signed off  +5.1 ps    0.0     +6.5 ps    0 DRC     6,264.1 um2
signoff_r13 ECO top    dunker_acq  0e1fcd1   signed off  +20.1 ps   0.0     +5.1 ps    0 DRC     3,826.6 um2
signoff_r14 lane       acq_lane    2fed40c   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,259.9 um2
signoff_r14 top        dunker_acq  2fed40c   open        +67.5 ps   0.0     +6.4 ps    0 DRC     3,820.1 um2
signoff_r14 ECO lane   acq_lane    2fed40c   signed off  +5.1 ps    0.0     +6.5 ps    0 DRC     6,264.1 um2
signoff_r14 ECO top    dunker_acq  2fed40c   open        +33.8 ps   0.0     +6.7 ps    0 DRC     3,820.5 um2
fix_trial_r1 top       dunker_acq  a9ef8be   repaired    +67.5 ps   0.0     +6.4 ps    0         -
signoff_r15 lane       acq_lane    067b447   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,260.1 um2
signoff_r15 top        dunker_acq  067b447   signed off  +33.0 ps   0.0     +5.5 ps    0 DRC     3,820.1 um2
signoff_r15 ECO lane   acq_lane    067b447   signed off  +5.4 ps    0.0     +6.5 ps    0 DRC     6,264.2 um2
signoff_r15 ECO top    dunker_acq  067b447   signed off  +11.4 ps   0.0     +6.0 ps    0 DRC     3,820.1 um2
signoff_r16 lane       acq_lane    9c76e25   signed off  +6.8 ps    0.0     +5.7 ps    0 DRC     6,260.1 um2
signoff_r16 top        dunker_acq  9c76e25   signed off  +33.0 ps   0.0     +5.5 ps    0 DRC     3,820.1 um2
signoff_r16 ECO lane   acq_lane    9c76e25   signed off  +5.4 ps    0.0     +6.5 ps    0 DRC     6,264.2 um2
signoff_r16 ECO top    dunker_acq  9c76e25   signed off  +11.4 ps   0.0     +6.0 ps    0 DRC     3,820.1 um2
=====================  ==========  ========  ==========  =========  ======  =========  ========  ===========

TNS is in ns. From the clock tree on, setup is at the slow corner and
hold at the fast corner, with propagated clocks. Clock-tree figures use
placement parasitics, global-route figures the router's estimates, and
routed figures the flow's own extraction.

The clock-tree runs were made from the working tree later committed as
4d21895; runs 1 of each level used the earlier forms that their records
describe. The placement checkpoints under them are from placement runs 3
(lane) and 4 (top), made on commit 22451d4, when the lane's SDC still
drove its clock port by a port buffer. Routing run 3 used the routing
script of commit 2469e83 and the final stage of the commit after it,
which reads the extraction back at both corners. The top was routed on
the lane's views from its clock-tree run 2, and its final stage read the
views from the routed lane. The routed cell areas are in the sign-off
runs, since the flow's summary counts fill.

Placement run 4 of the top repeated run 3 with the rewritten spectrum
store and the supply connection of repair cells; its figures are the
same, and the floorplan check passes on it.

Placement run 5 and the runs after it of the top were built on the
routed lane's views (routing run 3 of the lane, whose final stage was made
again with the renamed port registers). Clock-tree runs 3 to 5 and global
routes 2 to 4 are the attempts A to C of ``dunker_acq_route_r4.rst``;
attempts A and B were stopped in detailed routing. The routed figures of
run 4 are from the flow's final stage on the routed database, without
the ECO stage.

The lane's runs at e930062 and dae7f9f are the rebuild of this round
from an empty build folder, recorded in ``acq_lane_route_r4.rst``; its
repaired figures are from the final stage after the repair stages
(hold at the final stage's extraction), the routed ones from the repair
stage's reading of the routed lane.

The top's runs at dae7f9f are its second pass of this round, on the
repaired lane's views, recorded in ``dunker_acq_route_r5.rst``; its
routed figures are from the final stage after the swaps stage of
5a3b053.

The top's repair run 1 starts from routing run 5 and is recorded in
``dunker_acq_fix_r1.rst``, with run 2, which moves one cell at the M1
markers that sign-off found after run 1.

The records are ``acq_lane_place_r1.rst`` to ``acq_lane_place_r3.rst``,
``dunker_acq_place_r2.rst`` (runs 1 and 2 of the top),
``dunker_acq_place_r3.rst``, ``acq_lane_cts_r2.rst`` and
``dunker_acq_cts_r2.rst`` (runs 1 and 2 of each level's clock tree),
``route_r1.rst`` (detailed routing, runs 1 to 3) and
``dunker_acq_route_r4.rst`` (the top's routing run 4).

Lane run 5 (``acq_lane_route_r5.rst``) is the lane on the outline of the
measured growth, with the butterflies' direction copies; its repair run
2 is the row move of ``_63628_`` for two M1 markers (the move of
``_63629_`` before it, at 693da75, left them). The top's runs 7 and 6
(``dunker_acq_route_r6.rst``) were built on the lane views of 693da75
and carry the flat skew repair. Sign-off run 5 (``signoff_r5.rst``) was
a clean ``make signoff`` stopped after the lane.

The top's runs 8 and 7 (``dunker_acq_trial_r8.rst``) are a trial to
global route on the lane views of b650acb, with the first-block flag's
copies, the trunk by query and the new supply grid. The lane's runs at
365c056 (``acq_lane_route_r6.rst``) are the rebuild without A2O1A1Ixp33
on the frozen outline, made in the working build and again, with the
same result, in the clean clone of sign-off run 6.

Sign-off runs 7 and 8 (``signoff_r7.rst``, ``signoff_r8.rst``) are clean
``make signoff`` runs from empty build folders, the second with the SLVT
rule of kit margin run 1 (``kit_margin_r1.rst``); their rows give the
sign-off figures, hold at the fast corner. Kit ECO run 2
(``kit_eco_r2.rst``) starts from the databases of sign-off run 8; its
lane row is the ECO lane's sign-off and its top row the ECO stage's own
timing.

Top clock tree run 9 (``dunker_acq_cts_r9.rst``) tried trunk steps on
sign-off run 8's placed top, then built the top to GDS with the 75 um
trunk (``r9``, the same layout as sign-off run 9's top) and with the
clock nets on M6 and M7 (``r9b``, after the release). Sign-off run 9
(``signoff_r9.rst``) is release 1.0: a clean ``make signoff`` at 80347e5
with the ECO of both levels, the four sign-offs and every project check.
Sign-off run 10 (``signoff_r10.rst``) is release 1.1: the same
``make signoff`` at 4efbc28, with the top's clock nets on M6 and M7; its
ECO top needed one repair round (+20.1 ps). Sign-off run 11 (``signoff_r11.rst``)
is release 1.2, the same ``make signoff`` at a79b7f4 with the what-if's
new criterion; it reproduces run 10 and every project step passes but
the two summed drop checks. Sign-off run 12 (``signoff_r12.rst``) is
release 1.3, the same ``make signoff`` at a321f6e, whose lane ECO runs a
second round on the routed lane (+5.1 ps in place of +0.5 ps). Every
other figure equals run 11's.

The kit-update what-if runs time the frozen databases with the update
applied. Run 1 (``kit_whatif_r1.rst``) read the lane at b650acb and the
top at 693da75 and showed that a swap-and-size ECO could not
close the lane, which lane ECO run 1 (``acq_lane_eco_r1.rst``) confirmed
on a copy of that lane. Run 2 (``kit_whatif_r2.rst``) read the frozen
databases of sign-off run 10 with the check's fourth variant, the kit
ECO stage's repair before routing; its rows give setup after that repair
and hold with the raised capacitance, with and without the swaps.

Kit ECO run 3 (``kit_eco_r3.rst``) repeated the lane's ECO on sign-off
run 11's frozen lane with twenty setup repair passes in place of four.
The repair's estimate met the 5 ps margin, but the routed lane read
+0.5 ps as before, so the change was reverted. Kit ECO run 4
(``kit_eco_r4.rst``) kept four passes and let the stage repair again on
the routed, extracted lane while a worst slack stood inside the margin.
Its second round resized seven cells and added one buffer, and the
routed lane read +5.1 ps.

Drop spread run 1 (``ir_spread_r1.rst``) traced the top's sign-off
drop figure to the analysis drawing each lane strap's current at the
strap's middle node, and ran the project's ``ir-spread`` check (commit
808e84a) on sign-off run 12's databases. With the lane's pins cut into
pieces at the landings the top's own cells drop 1.333% and the lanes'
entry nodes 0.518%, 1.072% with the lane's own drop (ECO top 1.343% and
1.082%), and with one piece a strap the check gives the sign-off run's
figures. The run has no row in the table above, which holds timing.

Lane pins run 1 (``lane_pins_r1.rst``) cut the lane's supply pins in its
abstract at the top's landings (commit bdc8a67), so that the top's
sign-off draws the lane's current there, and the drop check alone on run
12's top passed. Lane pins run 2 (``lane_pins_r2.rst``) is ``make
signoff`` at 0d63526 over a copy of run 12's build folder: the top and
its ECO were rebuilt on the new abstract, and all four configurations
read SIGNOFF PASS with 39 of 39 project steps. It is not a clean run.

Sign-off run 13 (``signoff_r13.rst``) is release 1.4, a clean ``make
signoff`` at 0e1fcd1 with the lane's pins cut at the landings. Every
level reads SIGNOFF PASS, on the frozen and on the updated kit, and 39
of 39 project steps pass. Its netlists and DEFs equal run 12's, and its
top's drop equals lane pins run 2's.

Sign-off run 14 (``signoff_r14.rst``) is ``make signoff`` at 2fed40c,
with capture keeping a running sweep's mode. The lane passes at both
configurations with run 13's figures, and both tops fail ``electrical``
alone, on two nets that the repair stage had buffered with HB1xp67.
Fix trial run 1, recorded in the same file, ran the repair stage of
a9ef8be on a copy of run 14's routed top: 0 slew and 0 capacitance
misses after extraction, with the flow's own checks only.

Sign-off run 15 (``signoff_r15.rst``) is a clean ``make signoff`` at
067b447, with the hold buffers kept out of the repair stage's
``repair_design``. Both lanes pass, and both tops meet every limit but
fail the electrical check on the pending rule alone, because the list
still held run 14's two electrical rows. Run 15b, recorded in the same
file, is ``signoff run`` of both tops at e1dc731, which empties the
list, on run 15's databases, and passes. Release 1.5 is e1dc731 with
those verdicts.

Sign-off run 16 (``signoff_r16.rst``) is a clean ``make signoff`` at
9c76e25 that passes at all four configurations and in all 39 steps,
with every recorded figure equal to runs 15 and 15b. Release 1.6 is
9c76e25. The record also traces the ``reg_clk`` skew to buffers added
on the tree's leaf nets after it was built.

CI (``.ci/run`` in a clean clone, with PATH alone and an empty HOME)
passed at the commits of the next table (a1dfe10 adds the records of
sign-off run 13 to the release commit).

========  ==========  =======
Commit    Steps       Time
========  ==========  =======
70158e3   14 of 14    746 s
524105d   15 of 15    810 s
17a9952   15 of 15    821 s
1f2792d   15 of 15    848 s
705051c   15 of 15    976 s
dacc526   15 of 15    667 s
0e1fcd1   15 of 15    713 s
a1dfe10   15 of 15    768 s
2fed40c   15 of 15    780 s
a9ef8be   15 of 15    874 s
3e524f4   15 of 15    1,090 s
cfdd390   15 of 15    877 s
9c76e25   15 of 15    934 s
3fd65ea   15 of 15    948 s
========  ==========  =======

The layout pictures are the flow's own images (``flow/image.tcl``).
``dunker_acq_route.png`` and ``dunker_acq_eco.png`` are from sign-off
run 15, and the top's other two from sign-off run 13, whose top images
show the lane's supply pins in pieces. The lane's are from sign-off run 11
(``acq_lane_eco.png`` from run 12), and runs 12 and 13 drew the same
lane images byte for byte. The lane's and the top's power grid are
reduced to 64 colours by ImageMagick's ``convert``. ``acq_lane_place.png`` and ``dunker_acq_place.png`` show
each level after placement, ``acq_lane_route.png`` and
``dunker_acq_route.png`` after the repair stage, ``dunker_acq_pdn.png``
the top's power grid, and ``acq_lane_eco.png`` and ``dunker_acq_eco.png``
each level after the kit-update ECO.
