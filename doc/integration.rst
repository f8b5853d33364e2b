.. ----------------------------------------------------------------------
.. integration.rst
.. Integration datasheet of dunker_acq for the SoC
.. ----------------------------------------------------------------------

================================
Dunker-ACQ integration notes
================================

1. Design
=========

``dunker_acq`` is a GPS L1 C/A acquisition engine that searches code
delay, Doppler and Doppler rate, hardened on ASAP7 for 1.1 GHz at the
slow corner and placed by the SoC as one macro of 425.95 by 378.54 um.
The lane ``acq_lane`` (137.00 by 177.39 um, routed on M1 to M5) holds
the transforms, the chirp and the multipliers of one Doppler bin, and is
hardened once and placed four times. The top
holds sample capture, the register port, the sequencer, the stores, the
reference multipliers and the four surfaces. It routes on M1 to M7 and
carries an M8 and M9 supply mesh for flip-chip bumps. A vertical spine
runs through the middle of the top with two lanes on each side, placed
R0 (southwest), MX (northwest), MY (southeast) and R180 (northeast), so
that every lane's port edge faces the spine. The west lanes stand 5.40 um
from the west edge (the 2.16 um core margin and a 3.24 um strip of port
buffers), the east lanes mirror them, the lanes are 7.02 um apart north
to south, and the south lanes sit above a 10.26 um band that carries the
clock trunk. At the workload the top with its four lanes draws 238.52 mW
and one lane 49.70 mW after the kit-update ECO (sign-off runs 15, 15b
and 16; release 1.6). Both levels are signed off before and after the
ECO.

2. Pins and their edges
=======================

Every signal pin of the top is on the west edge. ``core_clk`` is on M4
in the middle of the south band, 7.29 um from the south edge by the
floorplan's settings (2.16 um of margin and half the band). The other
ports follow on M6 in groups from south to north, in the order of the
next table, spread evenly from the top of the south band to the core's
north edge with four empty slots between groups. The ports are those of
the interface document (*Dunker-ACQ interface*, Section 1).

==============  =========  ===  =====  ==========  ====================
Port            Interface  Dir  Width  Clock       Edge and layer
==============  =========  ===  =====  ==========  ====================
``core_clk``    Clock      in   1      1.1 GHz     West, south band, M4
``core_rst_n``  Resets     in   1      async       West, M6
``smp_rst_n``   Resets     in   1      async       West, M6
``reg_rst_n``   Resets     in   1      async       West, M6
``smp_clk``     Sample     in   1      16.384 MHz  West, M6
``smp_valid``   Sample     in   1      smp_clk     West, M6
``smp_i``       Sample     in   4      smp_clk     West, M6
``smp_q``       Sample     in   4      smp_clk     West, M6
``reg_clk``     Register   in   1      100 MHz     West, M6
``reg_req``     Register   in   1      reg_clk     West, M6
``reg_we``      Register   in   1      reg_clk     West, M6
``reg_addr``    Register   in   16     reg_clk     West, M6
``reg_wdata``   Register   in   32     reg_clk     West, M6
``reg_ack``     Register   out  1      reg_clk     West, M6
``reg_rdata``   Register   out  32     reg_clk     West, M6
``done_irq``    Interrupt  out  1      core_clk    West, M6
``test_mode``   Test       in   1      static      West, M6
``scan_en``     Test       in   1      static      West, M6
``scan_in``     Scan       in   22     per chain   West, M6
``scan_out``    Scan       out  22     per chain   West, M6
==============  =========  ===  =====  ==========  ====================

The supplies have no edge pins, since the top's M9 straps are its supply
pins (Section 7). Inside the top, each lane has its 238 signal pins
(lane placement run 3) on M4 on its east edge in R0, with ``core_clk``
at the edge's middle and the groups ``cmd_`` (with ``rst_n``), ``ref_``,
``blk_``, ``spec_``, ``mag_`` and ``scan_`` (with ``test_mode``) placed
outwards from it, half of each group on either side.

3. Clocks
=========

The three clocks are asynchronous to each other, and their SDC names are
the port names. The next table gives each clock with its insertion delay
and skew from the project's clocks check, flat across both levels.

============  =========  ==============  ==========================  ==========================
Clock         Period     Uncertainty     Insertion, pin to register  Skew over its registers
============  =========  ==============  ==========================  ==========================
``core_clk``  909 ps     27.3 ps, 8 ps   468.6 ps slow, 322.8 fast   82.9 ps slow, 77.3 fast
``smp_clk``   61,035 ps  1,831 ps, 8 ps  239.5 ps slow, 152.7 fast   35.7 ps slow, 21.9 fast
``reg_clk``   10,000 ps  300 ps, 8 ps    154.4 ps slow, 109.4 fast   34.5 ps slow, 27.4 fast
============  =========  ==============  ==========================  ==========================

Uncertainty is given for setup and then hold. The ``core_clk`` figures
are from the ECO databases of sign-off run 10 (release 1.1 at 4efbc28),
against 600 ps of insertion and 100 ps of skew (the specification,
Section 7.6). Six BUFx12f buffers 75 um apart carry ``core_clk`` from its
pin along the south band and up the centre gap, and an H of the flow's
own feeds the four lane clock ports from the trunk's end. The lane's
clock port arrivals and its own latency are given in the next table,
from the ECO databases of the same run and the ECO lane's slow timing
view. The ``smp_clk`` and ``reg_clk`` figures are OpenSTA's
``report_clock_latency``, which the same check writes: the latest late
and the spread from earliest early to latest late arrival, 5% derates
included, where the ``core_clk`` figures take the middle of early and
late arrival. The trunk, the H and the tree's upper levels are
routed on M6 and M7, which the kit update leaves unchanged.

======================================  ======  =================  ========
Figure                                  Budget  Slow               Fast
======================================  ======  =================  ========
Pin to a lane clock port, latest        340 ps  254.2 ps           172.8 ps
Lane clock port to lane registers       210 ps  200.3 ps           148.7 ps
Lane view, earliest to latest register  none    141.0 to 194.1 ps  none
Lane view, mean latency                 none    177.9 ps           none
======================================  ======  =================  ========

The top's repair stage holds the flat skew by delaying early sinks, with
a BUFx12f in front of an early lane's clock pin (the specification,
Section 7.9). It took the spread from 110.0 to 84.8 ps in the top
rebuild run 6, and from 94.4 to 82.9 ps in sign-off run 6 (both levels
rebuilt at 365c056), where the project's clocks check did not run.

4. Port budgets
===============

The top's functional SDC sets the budgets in the next table. Every delay
is counted from the mean clock arrival of its clock (the register nearest
the mean), every input is driven by a BUFx2_ASAP7_75t_L, and every output
carries 4.0 fF.

====================================================  ========  ==============  ===============
Ports                                                 Clock     Input max, min  Output max, min
====================================================  ========  ==============  ===============
``smp_valid``, ``smp_i``, ``smp_q``                   smp_clk   24,000 ps, 0    none
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  reg_clk   4,500 ps, 0     none
``reg_ack``, ``reg_rdata``                            reg_clk   none            5,000 ps, 0
``done_irq``                                          core_clk  none            400 ps, 0
``scan_in``, ``scan_out`` 0 to 19                     core_clk  450 ps, 0       450 ps, 0
``scan_in[20]``, ``scan_out[20]``                     smp_clk   30,000 ps, 0    30,000 ps, 0
``scan_in[21]``, ``scan_out[21]``                     reg_clk   5,000 ps, 0     5,000 ps, 0
``scan_en``, ``test_mode``                            core_clk  0, 0            none
====================================================  ========  ==============  ===============

In the functional mode ``scan_en`` and ``test_mode`` are held at 0 by
case analysis, and the scan ports are timed for hold only. Each reset pin
and each crossing between the clocks is bounded to one period of the
receiving clock, with no hold check. Cells and nets are derated by 5%
and the SRAMs by 10%.

The lane's ports face registers in the top's logic channel beside the
lane. The top's share of an input path is about 132 ps and of an output
path about 95 ps, so each side of the port edge is given half the cycle
(the specification, Section 7.5). The lane's SDC sets the budgets in the
next table, in both modes.

==============================================================  =========  =========
Lane ports                                                      Max delay  Min delay
==============================================================  =========  =========
Inputs ``rst_n``, ``cmd_*``, ``blk_*``, ``ref_*``, ``scan_in``  450 ps     0
Outputs ``cmd_done``, ``spec_*``, ``mag_*``, ``scan_out``       450 ps     -25 ps
``scan_en``, ``test_mode``                                      0          0
==============================================================  =========  =========

The lane's ``core_clk`` port is taken as driven by a BUFx8_ASAP7_75t_SL,
the last buffer of the top's tree, and its other inputs by a
BUFx2_ASAP7_75t_L.

5. Resets and their order
=========================

Each clock domain has its own active-low reset pin, which reaches the
domain through its own synchronizer in the top's reset control. Two
catch stages with an asynchronous clear see a short pulse, and four
timed stages take both assertion and release on one timed edge. The next
table gives each reset with its first and last edge (the interface
document, Section 5, and the specification, Section 6.3).

==============  ==================  ========  ========================  =============================
Reset           Synchronizer        Clock     Domain in reset from      Domain out of reset at
==============  ==================  ========  ========================  =============================
``core_rst_n``  ``u_core_reset``    core_clk  3rd edge after pin falls  6th edge after pin rises
``smp_rst_n``   ``u_smp_reset``     smp_clk   3rd edge after pin falls  6th edge after pin rises
``reg_rst_n``   ``u_reg_reset``     reg_clk   3rd edge after pin falls  6th edge after pin rises
Lane ``rst_n``  register per lane   core_clk  the top's core reset      no command for 8 cycles after
==============  ==================  ========  ========================  =============================

A pin pulse that spans no clock edge holds its domain in reset for three
cycles, and each edge that the pulse spans adds one. The sample reset's
first catch stage warns the core two ``smp_clk`` edges before the packer
clears, so no sample word crosses once the reset has begun. A core reset
also holds the sample packer in reset for at least three ``smp_clk``
cycles through a handshake. With ``test_mode`` at 1 every synchronizer is
bypassed and each pin drives its domain's reset directly.

The interface document sets no order between the three resets, since
each acts alone. The SoC must keep the following order at power-up,
which follows from the rules above. A sample reset during a live sweep
aborts it with ``err_smp_rst``.

1. Hold ``test_mode`` and ``scan_en`` at 0.
2. Assert the three resets in any order. The catch stages clear
   asynchronously, so this may come before the clocks start.
3. Start all three clocks and release the resets in any order. A release
   takes six edges of the domain's own clock, and after a core reset the
   core accepts samples only once the packer has left reset on ``smp_clk``.
4. Make the first register transfer after the sixth ``reg_clk`` edge
   that follows the release of ``reg_rst_n``.
5. Write both tables, run a CODE job and fill both block stores before
   the first sweep, because a core reset clears ``tables_ok``,
   ``code_ok`` and both ``store*_full`` flags.

6. Scan
=======

The chains are stitched after placement, each within one clock domain,
so no lockup latch is needed. The next table gives the chains by clock
and level, with ``scan_out`` indexed as ``scan_in``.

========  ==========  ========  ======================  ===============
Chains    Level       Clock     Ports                   Chains a level
========  ==========  ========  ======================  ===============
0 to 15   lane ``l``  core_clk  ``scan_in[4l+3:4l]``    4 in each lane
16 to 19  top         core_clk  ``scan_in[19:16]``      4
20        top         smp_clk   ``scan_in[20]``         1
21        top         reg_clk   ``scan_in[21]``         1
========  ==========  ========  ======================  ===============

In the shift mode ``scan_en`` and ``test_mode`` are 1 by case analysis,
every clock runs at 10 ns on its own pin with 300 ps of setup and 8 ps of
hold uncertainty, every top port has 3,000 ps of input and output delay,
and the reset pins are bounded to 10 ns. The lane keeps its functional
port budgets of 450 ps.

The scan-shift check reads each level's chain report from placement. It
takes the lane's 4 chains as chains 0 to 15 of the four lanes, adds the
top's 6 chains, and shifts for the longest chain plus 512 cycles. In
sign-off run 10 ``make scan-shift`` passed 4 of 4 lane chains and 22 of
22 top chains on the frozen and on the ECO netlists. The lane's chains
hold 1,232, 1,232, 1,232 and 1,230 flops, the top's four core chains 986,
986, 986 and 984, its sample chain 267 and its register-port chain 91.

7. Supply hookup
================

Power enters through flip-chip bumps over the top's M9 straps, VDD and
VSS alternating in a checkerboard (VDD where the column and row indices
sum to an even number). The flow draws no bump pad. The array gives the
sites at which sign-off feeds the grid, so the drop figures below hold
only for bumps at these sites. The array is placed from the die outline
by ``flow/bumps.tcl``, and on the current die it is as in the next table
(counted in the committed top feed points).

=================  ===================================================
Item               Value
=================  ===================================================
Columns            11 at 40.000 um from x = 12.976 um
Rows               10 at 39.393 um from y = 12.000 um
Bumps              55 VDD and 55 VSS
Pad                16 um, at least 4 um inside the die's edge
M9 straps          1.6 um wide, 8 um pitch a rail, rails alternating
                   every 4 um, VDD 6 um west and 2 um east of a column
                   centre and VSS 2 um west and 6 um east
M8 straps          1.6 um wide, 10 um pitch a rail
=================  ===================================================

The top's M6 straps cross every lane at a pitch of 10.8 um, with VDD at
2.7 um and VSS at 8.1 um above the lane's south edge in lane coordinates,
the same in all four orientations, and land on the lane's M5 power
pins. ``flow/sources.tcl`` (``make sources LEVEL=dunker_acq``) writes
the feed points of both levels from the top's power grid, and ``make
sources-check`` compares them with the committed files. The next table
gives the committed counts.

==========  ====  =====  =====  ==============================================
Level       Rail  Layer  Count  Points
==========  ====  =====  =====  ==============================================
dunker_acq  VDD   M9     330    3 points 6 um apart on 2 straps a bump
dunker_acq  VSS   M9     330    3 points 6 um apart on 2 straps a bump
acq_lane    VDD   M5     425    17 rows of M6 landings on 25 M5 straps
acq_lane    VSS   M5     400    16 rows of M6 landings on 25 M5 straps
==========  ====  =====  =====  ==============================================

The static drop limit of 2.5% a rail is shared as 0.8% inside a lane and
1.7% in the top, because the drops add (the specification, Section 7.3).
The measured drops are given in the next table.

==================================  =====  ==========================  ==========================
Level and figure                    Limit  Measured                    Run
==================================  =====  ==========================  ==========================
Lane                                0.8%   0.554%                      Sign-off run 15
Lane after the kit ECO              0.8%   0.562%                      Sign-off run 15
Top                                 1.7%   1.052% VDD, 1.289% VSS      Sign-off run 15
Top and lane, summed                2.5%   1.843%                      Sign-off run 15
ECO top                             1.7%   1.060% VDD, 1.290% VSS      Sign-off run 15
ECO top and ECO lane, summed        2.5%   1.852%                      Sign-off run 15
Top, one lane pin shape a strap     1.7%   3.557% VDD, 6.359% VSS      Sign-off run 12
Top, own cells, probe               1.7%   8.73 mV VDD, 8.42 mV VSS    Top trial run 8
Top, own cells, old 11 by 9 array   1.7%   2.17% worst rail            Top rebuild run 6
==================================  =====  ==========================  ==========================

The top's drop analysis draws a hardened block's current at the middle
of each of its pin shapes. The lane's abstract therefore gives each M5
supply strap as one shape a landing (425 shapes on VDD and 400 on VSS),
each reaching halfway to the next landing of its rail, so that the top
takes the lane's current at the landings where the lane's own analysis
feeds it. An integrator who places the lane under another grid must cut
the pins at that grid's landings, or the top's figure is taken at each
shape's middle. Until release 1.3 the abstract gave one shape a strap,
and the top's figure was read at those shapes' middle nodes (the row of
sign-off run 12 in the table above).

8. Kit update and ECO
=====================

After first sign-off the kit is updated for a yield finding, and each
level is carried through it by an ECO on its signed-off database (the
specification, Section 9). ``scripts/kit_update/kit_update.py``, run by
``make kit``, applies the update at build time. It writes the updated
Liberty of every corner, cell LEF, extraction rules and layer RC under
``build/kit``, with every change listed in ``changes.txt``, and no kit
file is committed. The update has the two parts of the next table.

============  ==============================================================
Part          Rule
============  ==============================================================
Banned cells  Every SLVT cell whose drive has a fractional part (clock gates
              and clock inverters included) and the scan flops
              ``SDFHx1_ASAP7_75t_SL`` and ``SDFLx1_ASAP7_75t_SL``. That is
              71 cells, 19 AO, 19 OA, 19 simple gates, 9 inverters and
              buffers and 5 sequential, each with an LVT twin of the same
              outline and pins.
Capacitance   M2 to M5 capacitance per unit length 10% higher, in the
              extraction rules (coupling and fringe) and the layer RC
============  ==============================================================

The ECO is one stage at each level, lane first, on a copy of the frozen
``final.odb`` (the specification, Section 9.3). It swaps every banned
instance to its LVT twin and extracts with the updated rules. It then
repairs by sizing and buffers for up to four rounds with every unchanged
cell locked, reroutes only the changed nets, and writes the database,
netlist, SPEF and GDS. No macro, pin or outline moves. ``make eco-kit``
runs the stage at the level that ``LEVEL`` names, ``make eco-views``
writes the lane's views at slow, typical and fast from the ECO lane for
the top's ECO, and ``make check-macros-unmoved`` and ``make
check-banned`` check the outcome. ``make eco`` is a different stage, the
threshold swaps after routing. What has run is given in the next table.

=======================================  =================================================  ============================
Step                                     Outcome                                            Run
=======================================  =================================================  ============================
What-if, frozen lane at b650acb          setup +22.4 to -141.2 ps (+1.5 ps capacitance      Kit-update what-if run 1
                                         alone), 5,389 banned instances
What-if, frozen top at 693da75           setup +17.3 to -25.0 ps (-1.7 ps capacitance       Kit-update what-if run 1
                                         alone), 2,860 banned instances
Lane ECO on a copy of the b650acb lane   -141.2 ps after the swaps, -120.2 ps after one     Lane kit-update ECO run 1
                                         round, reroute stopped on DRT-1231
Lane ECO with no repair round            no banned cell, macros unmoved, not a result       Lane kit-update ECO run 1
ECO estimate, lane with the SLVT rule    -60.7 ps swapped, +5.1 ps after sizing (clock      Kit margin run 1
                                         tree, placement parasitics)
Lane ECO on the lane of sign-off run 8   -59.0 ps swapped, +0.5 ps after one round          Kit ECO run 2
                                         (166 resized, 8 buffers), 0 banned, no macro
                                         moved
Top ECO on the top of sign-off run 8     +5.4 ps swapped, no repair                         Kit ECO run 2
Sign-off of the ECO lane                 29 checks pass; the record item needed a run       Kit ECO run 2
                                         with --record
Lane ECO in make signoff                 the same result as kit ECO run 2 (+0.5 ps)         Sign-off run 9
Top ECO in make signoff                  +4.1 ps swapped, no repair, 0 banned, no macro     Sign-off run 9
                                         moved
Sign-off of the ECO lane and top         lane 29 passed (PASS); top 29 passed, open only    Sign-off run 9
                                         on the tool drop item
Top ECO, clock nets on M6 and M7         -1.2 ps swapped, +20.1 ps after one round (1       Sign-off run 10
                                         resized, 4 buffers, 11 nets), 0 banned, no macro
                                         moved; lane ECO and both sign-offs as in run 9
What-if with the ECO's repair, frozen     lane -59.0 ps swapped, +2.0 ps repaired (166       Kit what-if run 2
databases of sign-off run 10             resized, 8 buffers); top -1.2 and +21.0 ps (1
                                         resized, 4 buffers)
Lane ECO with a round on the routed      +0.5 ps after the first round, +5.1 ps after a     Kit ECO run 4, sign-off
lane                                     second on the routed, extracted lane (7            run 12
                                         resized, 1 buffer, 29 nets); ECO lane PASS
=======================================  =================================================  ============================

A swap-and-size ECO could not close the lanes built before the rule on
threshold voltage, because their worst paths were built of functions
that have no allowed fast drive. The flow uses SLVT only in functions
that have an SLVT drive of x1 or more, which leaves out 40 cells (the
specification, Section 9.6). Every level built since sign-off run 8 has
the rule, and its ECO closes in one round. Since sign-off run 12 the
lane's ECO runs a second round on the routed lane, so that the routed
lane keeps the stage's 5 ps margin (+5.1 ps). The what-if now runs the ECO
stage's repair on the frozen databases and judges the result, so a
frozen level that a swap-and-size ECO cannot close fails the what-if.

9. Hand-off views
=================

``make handoff`` makes the folder ``build/handoff`` from the ECO
databases of both levels, and replaces the previous folder only when the
new one is complete. Its files are listed in the next table.

==============================================  ============================================
File                                            Contents
==============================================  ============================================
``acq_lane.gds``, ``dunker_acq.gds``            Layout of the ECO lane and the ECO top
``acq_lane.lef``, ``dunker_acq.lef``            Abstracts, the top's from its ECO database
``acq_lane.v``, ``dunker_acq.v``                Netlists without taps and fill
``acq_lane_<corner>.lib``                       Lane timing models, slow, typical and fast
``<level>_<corner>.spef``                       Parasitics of each level at each corner
``<level>.func.sdc``, ``<level>.shift.sdc``     Constraints of both modes of each level
``kit_update.py``, ``kit_changes.txt``          The kit-update script and its printed changes
``README.txt``                                  The folder's own list of files
==============================================  ============================================

The kit has one set of extraction rules for every corner, so each
level's three SPEF files are copies of its one extraction with the
updated rules. The SDC files read the sign-off tool's SDC helpers at
their first line for ``at_mean_arrival``, so a timer without those
helpers needs each port's reference register set by hand. ``make
handoff`` needs both ECO databases, and in sign-off run 15 it wrote the
folder's 22 files.

10. Open items
==============

The sign-off pending list is empty. The items below stay open.

- The kit what-if judges setup after the ECO stage's first repair
  round, before routing (lane +2.0 ps, top +21.0 ps), not the routed ECO
  lane, which needs a second round to keep its 5 ps margin.
- The top is 425.95 by 378.54 um against the plan's 396 by 345 um, and
  the lane holds 47,025 cells at synthesis against the plan's 26,000.

