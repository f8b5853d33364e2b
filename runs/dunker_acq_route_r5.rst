.. ----------------------------------------------------------------------
.. dunker_acq_route_r5.rst
.. The top rebuilt on the repaired lane, with the 10 um M8 and M9 mesh
.. ----------------------------------------------------------------------

==========================================
Top rebuild: placement to GDS, run 5
==========================================

The top was built from synthesis in this round's empty build folder,
with the M8 and M9 mesh at a 10 um pitch (commit 2cdb259; sign-off run 2
read up to 69 mV of drop on the top's own cells with the 40 um mesh) and
the reset-seen guards of the top RTL, which leave its synthesized
netlist byte-identical. Eight threads, eleven in detailed routing.

A first pass (placement to routing from 14:22) ran on the views of the
lane before the lane's repair stage. The repaired lane's timing models
and latencies differ, so the top was built again from its floorplan on
the repaired lane's views; the figures below are of that second pass.

Stage figures
=============

From the flow's stage summaries (setup at the slow corner, hold at the
fast corner; placement with ideal clocks):

===========  =======  ===========  =========  ========  ========
Stage        Cells    Utilization  Setup      Hold      Time
===========  =======  ===========  =========  ========  ========
Placement    25,148   77.3%        -22.7 ps   +21.8 ps  128 s
Clock tree   30,612   77.7%        +49.9 ps   +10.1 ps  139 s
Global rt    31,001   77.7%        +42.2 ps   +14.0 ps  284 s
Routed       31,001   -            +75.4 ps   -0.3 ps   1,659 s
Final        31,001   -            +75.4 ps   -0.3 ps   57 s
===========  =======  ===========  =========  ========  ========

The global route has no overflow (5.6% of the resources used). The
router's iterations:

.. code-block:: text

   iteration 0   5679 violations
   iteration 1    867
   iteration 2    538
   iteration 3      9
   iteration 4      0

Misses after routing
====================

The routed top, read with its own extraction, misses hold by 0.3 ps on
one scan input and the slew limit on one pin:

.. code-block:: text

   Before   setup    75.4 ps  hold    -0.3 ps  slew misses 1  capacitance misses 0

The hold path is a scan flop's output straight into the next flop's
scan input (``u_search.u_code_generator.phase[18]/SI``), with no cell
between them that a slower flavour could slow. A trial that swapped the
capturing flop to SLVT made it worse (-4.6 ps): the SLVT flop needs more
hold at its scan input.

The repair stage with new wires (``flow/fix.tcl``) put 10 cells on the
top and routed 20 nets again, but its router stopped twice in its third
pass, 22 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_search.u_block_reader.words\[174\]/SE does not have access point
   Error: fix.tcl, 162 DRT-1231

The stage's retry, which routes that pin's net again too, did not take
effect: the error that the script catches carries only the code
``DRT-1231``, and the pin's name is in the log alone. The top's swaps
stage therefore reads the routed database. It swapped one input buffer
(``input77``) to SLVT, which mended the slew miss, and found no cell
for the hold miss:

.. code-block:: text

   After    setup    75.4 ps  hold    -0.3 ps  slew misses 0  capacitance misses 0

Not done: the DRT-1231 retry that reads the pin's name from the router's
own report, and a hold repair that routes on the top.
