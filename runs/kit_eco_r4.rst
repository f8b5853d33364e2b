.. ----------------------------------------------------------------------
.. kit_eco_r4.rst
.. Lane ECO with a repair round on the routed lane
.. ----------------------------------------------------------------------

==========================
Kit ECO, run 4 (lane only)
==========================

Kit ECO run 3 traced the lane ECO's loss from the repair's estimate to
the routed lane (+5.2 to +0.5 ps at ``multiplicand_re[15]``) to a net
that the repair times on its old wire. Commit a321f6e lets the ECO stage
go on with repair rounds while a worst slack stands inside the repair's
margins (5 ps for setup and hold), not only while a miss is left, so the
next round repairs on the routed, extracted database. A round that
lowers neither the misses nor the shortfall from the margins ends the
loop. This run carried the frozen lane and updated kit of sign-off
run 11 (commit a79b7f4) through the whole lane ECO stage at commit
a321f6e, four threads, 61 minutes.

Result
======

The stage's summary gives the slacks after each round, in ps.

.. code-block:: text

                          slow setup  slow hold fast setup  fast hold   slew    cap
   Swapped, extracted          -59.0       32.1      276.7        6.5      0      0
   Round 1                       0.5       30.3      276.2        6.5      0      0
   Round 2                       5.1       30.3      276.2        6.5      0      0
   After, final.spef             5.1       30.3      276.2        6.5      0      0

   Round 1: 166 resized, 8 buffers, 488 nets routed again, 0 route violations, 0 misses left, 4.5 ps inside the margins
   Round 2: 7 resized, 1 buffers, 29 nets routed again, 0 route violations, 0 misses left, 0.0 ps inside the margins

Round 1 is that of sign-off run 11 (same counts and slacks). Round 2
changed these cells, read from the databases of the two rounds.

.. code-block:: text

   _47946_                                 NAND2xp33_ASAP7_75t_L  -> NAND2xp5_ASAP7_75t_L
   _47402_                                 OAI21xp5_ASAP7_75t_L   -> OAI21x1_ASAP7_75t_L
   _47404_                                 AOI221xp5_ASAP7_75t_L  -> AOI221x1_ASAP7_75t_L
   _47603_                                 OAI21xp33_ASAP7_75t_L  -> OAI21xp5_ASAP7_75t_L
   place8974                               BUFx5_ASAP7_75t_SL     -> BUFx6f_ASAP7_75t_SL
   u_fft.u_butterfly_first.carry_im[3]     SDFHx1_ASAP7_75t_L     -> SDFHx2_ASAP7_75t_L
   u_load.first_digits[5]                  SDFHx1_ASAP7_75t_L     -> SDFHx2_ASAP7_75t_L
   wire12167                               HB1xp67_ASAP7_75t_L    (added)

``_47946_`` is the driver that run 3 found left unsized. The worst
endpoints after round 2 are these (slow corner, from the stage's setup
report).

.. code-block:: text

   u_fft.u_butterfly_first.upper_total_im[19]/D (SDFHx1_ASAP7_75t_L) 1031.58 1026.53    5.05 (MET)
   second_product_re[30]/D (SDFHx1_ASAP7_75t_L) 1046.67 1041.30    5.37 (MET)
   u_load.p1_re[19]/D (SDFHx1_ASAP7_75t_L) 1044.63 1039.24    5.39 (MET)

``multiplicand_re[15]`` is not among the 20 worst endpoints, which end at
+8.43 ps. The second round's routing took 23 minutes (three
optimization iterations, 123 then 6 violations, 0 after the guide
iteration, peak memory 18.8 GB), as long as the first's, because the
router's iterations visit the whole lane.

Decision
========

The change stays. The routed lane keeps the 5 ps margin that the ECO
aims at, and the cost is one more lane routing of about 25 minutes in
the ECO stage. The kit what-if is unchanged and still judges the first
round's estimate before routing.

Not run
=======

``signoff run`` and the top's ECO were not run on this database. Sign-off
run 12, from a clean clone of commit a321f6e, carries the change through
the whole flow.
