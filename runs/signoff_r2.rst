.. ----------------------------------------------------------------------
.. signoff_r2.rst
.. Second full sign-off runs of both levels
.. ----------------------------------------------------------------------

==================================
Sign-off, run 2
==================================

``signoff run`` was made in full at both levels: the lane on its routing
run 3 with the final stage made again, the top on its routing run 4,
built on the routed lane's views (``dunker_acq_route_r4.rst``). The
lane's verdict is FAIL with 23 checks passed, its one failure a stale
open row; the top's is recorded below.

====================  ===========================================  ===========================================
Check                 Lane                                         Top
====================  ===========================================  ===========================================
lock, design          pass                                         pass
bench                 pass                                         pass, 6 runs
coverage              pass                                         pass
mutants               pass, 93.3% and 80%                          pass, 86.7% and 95%
gatesim               pass, 12 items (the open row failed, since   open, 0 of 12: the lane RTL's assertions
                      nothing failed under it)                     fire before reset
size, structure       pass                                         pass
equiv, rtl            pass                                         pass
crossings             pass                                         pass (the open row failed, since nothing
                                                                   failed under it)
placement, grid       pass                                         pass
macros                pass                                         pass on the routed lane's abstract (the
                                                                   open row failed as above)
routing, drc          pass                                         TOP_ROUTING
lvs                   pass                                         pass (the open row failed as above)
parasitics            pass                                         pass
power                 pass, 41.12 mW                               pass
ir                    VSS stopped on a feed point; 0.66% in a      open, VDD 12.4%, VSS 6.6% against 1.7%
                      partial run after the fix
slack                 open, hold -1.2 ps; setup +11.2 ps           open, hold -2.4 ps; setup met
electrical            open, 2 slew and 3 capacitance misses        open, 2 slew misses at SS, 18 at FF
clocks                pass                                         pass
sdc, constrained,     pass                                         pass
exceptions
levels                not applicable                               TOP_LEVELS
record                open, no clean run yet                       open, no clean run yet
====================  ===========================================  ===========================================

Register names at output ports
==============================

In run 1 the power and drop runs of both levels stopped, and 96 lane and
32 top port nets read as partly annotated:

.. code-block:: text

   ERROR power   error run: the parasitics do not fit the layout (pin spec_data[36]:10 not found)
   fail SS: 96 of 52427 loaded nets have no or partial parasitics (unrouted or open?): mag_data[0], ...

The SPEF names the port node ``spec_data[36]:10``, which the reader takes
as pin 10 of the register ``spec_data[36]`` of the same name. The final
stage now renames every register named after an output port with a
``_reg`` suffix before it writes the database (96 at the lane, 32 at the
top). ``equiv`` and ``rtl`` still prove both levels, and power and
parasitics pass at both.

Lane feed points
================

With power running, the lane's VSS drop run stopped on a feed point:

.. code-block:: text

   error drop/VSS: power.sources: ['M5', 1.38, 180.9] lies on no wire of VSS

The top's M6 row at 180.9 um in the lane lies above the end of the lane's
M5 pins. ``flow/sources.tcl`` now keeps a landing only where a row
crosses a pin, and a partial run (``--only power,ir``) then passed with
0.66% of drop against the lane's 0.8%.

Top supply drop
===============

The top's drop analysis ran for the first time:

.. code-block:: text

   fail drop/VDD: 12.435 % (at most 1.7), 87 mV at u_lane2 (357.42, 103.68)
   fail drop/VSS: 6.6143 % (at most 1.7), 46.3 mV at u_lane2 (357.612, 103.68)

The node of each lane carries that lane's whole 41.12 mW. The top's own
cells reach 0.631 V at worst (69 mV, 9.9%) and 0.660 V at the median,
which no single node explains: the M8 and M9 mesh and the bump array of
the specification, Section 7.7, are too weak for the lanes' current. The
grid is to be widened or the bumps made denser, which rebuilds the top
from its power grid. Not run: any grid variant.

Gate-level runs
===============

The top's assertions now wait for the first reset, and the lane's
gate-level runs pass. The top simulates the lane as its RTL, whose
assertions still fire before reset:

.. code-block:: text

   %Error: lane_control.sv:178: Assertion failed in dunker_acq_tb.dut.u_u_lane0.u_control.command_while_busy

The same guard in the lane RTL passed all 12 items in a trial run, but it
changes the lane's synthesized netlist (ABC maps 46,900 cells against
47,021), so it waits for the next lane rebuild.

ECO stage
=========

The first ECO run on the routed top (9 cells changed, 20 nets to route)
extracted parasitics in its own session before routing. The extraction
dropped the router's patches, and the router then counted 550,931
minimum-area markers at 60% of its first pass; it was stopped. The stage
now reads an extraction made in a session of its own. ECO_TRIAL

Stamps
======

Several script changes of this round act on the top alone (margins, the
SRAM hold cells, the gated-branch balance, thread counts) or leave the
lane's path unchanged (``repair_design -slew_margin 0``). The lane's
stage stamps were rewritten for them, keeping their dates, so that make
did not rebuild the routed lane. The top's synthesized netlist was shown
to be byte-identical with the guarded RTL before its stamp was rewritten.
