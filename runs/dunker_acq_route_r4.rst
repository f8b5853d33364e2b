.. ----------------------------------------------------------------------
.. dunker_acq_route_r4.rst
.. Top rebuilt on the routed lane's views, routing run 4
.. ----------------------------------------------------------------------

==============================================
Top routing run 4 on the routed lane's views
==============================================

The top was built again from its floorplan on the views of the routed
lane (routing run 3, final stage with the renamed port registers), with
the repair margins that routing run 3 called for: setup 40 ps, hold
20 ps and slew 20% inside the Liberty limit, against 10 ps, 10 ps and none
before. Three attempts were made from the clock-tree stage; the first two
were stopped in detailed routing once their global-route timing was read.

Attempt A: margins alone
========================

The clock-tree stage met the margins on placement parasitics (setup
+37.4 ps, hold +15.5 ps), but global route missed setup again, in the peak
comparison:

.. code-block:: text

   608.5  608.5   clock network delay (propagated)
     0.0  608.5 ^ u_search.g_surface[1].u_surface_unit.sum[34]/CLK (SDFHx1_ASAP7_75t_L)
   117.7  726.1 v u_search.g_surface[1].u_surface_unit.sum[34]/QN (SDFHx1_ASAP7_75t_L)
   169.9  896.0 v hold12680/Y (HB4xp67_ASAP7_75t_L)
   118.2 1014.2 v hold9856/Y (HB4xp67_ASAP7_75t_L)
   ...
          -6.6   slack (VIOLATED)

Two hold cells, 288 ps together, sit between the surface sum and the
comparison. The sum also feeds the surface SRAM's write data, whose input
needs 50 ps of hold with the SRAM clocked later than the sum register,
and hold repair places its cells on the driver's net.

Attempt B: a buffer of its own for each shared SRAM input
=========================================================

Each SRAM input whose net has other loads got a buffer beside its pin
before repair (844 inputs). Global route then read -62.5 ps on the same
comparison with the hold cells still in front of it:

.. code-block:: text

   128.5  732.1 ^ u_search.g_surface[1].u_surface_unit.sum[21]/QN (SDFHx1_ASAP7_75t_L)
   184.6  916.6 ^ hold13723/Y (HB4xp67_ASAP7_75t_L)
   119.6 1036.2 ^ hold10821/Y (HB4xp67_ASAP7_75t_L)
    19.2 1055.4 v _21796_/Y (INVx1_ASAP7_75t_SL)
   ...
         -62.5   slack (VIOLATED)

A trace of the net showed why: the inverter ``_21796_`` drives both the
SRAM's buffer and the comparison, and hold repair put its cells on the
sum register's own net, ahead of that inverter.

Attempt C: delay cells at the SRAM pins
=======================================

Each SRAM input short of the hold margin now gets HB4xp67 delay cells at
its own pin, one a round, before the general hold repair (``pad_sram_holds``
in ``flow/clock.tcl``; the specification, Section 7.8). The clock-tree
stage placed 1,169 of them and global route 111 more.

============================  ==============  ==============  ==============
Figure                        A               B               C
============================  ==============  ==============  ==============
Clock tree, setup             +37.4 ps        +37.4 ps        +40.8 ps
Clock tree, hold              +15.5 ps        +12.7 ps        +15.7 ps
Global route, setup           -6.6 ps         -62.5 ps        +17.7 ps
Global route, setup TNS       -0.026 ns       -1.844 ns       0.0 ns
Global route, hold            +19.9 ps        +20.0 ps        +20.0 ps
Cells at global route         30,469          31,257          31,185
============================  ==============  ==============  ==============

The worst path of attempt C at global route runs from a surface unit's
``post_first`` to another surface SRAM's address, through three of the new
delay cells, with 17.7 ps to spare. The gated surface branches still
spread the registers' clock arrivals (the sum registers at 606 ps, the
peak registers at 505 ps at global route), which the flat skew check
judges.
