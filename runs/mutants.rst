.. ----------------------------------------------------------------------
.. mutants.rst
.. First mutant run of the top-level testbench
.. ----------------------------------------------------------------------

==================================
Mutant run 1
==================================

The sign-off mutant check ran on commit 47fd100 with its default draw. Its
first attempt could not start: the RTL as Yosys writes it failed every
bench run, because the spectrum store's word assembly used a part-select
indexed by the beat, which Yosys writes as a select that starts below bit
0 and Verilator 5.046 simulates as if its offset were 0. The store was
rewritten with constant part-selects (commit 9452cc9, proved equivalent to
the old form), and the check then ran in 777 s.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 777 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         (1 others proved equivalent, 1 set aside)

The control draw passed. Five mutants of the general draw survived. Each
is listed in the next table with what was found by reading the RTL.

=====  ==============================================  ===================================================
No.    Mutant                                          Finding
=====  ==============================================  ===================================================
0      ``u_lane1.u_control.spec_of_b`` stuck at 1      Lane 1 is only ever asked for SPEC of buffer B or of
                                                       the kernel, so no job of the top shows it
1      ``u_lane2.u_spec.done`` count compare stuck 0   Lane 2 never receives SPEC
3      ``u_packer.word_free`` stuck at 1               The core takes each word within a few cycles, so the
                                                       packer is never full in any run
9      ``u_lane1.u_fft.bank_we`` bit 3 stuck at 1      Every word a stage reads is written back 13 cycles
                                                       later, which overwrites the spurious write
10     ``u_surface_unit.addend`` bit 16 inverted       The error added by the first block is taken back by
       (surface 0)                                     the second; every sweep of the bench sums two blocks
=====  ==============================================  ===================================================

Mutant 10 shows a real weakness: no run checks a surface after an odd
number of blocks. A live run with one or three blocks a hypothesis, or a
surface read between the blocks of a sweep, is the better test, and is
open. Mutants 0, 1 and 9 change nothing that the top level can use, and
mutant 3 needs a sample rate far beyond the specification's.

Mutant run 2
============

The registers run now ends with a live sweep of one block a hypothesis,
checked against the model (commit 015467a). The same draw then
gave:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 863 s
         fail pending/*: nothing fails under the pending row dunker_acq:mutants: remove the row

Mutant 10 is caught, so 26 of 30 general mutants are caught (86.7%) and
the control draw passes; the open row was removed. Mutants 0, 1, 3 and 9
still survive, for the reasons in the table above, and control mutant 103
(the sweep start condition forced true for the rate step register) also
survives within the control bar.

Survivors of the sign-off runs on the routed levels
===================================================

The sign-off runs of both levels on the routed layouts left eleven
survivors within the bars (lane 93.3% and 80%, top 86.7% and 95%). Each
was applied by hand to a copy of the RTL and run through all six bench
runs with a trace of every change at the register port, the interrupt and
the scan outputs. One is now caught; for the other ten every trace equals
the unmutated one, for the reasons in the next table.

=====  ==================================================  =====================================================
Level  Mutant                                              Finding
=====  ==================================================  =====================================================
top    sequencer ``rate_step`` load condition stuck at 1   Caught: the registers run now writes RATE_STEP and
                                                           DELAY_STEP within the first block of a running sweep,
                                                           and the second hypothesis's peaks and surface then
                                                           differ from the model's
lane   ``fft_address`` ``class_bit[0]`` stuck at 0         Equivalent: the second gap opens at bit 0 or 1 with
                                                           the same address, since bit 0 is already 0 (8,192
                                                           inputs tried, no output differs)
lane   ``phasor_rotate`` ``sine[15]`` stuck at 0           The eighth-wave table of Section 3.2 keeps every sine
                                                           part below 2^14, so bit 15 of a read is always 0
lane   ``chirp_generator`` ``index_valid`` reset lost      Its only set term is reset from the second reset
                                                           cycle on, so it is 0 when the reset ends
lane   ``product_pass`` ``a_high`` enable stuck at 1       Reads come every other cycle, so the extra loads
                                                           hold the same word or go to uncaptured products
lane   ``load_pass`` ``valid_odd`` reset lost              The stray request of the first cycle meets buffer
                                                           B's closed clock gate, and the next LOAD clears it
lane   ``lane_control`` ``spec_of_a`` stuck at 1           A clock-gate enable only; the buffer's read data is
top    lane 1 ``spec_of_b`` stuck at 1                     used only under ``pass_read`` or the FFT
top    lane 2 ``spec_pass`` done compare stuck at 0        SPEC goes to lanes 0 and 1 only
top    ``sample_packer`` ``word_free`` stuck at 1          At the specified clocks the core takes each word
                                                           within about three edges of a 16-sample word
top    lane 1 ``bank_we`` bit 3 stuck at 1                 Every FFT read of bank 3 is written back 13 cycles
                                                           later, before any read, with the SRAM model that
                                                           returns the old word on a write cycle
=====  ==================================================  =====================================================

The last finding rests on the SRAM model: a memory that returns the new
word in a write cycle would show the stray write. The same study found
that the reset synchronizer holds its internal reset for two cycles after
a pulse that spans no clock edge, against the three of the specification,
Section 6.3; the README lists it as open.

Survivors of sign-off runs 6 to 8
=================================

The lane's sign-off in sign-off runs 6, 7 and 8 drew the same mutants
and left the same five survivors, each analysed in the table above: 16
(``phasor_rotate`` ``sine[15]`` stuck at 0) in the general draw, and 93
(``chirp_generator`` ``index_valid`` reset lost), 94 (``product_pass``
``a_high`` enable), 95 (``load_pass`` ``valid_odd`` reset lost) and 98
(``lane_control`` ``spec_of_a``) in the control draw. No new test was
written for them in these runs. Mutant 16 cannot change any output, and
the others change no trace at the register port, the interrupt or the
scan outputs in any of the six bench runs.

Survivors at commit 4efbc28
===========================

``signoff run --only mutants`` ran from the sources of commit 4efbc28 at
both levels (two threads, lane 665 s, top 1,144 s).

.. code-block:: text

   lane  PASS mutants  all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
                       control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   top   PASS mutants  all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
                       control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)

The survivors are the nine of the tables above. Each was examined again
for a test that works through the top's ports on behaviour that the
specification states, by reading the RTL, the specification and each
survivor's last run (every one ends in ``BENCH PASS``), and none was
found. No mutant was simulated by hand in this examination.

- Mutant 16 (``sine[15]``) needs a twiddle table other than the eighth
  wave of Section 3.2, whose largest sine part is 11,585.
- Mutants 93 and 95 (lost resets) are cleared by the second or third
  cycle of a lane reset, which lasts at least three cycles (Section 6.3).
  The ``core_reset`` run already resets in the middle of a LOAD with short
  and long pulses and checks the next sweep.
- Mutants 94 and 98, and the top's lane 1 ``spec_of_b``, change a load
  enable or a clock-gate enable only. Their one data effect is on the
  lane's spectrum output while its valid bit is low, which the top never
  takes (interface, Section 6.3).
- Lane 2's SPEC done compare needs SPEC at lane 2, which no register
  reaches (Section 4.4).
- ``word_free`` stuck at 1 needs a core clock about five times slower than
  the sample clock.
- Lane 1's bank 3 write enable stuck at 1 writes a stale word at each read
  of bank 3, which the stage writes back correctly 13 cycles later, before
  any read (Section 4.2).

A test on the SRAM pins or the clock-gate enables would have to reach
inside the design, which the bench cannot do, since the same bench runs
on the flat netlists at gate level. The six bench runs take 34.6 s
together on a loaded machine, against sign-off's 40 s, which leaves
little room for a longer run.

Unit tests for the survivors
============================

Six of the nine survivors now have a unit test that fails on them. The
lane bench's gate monitor and the FFT bench's write count reach the
lane's clock gates and SRAM wrappers by hierarchical reference, so they
run on the RTL only. The sign-off mutant check still runs the top-level
bench alone and still counts these mutants as survivors.

``make survivors`` (``tests/survivors/run_survivors.py``) applies each
mutant of the next table by a one-line text change to a copy of the
tree under ``build/survivors``, builds the unit bench, and runs the
unit test, which must fail with a verdict line. A copy that does not
build, a time-out or a run without a verdict is an error. At e5f0461 the
driver gave an error for an original text that does not match and for
a copy that does not compile, and a survivor for a change inside a
comment (``sample_packer.sv`` line 77), with a non-zero exit in each
case, from a table kept outside the repository.

The next table gives each mutant, the test that catches it, and the
line it failed with in the CI run at commit 70158e3 (92 s for the six
rows).

=======  ==========================================  ===============  =====================================================
Mutant   Change                                      Test             Failure
=======  ==========================================  ===============  =====================================================
lane 16  ``phasor_rotate`` sine bit 15 at 0          ``unit-phasor``  64,884 errors in 131,072 lookups of 64 tables
lane 98  ``spec_of_a`` compare at 1                  ``unit-lane``    SPEC source 1: buffer A's gate gave 1,027 edges
top 0    ``spec_of_b`` compare at 1                  ``unit-lane``    SPEC source 0: buffer B's gate gave 1,027 edges
top 1    SPEC ``done`` compare at 0                  ``unit-lane``    no ``cmd_done`` within 20,000 cycles in
                                                                      ``spec_buffer`` and ``spec_kernel``
top 3    ``word_free`` at 1                          ``unit-packer``  a word completed under an open request and
                                                                      toggled the request (656 errors)
top 9    bank 3 write enable at 1                    ``unit-fft``     bank 3 written 5,632 times, bank map 2,816
=======  ==========================================  ===============  =====================================================

The tests are as follows.

- ``unit-phasor`` looks up all 2,048 indices in 64 tables of
  full-range words (one of edge values, the others random), against the
  rule of the specification, Section 3.2. The eighth wave has no sine
  part of 2^15 or more, which is why the top-level bench cannot see lane
  mutant 16. The test showed that a part of -32768 is negated to itself,
  since the turn does not saturate. The specification now says so, and
  the test leaves that value out.
- The lane bench counts the edges of each working buffer's gated clock
  from the edge after a command reaches the port register to the edge
  that raises ``cmd_done``. A buffer that the command does not use must
  get none, and a buffer in use must get some.
- ``unit-lane`` sends SPEC to the lane module, which is the RTL of lane
  2 at the top, so the lost ``done`` stops the lane.
- ``unit-packer`` runs the sample packer alone with a core that
  acknowledges up to 18 edges late. Every acknowledged word must equal
  the 16 samples sent for it, the held word must not change under an
  open request, and a word that completes under an open request must be
  dropped without a toggle.
- ``unit-fft`` counts the writes at each bank's SRAM pins (chip enable
  with write enable) in each stage against the bank map, 256 a bank and
  stage. Its older checks of a write enable without chip enable and of
  the total write count also fail on top mutant 9.

Proofs for the other three survivors
====================================

Lane mutants 93, 94 and 95 change no output that the lane captures.
Each is shown so by a proof on a miter of the RTL module and a copy
with the mutant applied (``make survivor-proofs``, SymbiYosys with z3 or
Yices, 21 s at 70158e3 plus these files). Every run ends in a proof or a
counterexample, and a run without an answer within 600 s fails.

=======  ================================  =========================================================  ==========================
Mutant   Change                            Proved                                                     Rests on
=======  ================================  =========================================================  ==========================
lane 93  ``index_valid`` reset lost        After three reset cycles from one arbitrary state (but     Reset of at least three
                                           ``index_valid``), every register of the two chirp          cycles (specification,
                                           generators is equal, and equal states stay equal with      Section 6.3)
                                           equal outputs while ``rst_n`` is high. ``consume`` is low
                                           from the second reset cycle on, proved on ``acq_lane``
lane 95  ``valid_odd`` reset lost          After three reset cycles every register of the two load    Reset of at least three
                                           passes is equal but ``odd_low``, which is rewritten alike  cycles
                                           before any buffer B write, and with ``rst_n`` high all
                                           outputs are equal and ``b_wdata`` is equal whenever
                                           ``b_ce`` is set
lane 94  ``a_high`` load enable at 1       From any state after the first reset edge, the product     Multipliers modelled (see
                                           pass with lane control and its gates writes equal words    below)
                                           whenever ``we`` is set, with equal ``ce``, ``we``, ``row``
                                           and ``done``, by k-induction with 15 proved lemmas
=======  ================================  =========================================================  ==========================

Two of the claims first put to the solver were false, and the
counterexamples corrected the earlier reading of this record. For mutant
93, a ``consume`` high in the last reset cycle leaves ``index_valid`` set,
so the proof needs the lane's own ``consume``, which comes from a reset
port register. For mutant 95, the stray ``valid_odd[8]`` of reset cycles
2 and 3 loads a product word into ``odd_low``, which has no reset; the
earlier note of a stray request at buffer B's closed gate does not
describe it. A two-cycle reset is enough for mutant 93 and too short for
mutant 95.

``make survivor-proofs-faults`` runs the bad inputs, each of which must
end in a counterexample on the named assertion: a one-cycle window and
a free ``consume`` for mutant 93, a two-cycle window and an ``odd_low``
claimed equal for mutant 95, a real change of each register's next
state, ``a_high`` loading the wrong half for mutant 94, and a planted
miter that leaves one register out of the comparison. All end as
expected (52 s).

What the proofs leave out:

- No solver showed two multiplier copies equal within 10 minutes, so in
  the proof of mutant 94 the original's multiplier results are free and
  the mutant's copy them when both took the same operands. A BMC run
  shows that the operand registers follow the selects, and a netlist
  check that the results follow the operands by three stages without
  feedback.
- That LOAD and POST take only results of the operands they selected
  was read from the RTL and is not proved.
- For mutant 95, that the stray ``b_ce`` in reset never reaches a bank
  rests on reading the working buffer, whose request register is reset.
- The RTL's own simulation checks are left out of the proofs with
  ``SYNTHESIS`` defined, since they expect a bench driving the lane.
