.. ----------------------------------------------------------------------
.. dunker_acq_cts_r2.rst
.. Top clock tree with its own trunk and lane H
.. ----------------------------------------------------------------------

==================================
Top clock tree, runs 1 and 2
==================================

Both runs start from top placement run 4, with the lane's views written
from lane clock-tree run 2. ``core_clk`` enters at the southwest corner.
Seven BUFx12f buffers carry it east along the south band, below the
surface column and up the centre gap to the die centre, where the tree
builder starts.

In run 1 the tree builder saw the lanes' clock ports as macro sinks and
balanced the top's registers against them with their insertion delay from
the lane's view. It overshot by far, with 18 delay buffers in front of the
register tree:

.. code-block:: text

   [INFO CTS-0036]  inserted 48 delay buffers
    159.2  968.6 v u_lane3/core_clk (acq_lane)
     90.2  754.2 ^ clkbuf_leaf_101_clknet_trunk_6_regs/Y (BUFx8_ASAP7_75t_SL)

The lane ports were reached at 405 ps, over the 340 ps budget, and the
top's registers at up to 754 ps, over the 600 ps insertion limit; hold
repair found 1,659 endpoints short by up to 125 ps.

Run 2 takes the lanes' clock ports off the builder's nets and feeds them
by an H of its own from the trunk's end: a BUFx12f in each logic channel
at the die's mid-height and one beside each port, the four branches
mirror images. The top's registers are then balanced to the lane port
arrival plus the lane's mean latency (162.7 ps from its view), with
buffers added in front of the register tree or the lane H until the two
means agree within 8 ps. None was needed:

.. code-block:: text

   step  0  lane ports + lane   480.6 ps  top registers   475.1 ps  gap    5.5 ps

=============================  ==========  ==========
Figure (slow corner)           Run 1       Run 2
=============================  ==========  ==========
Lane clock port arrival        405 ps      318 ps
Top register latest            754 ps      561 ps
Worst setup slack              +6.7 ps     +8.6 ps
Worst hold slack               +3.1 ps     +7.7 ps
Hold buffers                   674         1,200
=============================  ==========  ==========

The arrivals are from placement-based parasitics with the clock wire on M5.
Flat skew across the levels is measured by the project's own clock check
on the routed layouts. Run 2 needed 1,200 hold buffers against run 1's
674; the first endpoints that hold repair reported were surface SRAM
inputs, and where the rest stand has not been analysed.
