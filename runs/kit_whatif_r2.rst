.. ----------------------------------------------------------------------
.. kit_whatif_r2.rst
.. The kit what-if with the ECO's repair, on sign-off run 10's databases
.. ----------------------------------------------------------------------

==========================
Kit-update what-if, run 2
==========================

Until this run the what-if judged the frozen databases on their slack
with the update applied, which no frozen database of this design meets:
in sign-off run 10 the swaps alone cost the lane 46.8 ps on top of the
capacitance's 19.0 ps, against a frozen margin of 6.8 ps, so the check
failed in every release run while the ECO closed the gap in the same
run. The requirement on the frozen databases is that a swap-and-size ECO
can close the gap without moving a macro, pin or outline. The check now
measures that directly: a fourth variant, ``repaired``, runs the kit ECO
stage's repair on the swapped level at the slow corner (``repair_design``
with 10% slew and capacitance margins, ``repair_timing -setup`` with a
5 ps margin sizing alone and then with buffers, the banned cells on the
dont-use list) and judges its setup slack, with hold judged at the fast
corner with the capacitance raised, with and without the swaps. The raised and swapped setup figures
are still printed as the gap.

The run used the working tree after commit cd35b8c, with
``CHECKS_INPUTS=final`` on the frozen databases of sign-off run 10
(commit 4efbc28), four sessions at a time, 11 minutes.

Figures
=======

.. code-block:: text

   level       check  corner     base   raised      kit repaired  ps
   acq_lane    setup  slow        6.8    -12.2    -59.0      2.0
   acq_lane    hold   fast        5.7      5.5      6.5        -
   dunker_acq  setup  slow       57.4     37.2     -1.2     21.0
   dunker_acq  hold   fast        5.8      5.6      5.7        -
   banned cells: 71 by the kit update's rule; instances swapped to their LVT twins: acq_lane 4996, dunker_acq 2693
   repair of the swapped levels at the slow corner, before legalization and routing: acq_lane 166 resized and 8 buffers, dunker_acq 1 resized and 4 buffers
   acq_lane setup slow repaired: 2.0 ps from u_fft.u_butterfly_first.inverse_lower_im to u_fft.u_butterfly_first.lower_total_im[20]
   dunker_acq setup slow repaired: 21.0 ps from u_search.u_reference_broadcast.g_multiplier[1].kernel_imag[3] to u_search.u_reference_broadcast.partial[107]
   CHECK cap-whatif PASS repaired_setup=2.0ps,kit_hold=5.5ps,gap_raised=-12.2ps,gap_kit=-59.0ps >=0ps

The repair made the same changes as the ECO stage of sign-off run 10
(lane 166 resized and 8 buffers, top 1 resized and 4 buffers), and its
figures stand 1.5 ps (lane) and 0.9 ps (top) above the ECO databases'
timing after routing and extraction (+0.5 and +20.1 ps).

The planted fault (``make check-cap-whatif-fault``: capacitance tripled
in place of raised by 10%, on the placed databases) failed as it must,
in 16 minutes:

.. code-block:: text

   CHECK cap-whatif FAIL repaired_setup=-183.8ps,kit_hold=-10.2ps,gap_raised=-663.2ps,gap_kit=-725.9ps >=0ps
   FAULT cap-whatif caught

Not checked
===========

The repaired figure is an estimate. Nothing is legalized or routed, and
the repair's new nets are timed without wires (OpenROAD's EST-0027
warning). The ECO's own sign-off remains the judge of the ECO databases.
