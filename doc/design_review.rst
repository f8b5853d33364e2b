.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their coverage
.. ----------------------------------------------------------------------

==========================
Dunker-ACQ design review
==========================

1. Method
=========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is
a case worked through the plan by reading and arithmetic, with the failing
case, its severity, the fix and the test or run that covers it. A second
set of cases was found later by the same method (Section 3). Architecture
changes made since then are listed in Section 4 with their own review.

A covering test named here is one of the project's own checks. Its state
(passing, failing or not yet run) is given in the README's table of
results, not here.

2. Findings on the plan
=======================

The findings of the first review are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With fixed pairs in each two-sample word, no partner serves both
       H = 1024 and H = 4, so 9 of 10 twiddle stages need four word reads
       and fall to one butterfly a cycle.
     - Serious
     - Words are re-paired in every stage, the bank is two parity bits of
       the word address, cycle classes alternate against an odd pipeline
       of 13 cycles (specification Section 4.2).
     - ``model/bank_map.py`` walk of every stage of both transforms; the
       RTL bank assertions in the FFT engine and at the lane's bank
       multiplexer; the transform length in the lane unit test and the
       ``workload`` run's throughput figure.
   * - R2
     - The rate was removed in LOAD and applied again by a chirp kernel,
       so the peak moved from bin 700 to 722 and fell to 1/80.
     - Serious
     - All quadratic phase is removed in LOAD; the kernel is a
       unit-magnitude delay (specification Section 2.2).
     - The model's rate-sweep check in ``tests/model``; the ``workload``
       run compares every lane's peak with the model.
   * - R3
     - Power judged over the whole run would be mostly playback.
     - Serious
     - The ``workload`` run prints ``sweep_start_ns`` and
       ``sweep_end_ns``, which ``[power]`` names as its window.
     - Sign-off power check on the ``workload`` run.
   * - R4
     - A core reset alone after an odd word count left the sample
       handshake toggles out of step, and a stale word was searched.
     - Serious
     - A reset at either end clears both ends; the core ignores the
       handshake until the packer reports clear; a sample reset marks the
       block incomplete.
     - Testbench runs ``core_reset`` and ``smp_reset`` (odd and even word
       counts, short and long pulses, next blocks compared with the model).
   * - R5
     - A core reset during an open register read returned 0 for an
       acknowledged read about 9% of the time.
     - Serious
     - The core's acknowledge and read-data registers clear only while the
       synchronised request is low.
     - Testbench run ``core_reset`` (reads with the reset stepped across
       the transfer).
   * - R6
     - Registered ``scan_en`` and ``test_mode`` became scan flops and
       broke shift.
     - Serious
     - Both are buffered straight to their loads at both levels.
     - The scan-shift simulation through all 22 chains and the CI
       floorplan and scan check.
   * - R7
     - Synchronous reset did not reach flops behind a closed clock gate.
     - Serious
     - Every clock-gate wrapper is open while its domain is in reset, and
       each internal reset lasts at least three cycles, so that a flop
       behind a gate sees it on the edge after the gate opens.
     - The four-state Icarus reset check with every group idle; gate-level
       simulation from an all-ones start.
   * - R8
     - A lane core sized to 54% at freeze reads 55.6% to 58.9% when
       routed.
     - Serious
     - The outline is sized from the synthesized scan netlist times the
       measured growth, plus the ECO's swaps.
     - The utilization figure of the placed lane in CI, and of the routed
       and ECO lanes in the full pass.
   * - R9
     - An eighth wave is 257 values, W^0 to W^256, one more than the
       table holds.
     - Minor
     - The table holds W^1 to W^256 and W^0 is formed in logic.
     - The FFT unit test over all twiddle indices against the model.
   * - R10
     - (-128-128j) squared overflows a 16-bit part.
     - Minor
     - Stored spectra are saturated to -127..127.
     - The model's saturation check in ``tests/model``.
   * - R11
     - A 39-bit surface read in two words could tear across a POST
       update.
     - Minor
     - The low-word read latches the upper bits.
     - Testbench run ``registers``.
   * - R12
     - Reading one 128-bit word for four bin pairs made later pairs late.
     - Minor
     - Every beat reads the words that hold its own pair.
     - The RTL assertion on the broadcast latency and lane equality.
   * - R13
     - The drop along the lane's M5 straps between top landings was
       counted at neither level.
     - Minor
     - The top's M6 pitch and offset over the lanes are fixed, and the
       lane's drop analysis is fed at those landing points.
     - The lane's sign-off drop run in sign-off run 10, fed at the
       landing points, reads 0.554% on the worst rail against 0.8%. The
       top's share is read by the project's ``ir-cells`` check on the
       top's sign-off in the same run: the top's own cells drop 1.495%
       against 1.7%, and 2.049% with the lane's drop added against 2.5%.
       All three pass. At commit 693da75 (top routing run 6) the top had
       read 2.17% and 2.79%, before the bump array was derived again.
       From bdc8a67 the lane's abstract gives its supply pins as one
       shape a landing, so that the top's analysis also takes the lane's
       current at the landings. The sign-off drop check alone on sign-off
       run 12's top with the pins cut that way reads 1.333% and 1.130%
       against 1.7% (lane pins run 1), and so does the top rebuilt on
       the new abstract, 1.887% summed with the lane (lane pins run 2).
       Sign-off run 13, a clean ``make signoff`` with that abstract,
       passes the drop check of every level with the same figures.
   * - R14
     - The insertion split left no room for the lane port driver and the
       kit update.
     - Minor
     - 340 ps to a lane clock port including its driver, 210 ps in a lane,
       50 ps kept.
     - The project's ``clocks`` check in sign-off run 10, at the slow
       corner: 251.3 ps to a lane clock port against 340 ps (254.2 ps
       after the kit ECO), 196.1 ps inside a lane against 210 ps (200.3
       ps), and 464.9 ps of insertion against 600 ps (468.6 ps). All
       pass on both databases.
   * - R15
     - Adding 3 mW to every SRAM counted the Liberty's own power twice.
     - Minor
     - Only the shortfall to 3 mW is added for each active macro.
     - In the power check of the lane's sign-off at commit b650acb the
       working-buffer banks (``fakeram_256x64``) draw 1.95 to 2.00 mW
       each and the two tables 3.09 and 3.11 mW; the top's ten SRAMs
       draw 3.09 mW each. The lane's configuration therefore adds
       1.05 mW to each bank and nothing to any other macro. Until that
       commit neither configuration added any. Every later sign-off run
       carries the addition, the drop figures of R13 included.

3. Second review
================

Four further cases were found by reading the plan. They are listed in the
next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing wrote the twiddle and chirp tables, which are RAMs with
       undefined contents at power-up, so the first search multiplied by
       random twiddles and still raised ``done_irq``.
     - Serious
     - A lane ``TABLE`` command fed from ``TABLE_DATA``; ``tables_ok``
       refuses every start until both tables are written in full since the
       last core reset. The testbench writes the tables through the port
       and preloads no memory.
     - Testbench runs ``registers`` (refused start) and ``workload``.
   * - S2
     - A sample reset in the fifth of ten live blocks lost 24 samples, so
       later blocks peaked 1,024 bins away from the earlier ones.
     - Serious
     - A sample reset aborts a live sweep with ``err_smp_rst`` and clears
       its peaks; in snapshot mode it discards a completed first store
       as well.
     - Testbench run ``smp_reset``.
   * - S3
     - A chirp kernel cannot keep the full peak while doing work, because
       a convolution cannot undo a chirp that multiplies in time.
     - Serious
     - The kernel is a unit-magnitude linear phase that delays the
       correlation by a per-hypothesis code drift (specification Section
       2.2).
     - The model's kernel-delay and rate-sweep checks; the ``workload``
       run with a non-zero delay step.
   * - S4
     - The reset wrapper synchronised only the release, so an
       asynchronous assertion could reach an acknowledge flop and some
       read-data flops on different edges and return a mixed word.
     - Serious
     - Two plain flops follow the asynchronous catch stages in every
       reset synchronizer, so assertion is synchronous and timed.
     - Sign-off timing of the reset paths, and the ``core_reset`` run.

4. Changes to the architecture
==============================

The changes below were made after the first two reviews, and each is listed
with the case that drove it. Section 5 gives the review of these changes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The KERNEL job generates the kernel spectrum directly in the lane
       (1,024 cycles), with no transform.
     - A unit-magnitude linear phase is known in closed form, so a
       transform of its impulse response adds 5,632 cycles and no
       precision.
     - The ``workload`` run's throughput figure and peak checks.
   * - The half-bin ramp comes from two interleaved recursions restarted
       at each pass, not from a table.
     - Both tables are read every LOAD cycle for the two chirp phasors,
       and each recursion then has a four-cycle loop.
     - The lane unit tests of LOAD and POST against the model.
   * - A live sweep uses only blocks completed after its start.
     - Blocks captured before the start are not contiguous in time with
       later ones, and the chirp assumes contiguous blocks.
     - The ``live`` and ``live_start`` runs.

5. Review of the changes
========================

The changed plan was reviewed again by the same method, by a reviewer with
no part in it, with the requirements and the specification only. The
faults shown are listed in the next table, and each fix is now in the
specification or the interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Rounding half up in the scaled first inverse stage leaves a mean
       error of a quarter LSB at every position, which the later stages
       gather at delay 0. With noise only, bin 0 averaged 2.7 times the
       floor and was the surface maximum in 5 of 40 trials.
     - Serious
     - Every rounding is half away from zero (specification Section 3).
     - A noise-only model check of bin 0 against the other bins, and the
       ``workload`` run's bit-exact peaks.
   * - C2
     - A kernel that carries the whole delay rotates the circular
       correlation, so a code phase of 1800 with a delay of 512 was read
       through a window across the block edge and lost 2.3 dB at a bit
       transition, and up to the whole peak in other cases.
     - Serious
     - The kernel carries the fraction of the delay and the top offsets
       the surface address by its integer part.
     - The model's kernel-delay check at a large delay, and the
       ``workload`` run.
   * - C3
     - In live mode every hypothesis restarted its chirp at the lane
       carrier, so at 400 Hz/s and 128 blocks the true hypothesis 10 was
       searched 1,024 Hz off and lost 33 dB.
     - Serious
     - ``RATE`` carries the hypothesis's start block and sets the carrier
       the rate gives at that time.
     - A model check of a live sweep over several hypotheses.
   * - C4
     - The rule for the blocks of a live sweep was missing, so stale blocks
       from before the start could be summed with fresh ones.
     - Serious
     - A live start clears both full flags and takes blocks in capture
       order from the next one completed.
     - The ``live`` and ``live_start`` runs.
   * - C5
     - After a core reset the packer's request could still be open when
       the core resumed, and after a sample reset the request toggle could
       cross before the reset indication, so a stale word could be stored.
     - Serious
     - A reset handshake with the packer after a core reset; the sample
       reset is signalled from the synchronizer's catch stage, two edges
       ahead of the toggle.
     - Testbench runs ``core_reset`` and ``smp_reset``.
   * - C6
     - A reset pulse that spans no clock edge gave two cycles of internal
       reset, not three.
     - Minor
     - A third plain stage in the reset synchronizer, which still gave
       two cycles. A fourth stage now takes the last two together and
       gives three (a change after the freeze, Section 8 of the
       specification).
     - The four-state reset check and the testbench's short-pulse runs,
       one in each domain.
   * - C7
     - A request held across a register-port reset was performed twice.
     - Minor
     - After its reset the port passes a request only after seeing
       ``reg_req`` low.
     - Testbench run ``reg_reset``.
   * - C8
     - A live sweep with capture off waited for ever.
     - Minor
     - Refused with ``err_blocks``; abort ends any wait.
     - Testbench run ``registers``.
   * - C9
     - Peak words could tear across a new peak.
     - Minor
     - A ``PEAK_LO`` read latches the other words.
     - Testbench run ``registers``.
   * - C10
     - The surface saturation could never act, since 128 sums of a
       magnitude below 2^32 fit 39 bits.
     - Minor
     - Saturation and its status bit were removed.
     - None needed.
   * - C11
     - The one-butterfly figure was given as 58,000 cycles; the rules give
       about 53,300.
     - Minor
     - Corrected; the choice of two butterflies stands.
     - None needed.

Sixteen ambiguities were also reported, among them the definition of the
throughput figure, per-lane commands, the ``tables_ok`` rule, ``CTRL``
combinations, ``PRN`` writes during a CODE job, playback gathering, which
registers are latched at a start, error and ``CLEAR`` races, peak reset
values, the earliest ``blk_`` beat, lane start-up after reset, out-of-range
configuration, the meaning of "in reset", the first captured sample, and
the 16-bit ramp above 1,024. Each now has one stated outcome in the
interface document or the specification.

6. Review of the ECO plan
=========================

The plan for the kit update (Section 9 of the specification) was reviewed
before the ECO's first run, by the same method, by a reviewer with no
part in it who had the requirements and that plan only. The faults shown
are listed in the next table, and each fix is now in the plan. Where the
covering run has not been made, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The banned-cell rule required the fractional drive right before
       ``_ASAP7_75t_SL``, so clock gates such as ``ICGx2p67DC_ASAP7_75t_SL``
       stayed in the kit and the zero-count check read zero. The rule
       also caught ``FILLERxp5``, which carries no logic.
     - Serious
     - The drive token may be followed by letters; fill, decap and tap
       cells stay. The script lists every banned master, and the check
       reads the same rule.
     - The kit-update script's list and the project's banned-instance
       check, seen to fail on the frozen netlists.
   * - E2
     - The frozen database is filled and every unchanged cell is locked,
       so an upsized cell or a new buffer finds no free site.
     - Serious
     - The fill comes out before repair and goes back at the end;
       legalization keeps the flow's displacement limit and stops the
       stage on a cell it cannot place.
     - The lane's first ECO run (lane ECO run 1): 817 cells legalized,
       at most 2.2 um from their places.
   * - E3
     - With no clock-tree cell resized or added, the capacitance rise and
       the clock cells' own swaps could take insertion, skew or clock
       capacitance over their limits with no means of repair.
     - Serious
     - Clock-tree cells may be swapped and resized, and the top's skew
       repair may add delay buffers at early sinks.
     - The project's clock check on the ECO databases, which passes in
       sign-off run 10 (insertion 468.6 ps, skew 82.9 ps, lane ports
       254.2 ps). The ECO stage swaps the clock cells and then holds
       them; no resize or delay buffer has been needed.
   * - E4
     - The lane is closed before the top, so a flat miss at a lane port
       after the top's ECO could not be mended on the lane side.
     - Serious
     - The flat timing and clock checks run on both ECO databases; a
       lane-side repair means a second lane round and new lane views.
     - The project's flat timing check on the ECO databases: +0.5 ps in
       sign-off run 10 and +5.1 ps in sign-off run 12, with no lane-side
       repair needed.
   * - E5
     - The what-if timed setup only, so the ECO's effect on hold, the
       drop, the utilization window and the top was not known before the
       ECO.
     - Serious
     - The what-if reports setup and hold at both levels with the swaps;
       the drop, utilization and SLVT share are measured again on the
       ECO databases.
     - The what-if in each full pass; the shares and drop checks on the
       ECO databases in sign-off run 10 (SLVT 3.3% and 4.3%, lane
       utilization 53.8%, own-cell drop 1.503% and 2.065% summed).
   * - E6
     - The database keeps the old masters, so a later step (fill) could
       place a banned cell again after the swaps.
     - Minor
     - The stage checks for banned masters after every step, fill
       included.
     - The lane's ECO run without repair rounds (lane ECO run 1): its
       netlist holds no banned cell, against 5,389 in the frozen one.
   * - E7
     - The ECO wrote no LEF abstract, Liberty view or constraints, which
       the hand-off needs.
     - Minor
     - The hand-off target writes them from the ECO databases.
     - ``make handoff`` in sign-off run 10, which wrote its 22 files.
   * - E8
     - Long reroutes after legalization could break antenna rules, and
       the plan had no antenna step.
     - Minor
     - Antenna check and repair after each round's reroute, on a kit
       with antenna rules.
     - Not applicable: ASAP7's technology LEF has no antenna rules, so
       the ECO stage has no antenna step and sign-off reports its
       antenna item as not applicable at all four configurations
       (sign-off run 10).
   * - E9
     - "Changed cells" was not defined; counted with the swaps, the
       reroute would cover thousands of nets.
     - Minor
     - New, resized or moved cells only; a swapped cell keeps its wires.
     - The reroute count in the ECO stage's report.
