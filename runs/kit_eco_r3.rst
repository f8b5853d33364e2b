.. ----------------------------------------------------------------------
.. kit_eco_r3.rst
.. Lane ECO with more setup repair passes, on sign-off run 11
.. ----------------------------------------------------------------------

==========================
Kit ECO, run 3 (lane only)
==========================

The lane's kit-update ECO closes at +0.5 ps at the slow corner in
sign-off runs 9 to 11, below the stage's own 5 ps repair margin. Its
repair log shows where the margin is lost before routing: the second
``repair_timing`` call (with buffers) stops after its four passes with two
endpoints inside the margin.

.. code-block:: text

       final |       0 |      31 |        0 |      0 |     0 |    +0.0% |    2.049 |     -649.7 |        0.0 |      2 | u_fft.u_butterfly_first.lower_total_im\[20\]/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

This run tried twenty passes in place of four (commit ac22c82), on the
frozen lane and the updated kit of sign-off run 11 (commit a79b7f4), at
four threads.

Repair alone
============

The ECO stage was first stopped after its repair, before legalization
and routing, with four and with twenty passes. A third session called the
buffering repair a second time with four passes.

.. code-block:: text

   passes           after sizing   after buffering   cells resized
   4                -16.8 ps       +2.0 ps           168 + 31
   20               -18.2 ps       +5.1 ps           192 + 14
   4, called twice  -16.8 ps       +0.8 ps           -

With twenty passes the estimate meets the margin at every endpoint, and
``multiplicand_re[15]`` reads +5.2 ps. The what-if check with twenty
passes read ``repaired_setup=5.1ps`` on the same databases, and its
tripled-capacitance fault still failed (``repaired_setup=-316.7ps``).

Routed
======

The whole ECO stage with twenty passes then ran to the end in 28
minutes.

.. code-block:: text

                          slow setup  slow hold fast setup  fast hold   slew    cap
   Swapped, extracted          -59.0       32.1      276.7        6.5      0      0
   Round 1                       0.5       31.6      276.2        6.5      0      0
   Round 1: 167 resized, 8 buffers, 495 nets routed again, 0 route violations, 0 misses left

The next table compares the worst endpoints after routing and extraction
with sign-off run 11's ECO stage.

=================================================  ==========  ===========
Endpoint (slow corner)                             4 passes    20 passes
=================================================  ==========  ===========
``u_fft.u_butterfly_first.multiplicand_re[15]``    +0.5 ps     +0.50 ps
``u_fft.u_butterfly_first.lower_total_im[20]``     +1.1 ps     +2.19 ps
``u_load.p1_re[16]``                               -           +4.33 ps
=================================================  ==========  ===========

The worst endpoint loses 4.7 ps from the repair's estimate to the routed
database in both runs. Its path holds two cells that the repair sized up (``_47938_``
NAND2xp33 to NAND2xp5, ``_47949_`` AOI221xp5 to AOI221x1) and three that
the swaps moved from SLVT to LVT. The path was reported once more right
after the repair with twenty passes and compared stage by stage with the
routed report. Only three stages differ, all behind the net from
``_47946_`` (NAND2xp33) to the resized ``_47949_``, which is routed again.

.. code-block:: text

   stage                        repair estimate             routed
   _47946_/Y NAND2xp33_ASAP7_75t_L  1.6 fF  74.2 ps  46.2 ps   1.8 fF  80.7 ps  49.3 ps
   _47949_/Y AOI221x1_ASAP7_75t_L   3.1 fF  76.7 ps  47.7 ps   3.1 fF  78.5 ps  49.2 ps
   _47950_/Y MAJIxp5_ASAP7_75t_L    2.1 fF  70.1 ps  47.2 ps   2.1 fF  70.1 ps  47.6 ps
   data arrival                                      1017.4 ps                  1022.3 ps

The repair times that net with its old extracted wire, and the new wire
to the larger, legalized cell carries 0.2 fF more, which a 0.33-drive
gate turns into 3.1 ps. The repair left ``_47946_`` unsized because its
estimate already met the margin. Only this path was compared.

Decision
========

More passes do not raise the routed margin, and they move the what-if's
estimate further from the routed figure (+5.1 against +0.5 ps). The
change was reverted (commit fe2fc51), so the flow is that of release 1.2.
A second repair round on the routed, extracted database, run while the
worst slack is below the margin, is the next step. It costs about half an
hour of routing at the lane, and it needs a new release run.

Not run
=======

The top's ECO and ``signoff run`` were not run on this lane. No release
run carries the change.
