.. ----------------------------------------------------------------------
.. signoff_r16.rst
.. make signoff at 9c76e25: release 1.6
.. ----------------------------------------------------------------------

===============================
Sign-off run 16 (release 1.6)
===============================

``make signoff`` ran at commit 9c76e25 from a clean clone with an empty
build folder, from 12:26 to 17:40 UTC (314 min), with
``SIGNOFF_RECORD`` naming all four configurations. make's exit status
was 0. The commits after 067b447 (sign-off run 15) that reach the run
change tests, documents and the pending list, which is empty; no design,
constraint or flow source differs. Nothing else heavy ran beside it but
CI, in its first 16 minutes.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dunker_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS acq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dunker_acq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   39 passed, 0 failed

Figures
=======

The four ``--record`` runs rewrote ``runs/signoff.csv`` byte for byte:
every recorded figure equals run 15's (lanes) and run 15b's (tops), and
the file is unchanged. The layout stages repeat exactly at a fixed
thread count: the top's repair stage read the same 23 slew misses and
made the same 30 changes, and the ECO top again swapped 2,657 banned
cells and needed no repair round (+11.4 ps after the swaps).
The figure table of ``signoff_r15.rst`` therefore holds for this run,
and the layout pictures of run 15 stand.

Steps
=====

Wall seconds of the longest steps (sign-off runs with four threads
each):

=================  =======  =======
Step               Result   Time
=================  =======  =======
lane_gds           pass     5,441 s
top_signoff        pass     5,023 s
eco_top_signoff    pass     5,045 s
top_gds            pass     4,891 s
eco_lane           pass     4,294 s
lane_signoff       pass     3,216 s
eco_lane_signoff   pass     2,857 s
checks_faults      pass       974 s
=================  =======  =======

The other 31 steps passed. The machine's memory, logged each minute,
peaked at 43.6 GB of 47 GB at 14:16, with the lane's sign-off, the
lane's ECO and the top's placement side by side.

reg_clk skew
============

A diagnostic OpenSTA session (not a project check, not committed) read
the frozen top's routed database and extraction at the slow corner and
listed each of the 93 ``reg_clk`` registers with the buffers on its
clock path. The mean of early and late arrival runs from 141.3 to
186.2 ps. Every sink behind a buffer added after the tree was built is
late:

==========================================  ========  ===============
Leaf net of the tree, and the added buffer  Sinks     Arrival
==========================================  ========  ===============
five leaf nets, no added buffer             55        141.3 to 151.3
clkbuf_3_7_0, clkfix13230                   12        166.3 to 167.9
clkbuf_3_0_0, clkfix13229                    4        176.5 to 176.6
clkbuf_3_3_0, wire8837                      10        182.6 to 183.8
clkbuf_3_2_0, wire8838                      12        184.9 to 186.2
==========================================  ========  ===============

``clkfix*`` are the repair stage's clock-slew buffers. ``wire8837`` and
``wire8838`` (BUFx12f) come from the ``repair_design`` call of the
clock-tree stage: they are absent in ``4_place`` and present from
``5_cts`` on. That call also made the two buffers between the port and
the tree's root (``wire8835``, ``wire8836``) and the two HB1xp67
buffers ``wire8848`` and ``wire8849`` that the README lists. Nothing
balances ``reg_clk`` after those insertions, since the flow sets no
skew target for it. The clocks check's latency report (ECO top, with
the derates: early 131.9 ps, late 199.9 ps, skew 68.0 ps) gives the
same end points. Run 13's database is not kept, so whether it had
these buffers is not known.

Not checked
===========

``smp_clk`` and ``reg_clk`` are judged by no check. The ECO top's worst
slew stands 4.8 ps inside the limit.
