.. ----------------------------------------------------------------------
.. ir_spread_r1.rst
.. Top drop with the lanes' current along their straps
.. ----------------------------------------------------------------------

=====================
Drop spread, run 1
=====================

The top's sign-off drop analysis reads 3.557% on VDD and 6.359% on VSS
against 1.7%, at nodes that stand for the lanes. Its current file of
sign-off run 12 shows where it draws a lane's current. Each of the lane's
25 M5 straps of a rail is one pin shape, and the analysis feeds the
strap's share into the node at the strap's middle, from where it runs
along 5 um of 0.12 um M5 (about 19 ohm at 0.463 ohm per square) to the
two nearest landings of the top's M6. The strap of ``u_lane0`` at
x = 60.78 um, VSS, gives these lines.

.. code-block:: text

   M5,60.7800,85.8600,M5,60.7800,96.6600,2.023e-04
   M5,60.7800,96.6600,M5,60.7800,101.6550,1.689e-03
   M5,60.7800,101.6550,M5,60.7800,107.4600,1.415e-03
   M5,60.7800,107.4600,M5,60.7800,118.2600,1.521e-04

The two segments next to the middle carry 3.1 mA and the others a tenth
of that or less, so most of the 44.5 mV lies in the lane's own M5, which
the lane's analysis judges with its current where its cells draw it.

Commit 808e84a adds the project check ``ir-spread``. It runs the same
analysis in an OpenROAD session of its own, with the same instance power
(the sign-off run's ``power/instances.tsv``), the lane's power from the
lane's sign-off report, the same feed points and the same sheet
resistance of M8 and M9, and cuts every M5 power pin of the lane master
into pieces centred on the top's landings of its rail (VDD 2.7 um and
VSS 8.1 um above the lane's south edge, every 10.8 um). The lane's
current is then drawn along each strap next to the landings. The check
judges the top's own cells against 1.7% and the worst lane node, the
drop where a lane's current enters the top's grid, added to the lane's
own drop against 2.5%.

Result
======

The check ran at 808e84a on the databases of sign-off run 12 (release
1.3), two sessions side by side, about two minutes a level.

.. code-block:: text

   dunker_acq VDD: 50 lane straps in 850 pieces, 237.66 mW, 330 feed points
   dunker_acq VDD: worst own-cell drop 9.3 mV (1.333%) at clkbuf_5_17_0_clknet_trunk_5_regs; worst lane entry 3.4 mV (0.483%) at u_lane3
   dunker_acq VSS: worst own-cell drop 7.9 mV (1.130%) at clkbuf_5_20_0_clknet_trunk_5_regs; worst lane entry 3.6 mV (0.518%) at u_lane3
   acq_lane: worst static drop 0.554%
   CHECK ir-spread PASS top=1.333%,lane_entry+lane=1.072% top<=1.7%,lane_entry+lane<=2.5%

   ECO top:
   dunker_acq VDD: worst own-cell drop 9.4 mV (1.343%) at clkbuf_5_17_0_clknet_trunk_5_regs; worst lane entry 3.4 mV (0.486%) at u_lane3
   dunker_acq VSS: worst own-cell drop 8.1 mV (1.157%) at clkbuf_5_20_0_clknet_trunk_5_regs; worst lane entry 3.6 mV (0.521%) at u_lane3
   acq_lane: worst static drop 0.562%
   CHECK ir-spread PASS top=1.343%,lane_entry+lane=1.082% top<=1.7%,lane_entry+lane<=2.5%

The 445 landings of ``u_lane0`` on VSS carry 71.0 mA, 0.16 mA each on
average and 0.96 mA at most, where the sign-off analysis puts 1.65 mA
into its busiest landing.

The fault target runs the check with one piece a strap, which draws the
current where the sign-off analysis draws it. It fails, and it gives the
sign-off run's figures to the last digit, which shows that the session
matches the sign-off analysis but for the lane's pins.

.. code-block:: text

   dunker_acq VDD: 50 lane straps in 50 pieces, 237.66 mW, 330 feed points
   dunker_acq VDD: worst own-cell drop 10.5 mV (1.495%) at FILLER_1050_7770; worst lane entry 24.9 mV (3.557%) at u_lane0
   dunker_acq VSS: worst own-cell drop 10.1 mV (1.442%) at FILLER_349_2; worst lane entry 44.5 mV (6.361%) at u_lane2
   CHECK ir-spread FAIL top=1.495%,lane_entry+lane=6.914% top<=1.7%,lane_entry+lane<=2.5%
   FAULT ir-spread-whole caught

Limits of the check
===================

- The pieces of a lane's pins form one terminal, so the analysis lets
  the grid share the lane's current among the landings. The lane's own
  analysis, fed at the same landings as ideal sources, makes the matching
  assumption from the other side. A lane whose current is far from even
  across its area could load some landings more than this model does.
- The lane node is the terminal's voltage, which stands for its
  landings together, not the worst single landing.
- The run was made on the release's databases with the check's commit,
  not inside a ``make signoff`` run. ``make signoff`` runs the check
  from 808e84a on (steps ``ir_spread`` and ``eco_ir_spread``).

The tool's drop item stays open with its ``tool:`` reason, and the
project's ``ir`` check, which sums the sign-off figures, still fails for
the same reason.

Correction
==========

The check's cut did not remove the whole strap shapes, because OpenDB
leaves the shapes of a frozen master in place when one is destroyed
(lane pins run 1, ``lane_pins_r1.rst``). The figures above were
therefore made with each strap's whole shape beside its 17 pieces (900
shapes on the two rails), and the fault target with the whole shape
twice. The check was removed at bdc8a67, when the lane's abstract itself
began to give the supply pins in pieces.
