.. ----------------------------------------------------------------------
.. acq_lane_route_r4.rst
.. The lane rebuilt from synthesis, with the repair stages after routing
.. ----------------------------------------------------------------------

===========================================
Lane rebuild: placement to GDS, run 4
===========================================

The build folder was empty at the start of this round, so the lane was
built again from synthesis, at commit e930062 to detailed routing and at
commit dae7f9f from the repair stages on. Its inputs changed from
routing run 3 by the reset-seen guard on the lane RTL's
assertions (c1b2ee9), whose reason is the top's failing gate-level run,
and wider repair margins at the lane (hold 15 ps, slew and capacitance
10% inside their limits, for the hold, slew and capacitance misses of
routing run 3). Every stage ran from make, four threads (seven in
detailed routing).

Stage figures
=============

From the flow's stage summaries (setup at the slow corner, hold at the
fast corner; placement with ideal clocks):

===========  =======  ===========  =========  ========  =====================
Stage        Cells    Utilization  Setup      Hold      Time
===========  =======  ===========  =========  ========  =====================
Synthesis    47,422   -            -          -         112 s
Placement    -        49.9%        -13.4 ps   -         386 s
Clock tree   53,557   51.5%        +11.4 ps   +13.2 ps  97 s
Global rt    54,067   51.7%        -29.2 ps   +8.2 ps   901 s
Routed       54,067   -            -8.0 ps    +8.1 ps   1,550 s
Repaired     54,074   -            +4.4 ps    +8.1 ps   994 s + 42 s
===========  =======  ===========  =========  ========  =====================

The guard changed the synthesized netlist (47,422 cells against 47,021),
and the floorplan's sizing rule gave a core of 137.92 by 179.28 um
(specification, Section 7.1).

Routing
=======

The router ended clean after its eighth iteration:

.. code-block:: text

   Start 0th optimization iteration.   Completing 100% with 12741 violations.
   Start 3rd optimization iteration.   Completing 100% with 100 violations.
   Start 7th stubborn tiles iteration. Completing 100% with 1 violations.
   Start 8th guides tiles iteration.   Completing 100% with 0 violations.

Misses after routing, and the repair stages
============================================

Read on the routed lane with its own extraction, the first ECO stage
(threshold-voltage swaps only) found:

.. code-block:: text

   Before   setup    -8.0 ps  hold     8.1 ps  slew misses 43  capacitance misses 0

The setup miss is one path from ``u_fft.inverse_run`` to
``u_fft.u_butterfly_second.lower_total_re[20]``, whose cells were SLVT
already, so no swap could help. The 43 slew misses are the far loads of
one 87-load net (``net6800``, driven by a BUFx10 at 31.8 to 64.9 ps):
its wire's resistance took the slew at the last loads to 372 ps at the
fast corner, which the global-route estimate had not shown. The sign-off
run on that state read the same: setup -8.0 ps, and 35 to 43 slew
misses at the three corners (0.3486 to 0.3725 ns against 0.32).

A stage with new wires was therefore put ahead of the swaps
(``flow/fix.tcl``). On the routed database with its extraction it
repairs slew and capacitance 10% inside the limits, then setup to 5 ps
and hold to 5 ps; every cell that kept its master and place is locked
while the placer legalises, and only the nets on new, resized or moved
cells lose their wires:

.. code-block:: text

   Before   setup    -8.0 ps  hold     8.1 ps  slew misses 43  capacitance misses 0
   Repaired setup     1.9 ps  hold     8.1 ps  slew misses 0  capacitance misses 0   (unrouted estimates on the changed nets)
   Cells new, resized or moved: 17, removed: 0, nets routed again: 45

The router took the 45 nets to zero violations in 13 minutes of its
own (about 16.5 minutes for the stage). The swaps stage then read the
repaired lane's own extraction and had nothing to do:

.. code-block:: text

   Before   setup     4.4 ps  hold     8.1 ps  slew misses 0  capacitance misses 0

The final stage, on its own extraction, reads setup +4.4 ps and hold
+11.0 ps, with an SLVT share of 13.5%.

The repair stage's log of this build was written by two sessions at
once for a few minutes (a second make reached the same stage before the
first had ended, and was stopped); the stage's summary and database are
those of the first session, which ran to its end, and a separate trial
of the same script on the same input gave the same figures.

The replaced cells' parasitics
==============================

``replace_cell`` drops the parasitics of the nets on the swapped cell:
on a trial, one swap took 5 ps of hold on another path, which a new
estimate gave back. The swaps stage therefore swaps in batches and
annotates again after each batch.

Views
=====

The views of the repaired lane differ from those of the unrepaired one
in the three timing models and mean latencies; the abstract is the
same. The views step now replaces a view only where its content differs.
