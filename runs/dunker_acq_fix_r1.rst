.. ----------------------------------------------------------------------
.. dunker_acq_fix_r1.rst
.. The top's repair stage on the routed database
.. ----------------------------------------------------------------------

==========================================
Top repair stage, runs 1 and 2
==========================================

The top's routing run 5 left three sign-off misses that need new or
moved cells: hold of -0.3 ps on one scan input, clock slew of 138 ps
against 60 ps at three registers, and two M1 spacing markers. The repair
stage (``flow/fix.tcl``) had stopped twice on DRT-1231 at the top, so
until this round the top's swaps stage read the routed database. Both
runs start from the routed database of run 5, with eight threads and
eleven in detailed routing.

Causes
======

The three registers over the clock slew limit hang on level-3 nets of
the reference broadcast's gated clock, whose buffers the tree builder
legalized into the centre channel while their loads lie across the
surface SRAMs, up to 64 um away. The worst net, read from the routed
database:

.. code-block:: text

   clkbuf_3_2_0_u_search.u_reference_broadcast.gated_clk/Y  BUFx12f   229.07  151.47  DRIVER
   lane_ref_data\[156\]/CLK                                 SDFHx1    236.47   87.48
   clkbuf_leaf_54 .. 61 (eight leaf buffers)                BUFx8     229.50 .. 283.23, 86.94 .. 123.66

Sign-off's M1 markers sit between two abutting cells, the A2O1A1Ixp33
``_33633_`` and the OAI21xp33 ``_33634_`` on its right. The router
reports no violation there, and rerouting the two nets left the markers
as they were (run 1).

The earlier DRT-1231 stops could not be retried because the caught
error holds only the message code, not the pin's name.

Changes
=======

* Clock sinks over a 55 ps slew target at the slow corner: on each such
  net, loads more than 30 um from the driver are grouped (single linkage,
  25 um), and each group gets a BUFx12f at its centre. No lane net
  qualifies, and the lane's stage gave the same result as before.
* The router runs under ``tee``, and a DRT-1231 stop reads the pin names
  from that log, strips their nets' wires and routes again, up to five
  times. Neither run stopped, so this path has not been exercised.
* The top's swaps stage now reads the repair stage (``ECO_SOURCE``).
* Run 2: the right-hand cell of the marked pair moves one site to the
  right and its nets are routed again, in place of run 1's reroute of
  the two nets.

Run 1
=====

.. code-block:: text

   Before   setup    75.4 ps  hold    -0.3 ps  slew misses 1  capacitance misses 0
   Clock buffer on clknet_3_2_0_u_search.u_reference_broadcast.gated_clk: 2 loads, at (233.1, 88.3)
   Clock buffer on clknet_3_2_0_u_search.u_reference_broadcast.gated_clk: 7 loads, at (281.8, 107.1)
   Clock buffer on clknet_3_5_0_u_search.u_reference_broadcast.gated_clk: 7 loads, at (148.5, 296.3)
   Clock buffer on clknet_3_1_0_u_search.u_reference_broadcast.gated_clk: 1 loads, at (191.7, 91.9)
   Clock buffer on clknet_3_1_0_u_search.u_reference_broadcast.gated_clk: 3 loads, at (216.1, 192.0)
   Clock buffer on clknet_3_1_0_u_search.u_reference_broadcast.gated_clk: 1 loads, at (205.2, 243.4)
   Repaired setup    75.4 ps  hold     5.0 ps  slew misses 0  capacitance misses 0   (unrouted estimates on the changed nets)
   Cells new, resized or moved: 23, removed: 0, nets routed again: 45

The router's iterations on the 45 nets (1,648 s for the stage):

.. code-block:: text

   iteration 0   329 violations
   iteration 1    74
   iteration 2    61
   iteration 3     1
   iteration 4     1
   iteration 5     0

The swaps stage found nothing to swap (setup +76.7 ps, hold +5.2 ps,
no slew or capacitance miss with the stage's extraction).

Sign-off at commit 872657d (``signoff run signoff/dunker_acq.toml``,
``SIGNOFF OPEN``): ``slack`` and ``clocks`` pass every item, so their
pending rows were removed; ``routing`` still reads the two M1 markers,
and ``ir`` the lanes' single nodes (``tool:``), as before.

===================  ================  ================
Figure               Run 5 (routed)    Repair run 1
===================  ================  ================
Setup, slow          +75.4 ps          +76.7 ps
Hold, fast           -0.3 ps           +5.2 ps
Clock slew, typical  138.0 ps, 3 pins  within 60 ps
M1 markers           2                 2
Cells                31,001            31,023
===================  ================  ================

The setup and hold figures of run 1 are the flow's; sign-off read the
same.

Run 2
=====

.. code-block:: text

   Cell _33634_ moved one site to the right
   Cells new, resized or moved: 24, removed: 0, nets routed again: 47

The router took six iterations again (333, 72, 61, 1, 1, 0 violations)
and did not stop. The lane's repair stage, rerun on the changed script,
gave the same cells and the same views.

Sign-off at commit 7e53987, after the lane's own run had passed on the
rebuilt lane:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 78 s
   PASS  clocks       22 of 22 items passed, 307 s
   PASS  routing      5 of 5 items passed, 765 s
   OPEN  ir           0 of 2 items passed, 802 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dunker_acq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

===================  ================  ================  ================
Figure               Run 5 (routed)    Repair run 1      Repair run 2
===================  ================  ================  ================
Setup, slow          +75.4 ps          +76.7 ps          +76.7 ps
Hold, fast           -0.3 ps           +5.2 ps           +5.2 ps
Clock slew, typical  138.0 ps, 3 pins  within 60 ps      within 60 ps
M1 markers           2                 2                 0
Cells                31,001            31,023            31,023
===================  ================  ================  ================

Setup and hold are sign-off's figures for runs 1 and 2 and the flow's
for run 5 (they agree there). The flat timing check on these outputs
passes (setup +4.4 ps inside the lane, hold +5.2 ps), and the flat skew
moved from 112.2 to 110.8 ps at the slow corner.

An earlier sign-off run on this build was started while the lane's own
run was still writing its report. Its drop analysis then gave each lane
0 W, without an error, and read 0.73% and 0.71%; it was stopped and is
not used.
