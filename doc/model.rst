.. ----------------------------------------------------------------------
.. model.rst
.. Reference model, its checks and the test vectors
.. ----------------------------------------------------------------------

=================================
Dunker-ACQ reference model
=================================

1. Model
========

The reference model in ``model/acq_model.py`` computes every value that the
lanes and the top compute, bit for bit, from the number formats and
arithmetic of the specification (*Dunker-ACQ specification*, Sections 3
and 4). All datapath values are integers. The transforms run one stage at
a time on numpy ``int64`` arrays, so a two-block, two-hypothesis,
four-lane sweep takes well under a second.

A buffer is an array of 2,048 complex integers ``(I, Q)`` indexed by the
algorithm's index. The word layout of the working buffers does not change
the arithmetic, so it is left to the bank walk (Section 3). The functions
that unit tests use are listed in the next table.

==========================================  ==================================================
Function                                    Result
==========================================  ==================================================
``table_entries()``                         The 256 table words ``{S[15:0], C[15:0]}``
``phasor(m)``                               ``G(m)`` from the eighth-wave table and the octants
``rate_command(F, R, b0)``                  Chirp state after ``RATE`` at start block ``b0``
``chirp_phases(state, n)``                  Chirp phases ``P(t)`` of the next ``n`` samples
``chirp_jump1024(state)``                   State 1,024 samples on, by the shift-and-add rule
``load(block, state, code=False)``          Paths A and B after LOAD, and the next chirp state
``fft_forward(buf)``                        Forward transform, bit-reversed order out
``fft_inverse(buf)``                        Inverse transform, natural order out
``product(a, b, ref)``                      PRODUCT of both paths with the reference ``R``
``post(a, b)``                              The 2,048 magnitudes of POST, by delay
``spec(buf)``                               The 1,024 SPEC beats of a buffer
``kernel_spec(q, d)``                       The 1,024 kernel SPEC beats of path ``q``
``code_spectrum(prn)``                      The code store, 4,096 bins saturated to -127..127
``delay_split(d)``                          The integer part ``d_int`` and the fraction ``d_frac``
``kernel_store(d)``                         The kernel store for the fraction ``d``
``reference(code, kernel)``                 ``conj(D) K`` for all 4,096 bins
``hypothesis(blocks, carriers, R, ref)``    Surfaces of one hypothesis, one row a lane
``sweep(config, blocks)``                   Last surfaces and the peak of each lane
``code_replica(prn)``                       The 2,048 replica samples of a code LOAD
==========================================  ==================================================

``sweep`` takes a ``SweepConfig`` that mirrors the registers of the
interface document (*Dunker-ACQ interface*, Section 2.2). The rate and the
delay of hypothesis ``h`` wrap modulo 2^24. The kernel carries the fraction
of the delay, and the top writes delay ``tau`` to surface bin
``(tau + d_int) mod 2048``. In snapshot mode every hypothesis runs over the
two held blocks. In live mode hypothesis ``h`` takes blocks ``h B`` to
``h B + B - 1`` of the captured stream, and its chirp starts at the carrier
of block ``h B``. The peak tracker compares the sums in the order of the
delays ``tau = 0, 1024, 1, 1025, ...`` and replaces its peak only on a
strictly greater sum. A surface sum that would pass 39 bits stops the
sweep with an error, which the specification rules out.

The signal generator in ``model/signal.py`` gives 4-bit blocks of a C/A
signal at a known PRN, code phase, Doppler, Doppler rate, carrier phase and
C/N0 or sample SNR, with an optional data-bit flip at a code epoch. The
carrier phase is ``2 pi (f t + alpha t^2 / 2)``, the code runs with its code
Doppler, and an AGC sets each part to 3 LSB rms before rounding and
clipping to -8..7. A seed makes every block repeatable.

2. Running
==========

The model's targets are in ``model/model.mk``, which the main Makefile
includes. They are listed in the next table.

====================  ===================================================================
Command               Work
====================  ===================================================================
``make model-check``  Runs the bank walk and every check in ``tests/model``
``make cases``        Regenerates ``tests/cases`` and fails if it differs from the commit
``make scaling``      Reruns the scaling study and rewrites ``model/scaling.txt``
====================  ===================================================================

Each script also runs on its own with ``python3``. Every check in
``tests/model`` takes ``--bad``, which feeds it a defined wrong input, and
must then fail. ``model/bank_map.py --latency 12`` shows the bank
conflicts of an even pipeline.

3. Checks
=========

The checks are listed in the next table with their bad input. Each exits
non-zero on a failure.

=============================  ====================================================  ==========================================
Check                          Passes when                                           Bad input
=============================  ====================================================  ==========================================
``model/bank_map.py``          Every cycle of both transforms reads the pair it       ``--latency 12``
                               needs from two banks, the output orders are right,
                               no bank sees two accesses, a transform takes 5,775
                               cycles
``check_rate_sweep.py``        The tallest peak of five rates and four lanes is at    Signal at the rate of hypothesis 4
                               the true hypothesis, lane and bin, within 1 dB of
                               the ideal correlation
``check_kernel_delay.py``      Whole-sample delays and ``DELAY_STEP`` move the        Delay written in samples
                               surface by exactly ``d``, and fractional delays
                               shape the peak as an ideal delay does
``check_correlation.py``       The integer correlation matches the floating-point     I and Q swapped into the model
                               one within 6% in gain and within the rounding
                               budget in rms and largest error over all delays
``check_data_bit.py``          A flip at a code epoch leaves the peak within          Flip in the middle of a code period
                               0.05 dB
``check_saturation.py``        Every stored pairing, (-128-128j) squared included,   Spectra stored as -128..127
                               keeps ``conj(D) K`` in 16 bits, and 128 blocks of
                               the largest magnitude fit 39 bits
``check_arithmetic.py``        C/A chips, phasors, ramp, chirp jumps and both         Wrong G2 taps for PRN 1
                               transforms agree with first principles
=============================  ====================================================  ==========================================

The bank walk carries each sample through the schedule twice, once as a
floating-point value compared with a plain DFT and once with the integer
butterflies compared with the model. It prints 5,775 cycles a transform
and 61,560 cycles for a hypothesis over two blocks.

The rate sweep spaces its hypotheses 62 kHz/s apart around the true
400 Hz/s. A rate error only shows across the 4 ms of the two blocks, so the
nearest wrong hypothesis loses about 0.15 dB, and closer steps are not
resolved against noise at this length.

4. Scaling
==========

The constants of the specification (Section 3.9) were checked with
``model/scaling.py`` and are kept, because they meet every aim. The
figures of ``model/scaling.txt`` for a 4-bit input at 3 LSB rms a part are
given in the next table.

===============================================  ==================================
Figure                                           Value
===============================================  ==================================
``PRODUCT_SHIFT``                                12
``INV_SCALE``                                    0, 2, 4, 6, 8, 10
Noise over rounding, worst point (POST)          24.5 dB
Noise over rounding, forward output              30.7 dB
Noise at the POST output                         30 LSB rms a part
Headroom from PRODUCT on, noise only             43.3 dB
Headroom from PRODUCT on, 30 dB peak             29.1 dB
Headroom from PRODUCT on, noise-free signal      24.6 dB
Headroom on full-scale uniform noise             15.9 dB (forward), 32.7 dB (later)
===============================================  ==================================

The code spectra of PRN 1 to 32 have 92 parts over 127 in about 262,000,
and the largest is 191. Their saturation is therefore rare.

Halves are exact wherever a twiddle is a multiple of a quarter turn and on
the forward transform's upper outputs, and ``rnd_k`` moves them away from
zero. At the working levels this lifts each transform's output by about
2%, so the correlation reads about 0.4 dB above the ideal one, for signal
and noise alike. With noise only, the surface of code bin 0 is 1.03 times
the mean of the other bins, so the rounding leaves no false peak.

5. Test vectors
===============

``model/make_cases.py`` writes the testbench vectors in ``tests/cases``.
Every hex file opens with a ``//`` line naming its generator, which
``$readmemh`` skips. The files are given in the next table.

===================  ==============================================================
File                 Contents
===================  ==============================================================
``tables.hex``       256 words ``{S[15:0], C[15:0]}`` for both tables
``regs.hex``         Register writes ``AAAADDDDDDDD`` in order, before the start
``play.hex``         2,048 ``PLAY_DATA`` words, store 0 then store 1
``samples.hex``      Sample bytes ``{Q[3:0], I[3:0]}`` in time order
``expect.hex``       Lanes 0 to 3, hypothesis [63:56], bin [50:40], sum [38:0]
``surface.hex``      Lane [61:60], bin [50:40], sum [38:0] of the last hypothesis
``info.txt``         The case's signal, registers and expected peaks
===================  ==============================================================

The three cases are described in the next table.

============  ==================================================================================
Case          Content
============  ==================================================================================
``workload``  Snapshot by playback, PRN 12 at bin 1200, 1.5 kHz and 400 Hz/s in lane 1, two
              hypotheses 120 kHz/s apart with the true rate at hypothesis 1, ``DELAY_STEP`` of
              3 samples, so lane 1 peaks at hypothesis 1, bin 1203
``capture``   8,192 samples for capture, PRN 21 at bin 333, -2 kHz and -300 Hz/s in lane 2, a
              data-bit flip at the code epoch of sample 4429, one hypothesis over two blocks
``live3``     12,288 samples for a live sweep, PRN 27 at bin 1650, 3 kHz and 250 Hz/s in lane 3,
              a data-bit flip at the code epoch of sample 11890, one hypothesis over three
              blocks (``BLOCKS`` = 3)
============  ==================================================================================

The ``capture`` case has no ``MODE`` write, because the testbench runs it in
live mode with ``BLOCKS`` = 2 and in snapshot mode after capture. The chirp
time runs on from block 0 to block 1 in both, so both give the same
surfaces and peaks, and the generator fails if the model's two sweeps
differ. It also fails if lane 1 of ``workload`` misses its true
hypothesis and bin.

A snapshot sweep holds two blocks, so ``live3`` runs in live mode alone,
and its expected values are those of the model's live sweep over its three
blocks in order. Like ``capture`` it has no ``MODE`` write, and the
generator fails if its lane 3 misses bin 1650.
