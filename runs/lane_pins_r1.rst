.. ----------------------------------------------------------------------
.. lane_pins_r1.rst
.. Lane supply pins cut at the top's landings
.. ----------------------------------------------------------------------

=====================
Lane pins, run 1
=====================

The top's sign-off drop analysis draws a hardened block's current at the
middle of each of its pin shapes (drop spread run 1). The lane's abstract
gave each of its 25 M5 straps a rail as one shape, 175 um long, so the
analysis fed each strap's share of the lane's current 5 um of thin M5
away from the top's landings, and the lane's node read 3.557% on VDD and
6.359% on VSS in sign-off run 12.

Commit bdc8a67 writes the abstract with each strap cut into one shape a
landing (``flow/lane_pins.tcl``, sourced by ``flow/views.tcl``). The
landings are read from the lane's committed feed points, which the flow
generates from the top's power grid and ``make sources-check`` compares
with the built grid, and each shape ends halfway to the next landing of
its rail. The metal is the same, and the lane's own drop analysis is fed
at the same points, so the top draws the lane's current where the lane's
analysis takes it in. The ``ir-spread`` check of drop spread run 1 is
removed in the same commit, since with the pieces in the abstract its
analysis is the sign-off one.

Views
=====

``flow/views.tcl`` at the new commit ran on sign-off run 12's routed lane
at each corner. The timing models and latency files are byte-equal to
run 12's views, and the abstract differs only in the shapes of the two
supply pins.

.. code-block:: text

   views: VDD pins, 25 straps in 425 pieces
   views: VSS pins, 25 straps in 400 pieces

The longest piece is 10.8 um on VDD and 12.4 um on VSS, where the first
piece runs from the strap's south end to halfway between the first two
landings.

Trial on run 12's top
=====================

The top's database of sign-off run 12 was given a lane master whose
supply pins were cut at the same landings (pieces 10.8 um long, centred
on the landings), and the sign-off drop check ran alone on it (signoff
1.6d, checkout 5a5112c, 461 s).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 461 s
   drop/VDD: 1.333 % (at most 1.7), 9.33 mV at clkbuf_5_17_0_clknet_trunk_5_regs (199.476, 228.69)
   drop/VSS: 1.1303 % (at most 1.7), 7.91 mV at clkbuf_5_20_0_clknet_trunk_5_regs (199.476, 185.76)

The next table compares the figures with sign-off run 12.

==========  ========================  ==========================================
Rail        Sign-off run 12           Trial
==========  ========================  ==========================================
VDD         3.557%, 24.9 mV, u_lane0  1.333%, 9.33 mV, a clock buffer of the top
VSS         6.359%, 44.5 mV, u_lane2  1.130%, 7.91 mV, a clock buffer of the top
==========  ========================  ==========================================

The worst nodes are now the top's own cells, at the figures that
``ir-spread`` gave. The current file shows each landing taking its
piece's current from M5 into M6 (``u_lane0``, VSS, strap at x = 60.78 um),
with almost nothing left along the strap:

.. code-block:: text

   M5,60.7800,21.0600,M6,60.7800,21.0600,3.787e-04
   M5,60.7800,31.8600,M5,60.7800,42.6600,4.000e-09
   M5,60.7800,31.8600,M6,60.7800,31.8600,2.976e-04

Found on the way
================

OpenDB does not remove a shape of a frozen master: a box destroyed on
the lane master's VDD pin left its 25 shapes in place. The trial's
master therefore held each whole strap beside its pieces (900 shapes on
the two rails), and so did the masters of drop spread run 1, whose
``ir-spread`` figures and fault target were made the same way. The whole
shape took a share of the strap's current at its middle. The new
abstract holds the pieces alone, and a ``make signoff`` run at a commit
that holds the change is the run that judges it.

Commit 1f2792d, whose message describes the change, holds only the new
script and the removal of ``ir_spread.tcl``. The rest (``views.tcl``
sourcing the script, the make rules and steps, the pending list) was
left unstaged and landed at bdc8a67. A ``make signoff`` started at
1f2792d was stopped after its lane views, which still gave whole straps,
and CI's pass at 1f2792d is of that partial state.
