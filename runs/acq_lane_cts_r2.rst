.. ----------------------------------------------------------------------
.. acq_lane_cts_r2.rst
.. Lane clock tree with SRAM clock buffers of their own
.. ----------------------------------------------------------------------

==================================
Lane clock tree, runs 1 and 2
==================================

Both runs start from placement run 3 and build the tree from the clock
port at the middle of the east edge with SLVT buffers (BUFx4f to BUFx12f),
modelled on M5. The ten SRAM clock pins are taken off the clock nets before
the tree is built and joined again afterwards, so that the tree builder
does not balance them on a macro tree of their own.

Run 1 joined each SRAM clock pin to the nearest leaf net of its original
clock net, and its hold repair was allowed to break setup. The leaves
nearest to buffer A's and B's banks were up to 50 um away and already
loaded, so the SRAMs were clocked about 100 ps after the registers that
feed them. Hold repair then put 1,279 delay cells on the SRAM inputs:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1279 hold buffers.
   Worst setup slack             -90.9 ps
    161.8   61.8 1184.7 ^ u_buffer_a.g_bank[0].u_sram.u_macro/clk (fakeram_256x64)
   1.4   36.6   93.5  969.6 v hold9621/Y (HB4xp67_ASAP7_75t_L)

Run 2 gives each SRAM clock pin a BUFx6f of its own beside the pin, fed
from the parent of that leaf, so the SRAM is clocked at the registers'
depth; hold repair may no longer break setup. The lane's clock port is
driven in the SDC by a drive-8 clock buffer, as the top's tree drives it,
in place of the port buffer that ports have.

===========================  =========  =========
Figure (slow corner)         Run 1      Run 2
===========================  =========  =========
Worst setup slack            -90.9 ps   +11.6 ps
Worst hold slack             +7.5 ps    +7.6 ps
Hold buffers                 1,279      355
Cells                        52,247     51,779
Latest register clock        248 ps     200 ps
SLVT share                   11.9 %     12.0 %
===========================  =========  =========

The latest register clock is counted from the clock source and includes
the port's driver. The lane's view, written from run 2 without a driver,
gives a mean latency of 162.7 ps from the port to the registers, and its
clock-tree paths run from 145 to 216 ps, derates included; the latest lies
6 ps over the 210 ps budget of the specification, Section 7.6, with the 5%
late derate. Placement-based parasitics were used; the routed figures are
in the routing records.
