.. ----------------------------------------------------------------------
.. route_r1.rst
.. Detailed routes of both levels: two lost, the third complete
.. ----------------------------------------------------------------------

==================================
Detailed routing, runs 1 to 3
==================================

Both levels were routed from their global-route checkpoints with four
threads, each under a two-hour time-out of the session that ran it. Both
were stopped by it before they wrote a database, so nothing of them is
kept but their logs.

The lane's iterations show that the router converges on it:

==========  ===========  =========
Iteration   Violations   Time
==========  ===========  =========
0           15,383       36.5 min
1           2,638        about 33 min
2           1,928        about 31 min
3           78
4           7
5           7 (stopped)
==========  ===========  =========

Iteration 0 left most violations on M2 (6,597 end-of-line keep-outs,
1,326 shorts, 2,197 rechecks of 15,383), where the cells' pins are
reached. The top reached 9,046 violations after iteration 0 (67 minutes)
and was in iteration 1 when it was stopped.

Run 2 started both from the same global-route checkpoints with seven
threads and no time-out. The thread count is fixed in the routing stage,
so that the run repeats. The lane's iterations gave the same violation
counts as run 1 and ended clean after 59 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for SLVTN.

Fill then stopped the stage before it wrote a database: the SLVT cells'
rows take only SLVT fill cells, and the list named the LVT ones alone.
The top was stopped by hand, since it would have ended the same way.
Run 3 writes a checkpoint right after detailed routing, and fills with
both Vts' cells; fill with both lists was tried first on the lane's
global-route checkpoint (102,912 fill cells, placement check clean).

Run 3 routed both levels with the fixed script. The lane repeated run 2's
iterations and ended with no violation (about 74 minutes, seven threads).
The top reached one violation in its seventh iteration and kept it to the
router's 64th and last:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:_14188_ net:_14221_
        bbox = (226.8910, 159.1360) - (226.9080, 159.1580) on Layer M1

The top took 1 h 43 min of detailed routing. Its wire length is 334,389 um
with 283,134 vias. After routing, the flow's own extraction (OpenRCX with
the platform's rules) gives these figures:

==========================  ==========  ==========
Figure                      Lane        Top
==========================  ==========  ==========
Worst setup slack (slow)    +11.2 ps    -49.2 ps
Worst hold slack (fast)     -1.2 ps     -8.3 ps
Router violations           0           1
Antenna violations          0           0
==========================  ==========  ==========

The lane's hold miss is one SRAM address input of buffer A's bank 2. The
top's setup misses are the peak comparison (``peak_value`` to
``peak_bin`` and ``peak_hyp``); its hold misses are surface and spectrum
SRAM inputs and one scan input. A make of the lane's GDS after run 3 found
its routing stamp older than the fill change and started routing again;
it was stopped before it wrote anything, and the stamp was renewed.

