.. ----------------------------------------------------------------------
.. signoff_r1.rst
.. First full sign-off runs of both levels
.. ----------------------------------------------------------------------

==================================
Sign-off, run 1
==================================

``signoff run`` was made in full at both levels on routing run 3, with the
lane's views written from the routed lane. The lane's verdict is FAIL,
with 17 checks passed; the top's run is recorded below as far as it got.

===========  =========================================================
Check        Lane
===========  =========================================================
lock         pass
design       pass
bench        pass, 6 runs, 69 s of simulation
coverage     pass, lines 100% (859 of 859), branches 99.7%
mutants      pass, 93.3% of 30 (28 caught), control 80% of 20
gatesim      fail, every failing run stops at 0 or 4 ns on an assertion
size         pass, 45,795 cells against at most 78,000
equiv        pass, 4,920 registers and 99 outputs proved
rtl          pass, 4,927 registers and 99 outputs proved
structure    fail, ref_valid unread (listed since, and passing)
crossings    pass
placement    pass, farthest cell 12.42 um from a tap
macros       pass
grid         pass
routing      fail, router patches dropped by the first final stage
power, ir    error, SPEF name clash (see below)
drc, lvs     fail, from the dropped patches
corners      pass
parasitics   fail, 96 port nets partly annotated (name clash)
slack        fail, hold -1.2 ps at one SRAM input; setup +11.2 ps
clocks       pass, port-register skew 24.4 ps against 45.5 ps
electrical   fail, 2 slew and 3 capacitance misses
sdc          pass
constrained  pass
exceptions   pass
record       error, no recorded figures yet
===========  =========================================================

Three causes account for most misses.

The first final stage extracted parasitics before it wrote the database
and the DEF, and the extraction drops the router's patches. The routing
check then found 15,327 M2 minimum-area markers in the lane, and the DRC
deck 14,246 V1 enclosure markers:

.. code-block:: text

   fail rules/Min_Area/M2: 15327 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage now writes first. The lane's final stage and GDS were
made again, and the stream no longer joins short M2 paths (five such
warnings before, none after). A partial run on them
(``--only structure,routing,lvs,drc``) then passed all four:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  routing      5 of 5 items passed, 564 s
   PASS  drc          3 of 3 items passed, 1335 s

Output ports driven by a register of the same name (``spec_data[36]``,
``reg_rdata[1]``) clash in the extracted SPEF: the reader takes the port
node ``spec_data[36]:10`` as pin 10 of the register, so 96 lane nets and
32 top nets read as partly annotated, and the power and IR runs stop.
Renaming those registers at synthesis avoids the clash.

The gate-level runs start from random register values, and every failing
run stops at 0 or 4 ns on an RTL assertion whose reset guard reads a reset
that has not yet been applied; seed 1 passed every test at the lane
level. The assertions need a guard that waits for the first reset.

The top's verdict is FAIL with 17 checks passed, among them bench,
coverage, mutants, equiv, rtl, structure, placement, grid, clocks, sdc,
constrained, exceptions and goals (30,873 cycles against 35,000). It
reached the same name clash in power and IR, setup -49.2 ps in the peak
comparison and hold -8.3 ps at SRAM inputs (the flow's figures exactly),
the same dropped patches in routing, DRC and LVS (40,975 V1 enclosure
markers on 344 of 1,716 windows), 239 crossings with no entry, and a lane
abstract that differs from the routed lane's, since the top was built on
the clock-tree views. The DRC deck took 78 minutes of the run. Its open
items are listed in ``signoff/pending``.
