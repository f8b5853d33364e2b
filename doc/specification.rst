.. ----------------------------------------------------------------------
.. specification.rst
.. Dunker-ACQ specification
.. ----------------------------------------------------------------------

===========================
Dunker-ACQ specification
===========================

1. Design
=========

Dunker-ACQ is a GPS L1 C/A acquisition engine for the navigation SoC of a
launch-vehicle receiver. It searches code delay, Doppler and Doppler rate.
Each rate hypothesis is searched as a chirp, so that the correlation peak
of a signal under ascent acceleration is not smeared across a 2 ms block.

The block has two levels. The top level ``dunker_acq`` holds sample
capture, the register port, the sequencer, the C/A code generator, the
block stores, the code and kernel spectrum stores with the reference
multipliers, and the four code-delay surfaces with their peak trackers.
The lane ``acq_lane`` is hardened once and placed four times. All lanes
work on the same block and rate hypothesis, each at its own carrier, so
one sweep covers four Doppler bins. The ports and registers are given in
the interface document (*Dunker-ACQ interface*).

The core runs at 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). Samples
arrive at 2.048 Msps on a 16.384 MHz clock, and software uses a 100 MHz
register port.

2. Processing
=============

2.1 Correlation
---------------

A search works on blocks of 4,096 samples (2 ms, two C/A code periods at
two samples a chip). For a block ``x[n]`` and the code replica ``c[n]`` of one
period (2,048 samples), the engine computes the linear correlation

``C[tau] = sum over n = 0..2047 of x[n + tau] conj(c[n])``, ``tau = 0..2047``.

Each of these windows spans exactly one code period. A data-bit transition
falls on a code epoch, so the window that starts at the true code phase
holds no transition and gives the full peak.

``C`` is the first half of the 4,096-point circular correlation of ``x``
with the zero-padded replica. It is computed exactly from two 2,048-point
sub-correlations, as in *Resource-efficient parallel acquisition
architectures for modernized GNSS signals*, Section 4.3.3 and Section
6.4.1. With ``W_N = exp(-j 2 pi / N)``, the even path carries the sum of the
block halves and the odd path their difference turned by a half-bin ramp:

``s[n] = x[n] + x[n+2048]``, ``d[n] = (x[n] - x[n+2048]) W_4096^n``.

Their 2,048-point transforms are the even and odd bins of the 4,096-point
spectrum, ``X[2m]`` and ``X[2m+1]``. With the replica's even and odd bins
``D[2m]`` and ``D[2m+1]`` formed the same way, the two inverse transforms

``E = IDFT(X[2m] conj(D[2m]))``, ``O = IDFT(X[2m+1] conj(D[2m+1]))``

give ``C[tau] = (E[tau] + W_4096^-tau O[tau]) / 2`` for ``tau = 0..2047``.
The factor ``W_4096^-tau`` is the postmultiply that realigns the odd path
before the sum. Every transform has 2,048 points.

2.2 Chirp premultiply and kernel
--------------------------------

The received signal at rate ``alpha`` and carrier ``f`` is
``a c[n - phi] exp(j 2 pi (f n + alpha n^2 / 2) / fs) + noise``. LOAD
multiplies each sample by the conjugate phasor of the hypothesis's chirp,
the rate ``R`` of the hypothesis plus the carrier ``F`` of the lane. At the
true hypothesis this removes the whole carrier phase, linear and quadratic,
and leaves ``a c[n - phi]`` times a constant phase. The correlation with the
plain code then gives the full peak at ``tau = phi``.

All quadratic phase is removed in LOAD and nowhere else. The reference
spectrum that the lanes multiply by is ``R[k] = conj(D[k]) K[k]``, where the
kernel ``K`` is a unit-magnitude linear phase,

``K[k] = exp(-j 2 pi k_s d / 4096)``, with ``k_s = k`` for ``k < 2048`` and
``k - 4096`` above,

which delays the correlation by ``d`` samples, so that the peak of a code
phase ``phi`` appears at bin ``phi + d``. The delay is computed per hypothesis,
``d_h = DELAY0 + h DELAY_STEP`` modulo 2^24, and split into an integer part
``d_int = (d_h + 128) >> 8`` and a fraction ``d_frac = d_h - 256 d_int`` of
-128 to 127 (1/256 sample). The kernel carries only the fraction. The top
applies the integer part as an offset of the surface address, so delay
``tau`` accumulates into surface bin ``(tau + d_int) mod 2048``. A kernel
that carried the whole delay would rotate the circular correlation, and a
code phase with ``phi + d`` of 2048 or more would then be read through a
window that crosses the block edge and holds a data-bit transition. Its use is to hold the code bins of every
hypothesis on the sweep's own time origin. In live mode hypothesis ``h``
starts ``h B`` blocks after the first, and the code phase drifts by the
code Doppler over that time (1/1540 of the carrier Doppler), so software
sets ``DELAY_STEP`` to minus that drift. A kernel with chirp content was
rejected, because a correlation convolved with a chirp of ``L`` taps loses
its peak by about ``sqrt(L)``, and a convolution cannot undo a chirp that
multiplies in time. A kernel of zero delay leaves the surface unchanged,
and the KERNEL job then still runs, so its cost is always in the sweep.

2.3 Search modes
----------------

In snapshot mode both block stores are filled, by capture or by playback
through the register port, and held. A sweep runs ``HYPS`` hypotheses over
the held pair, summing the two blocks non-coherently. In live mode each
hypothesis sums ``BLOCKS`` blocks as capture delivers them, up to 128, the
range of the 39-bit surface. The chirp time runs on across the blocks of a
hypothesis, so a signal whose Doppler moves at the hypothesis rate stays in
its bin. Hypothesis ``h`` of a live sweep starts ``h BLOCKS`` blocks after
the sweep's first block, and its chirp starts at the carrier that the
hypothesis's rate gives at that time (Section 3.3), so the true rate is
looked for at the true carrier in every hypothesis.

Hypothesis ``h`` uses rate ``R_h = RATE0 + h RATE_STEP`` in every lane.
Each lane holds its own carrier ``CARRIER[l]``.

3. Number formats and arithmetic
================================

The model and the RTL agree bit for bit. The rules below define every
rounding. ``rnd_k(v)`` rounds half away from zero,
``rnd_k(v) = (v + 2^(k-1) - s) >> k`` with an arithmetic shift, where ``s`` is
1 for a negative ``v`` and 0 otherwise. ``rnd_0`` is the identity, and
``sat16`` clamps to -32768..32767. Rounding half up would leave a mean error
of a quarter LSB on every output of the first inverse stage, which the later
stages gather into a false peak at code delay 0, about 2.7 times the noise
floor. A complex value
``(a, b)`` means ``a + j b``, and complex products are formed exactly before
any rounding.

3.1 Formats
-----------

The formats are listed in the next table.

================  =====================================================================
Quantity          Format
================  =====================================================================
Sample            4-bit two's complement I and Q, byte ``{Q[3:0], I[3:0]}``
Block-store word  128 bits, sample ``16w + j`` of the block in bits ``[8j+7 : 8j]``
Phasor            16-bit signed I and Q, unit ``2^14``
Buffer sample     16-bit signed I (low) and Q (high) in 32 bits
Buffer word       64 bits, [31:0] the sample whose pair bit is 0, [63:32] the other
Spectrum bin      8-bit I (low) and Q (high), saturated to -127..127
Spectrum word     128 bits, bin ``8w + j`` of its half in bits ``[16j+15 : 16j]``
Reference         16-bit signed I (low) and Q (high), ``conj(D) K`` formed exactly
Magnitude         32-bit unsigned
Surface sum       39-bit unsigned
Chirp phase       48-bit unsigned, unit ``2^-48`` cycle
Chirp frequency   48-bit two's complement, unit ``2^-48`` cycle per sample
Rate ``R``        24-bit signed, unit ``2^-48`` cycle per sample squared
Carrier ``F``     32-bit signed, unit ``2^-32`` cycle per sample
Kernel delay      24-bit signed, unit ``1/256`` sample
================  =====================================================================

3.2 Phasor lookup
-----------------

Both lane tables hold the same eighth wave. Entry ``e`` (0 to 255) is
``{S[15:0], C[15:0]}`` with ``C = round(2^14 cos(2 pi t / 2048))`` and
``S = round(2^14 sin(2 pi t / 2048))`` for ``t = e + 1``. Software writes
them through ``TABLE_DATA``. The lookup ``G(m) = W_2048^m`` for an 11-bit
index ``m`` is formed as follows, with ``G(0) = (16384, 0)`` from logic.

1. Let ``q = m[10:9]`` and ``u = m[8:0]``.
2. If ``u = 0`` the base is ``(16384, 0)``. If ``1 <= u <= 256``, read
   ``t = u``: the base is ``(C_t, -S_t)``. If ``u > 256``, read
   ``t = 512 - u``: the base is ``(S_t, -C_t)``.
3. Turn the base by ``(-j)^q``: one quarter turn maps ``(a, b)`` to
   ``(b, -a)``.

``conj(G(m))`` negates the Q part.

Software may write words other than the eighth wave, and they are looked up
by the same rule. It writes the same words to both tables, and results with
different words in the two tables are not specified. The negations of steps
2 and 3 do not saturate, so a part of -32768 is negated to itself in LOAD,
in the kernel generator and in the first butterfly of a transform cycle.
The second butterfly of a cycle uses the first one's twiddle and applies
its extra quarter turn to the operand instead, ``a - b`` turned by ``-j``
in a forward stage and ``b`` turned by ``j`` at inverse stage ``k = 10``.
That quarter turn is exact. The eighth wave holds no part of -32768.

3.3 Chirp generator
-------------------

``RATE`` carries ``R`` and the hypothesis's start block ``b0`` (``h BLOCKS``
in live mode, 0 in snapshot mode). It sets phase ``P = 0``, stores ``R``
(sign-extended to 48 bits) and sets the frequency
``f = (F << 16) + ((R b0) << 12)`` modulo 2^48, the carrier at time
``4096 b0`` of a chirp that started at ``F``. Sample ``t`` of the hypothesis has phase
``P(t)``, where ``P(t+1) = P(t) + f(t)`` and ``f(t+1) = f(t) + R``, modulo
2^48. Block ``b`` covers ``t = 4096 b .. 4096 b + 4095``. A chirped LOAD
starts from the state at ``4096 b`` and leaves the state at ``4096 (b+1)``.
A jump of 1,024 samples is exact in shifts and adds:

``P(t + 1024) = P(t) + (f(t) << 10) + (R << 19) - (R << 9)``,
``f(t + 1024) = f(t) + (R << 10)``.

The phasor for sample ``t`` is ``c(t) = G(((P(t) + 2^36) >> 37) mod 2048)``.
A code LOAD uses ``c = (16384, 0)`` and leaves the state unchanged.

3.4 Half-bin ramp
-----------------

The ramp ``r(n) = W_4096^n`` is formed by two recursions at 24-bit
precision, one over even and one over odd ``n``, restarted at the start of
every LOAD and POST. Each steps once every four cycles, which gives its
complex multiply two pipeline stages. With
``w1 = (round(2^22 cos(2 pi / 4096)), -round(2^22 sin(2 pi / 4096)))`` and
``w2 = (round(2^22 cos(4 pi / 4096)), -round(2^22 sin(4 pi / 4096)))``,
``r(0) = (2^22, 0)``, ``r(1) = w1`` and
``r(n+2) = (rnd_22(Re(r(n) w2)), rnd_22(Im(r(n) w2)))`` for ``n = 0..1021``.
The 16-bit form is ``r16(n) = rnd_8(r(n))`` in each part for ``n < 1024``,
and ``r16(n) = -j r16(n - 1024)`` above.

3.5 LOAD
--------

For each ``n = 0..2047``, with ``x1 = x[n]``, ``x2 = x[n+2048]`` and their
phasors ``c1 = c(4096 b + n)`` and ``c2 = c(4096 b + n + 2048)``:

``p1 = x1 c1``, ``p2 = x2 c2``,
``A[n] = rnd_6(p1 + p2)``, ``B[n] = rnd_20((p1 - p2) r16(n))``.

In a code LOAD ``x1`` is the replica sample, ``(+7, 0)`` for chip 0 and
``(-7, 0)`` for chip 1, and ``x2 = 0``. Replica sample ``n`` holds chip
``floor(1023 n / 2048)`` of the PRN's C/A code.

3.6 Transforms
--------------

The forward transform is a decimation-in-frequency radix-2 transform of 11
stages, natural order in and bit-reversed order out. Stage ``s`` (0 to 10)
has pair bit ``k = 10 - s``. The butterfly on indices ``i`` and
``i + 2^k`` (bit ``k`` of ``i`` is 0) uses ``t = (i mod 2^k) 2^(10-k)`` and
forms

``a' = sat16(rnd_sc(a + b))``, ``b' = sat16(rnd_(14+sc)((a - b) G(t)))``.

The inverse transform is a decimation-in-time transform on the
bit-reversed data, natural order out. Stage ``s`` has pair bit ``k = s``,
the same ``t``, and forms, with ``v = b G((2048 - t) mod 2048)``,

``a' = sat16(rnd_(14+sc)((a << 14) + v))``, ``b' = sat16(rnd_(14+sc)((a << 14) - v))``.

For the eighth wave ``G((2048 - t) mod 2048)`` equals ``conj(G(t))``.

``sc`` is 1 on a scaled stage and 0 otherwise. Every forward stage is
scaled. The inverse stages scaled are those set in ``INV_SCALE``, and the
product shift is ``PRODUCT_SHIFT``; both are fixed in Section 3.9.

3.7 PRODUCT
-----------

After the forward transform, bin ``m`` of a path is at index
``bitrev11(m)``. Beat ``2m`` multiplies bin ``m`` of A by ``R[2m]`` and bin
``m`` of B by ``R[2m+1]``. Beat ``2m+1`` multiplies bin ``m + 1024`` of A by
``R[2m+2048]`` and bin ``m + 1024`` of B by ``R[2m+2049]``. Each result is
``sat16(rnd_PS(A R))`` with ``PS = PRODUCT_SHIFT``.

3.8 POST and SPEC
-----------------

After the inverse transform, index ``tau`` holds ``E[tau]`` in A and
``O[tau]`` in B. For each delay,

``Cc = rnd_14((E << 14) + O conj(r16(tau)))``,
``mag = (Re(Cc)^2 + Im(Cc)^2) >> 2``.

The top adds ``mag`` to surface bin ``(tau + d_int) mod 2048``. A first
block writes ``mag`` without reading. Because ``|Cc|`` is at most 92,684,
``mag`` is below 2^32, and 128 blocks of it fit the 39-bit sum, so the sum
needs no saturation.

SPEC from a buffer gives, in beat ``m``, bins ``m`` and ``m + 1024`` of that
path. SPEC from the kernel generator gives ``K`` for bins ``k1 = 2m + q`` and
``k2 = 2m + q + 2048`` (``q`` is 1 for the odd path), each
``rnd_7(G(idx))`` with ``idx = ((k_s d + 2^8) >> 9) mod 2048``. The top stores
every SPEC bin saturated to -127..127. The code spectrum is lane 0's SPEC of
A and lane 1's SPEC of B after a code LOAD and forward transforms; the
kernel spectrum is lane 0's and lane 1's kernel SPEC with ``q`` = 0 and 1.

3.9 Scaling
-----------

The fixed scaling constants are given in the next table. They were chosen
with the model so that thermal noise stays well above rounding noise at
every stage and a peak 30 dB over the noise floor does not saturate.

===================  ========================================================
Constant             Value
===================  ========================================================
``PRODUCT_SHIFT``    12
``INV_SCALE``        stages 0, 2, 4, 6, 8 and 10 of the inverse transform
===================  ========================================================

4. Lane passes and memory access
================================

4.1 Working buffers
-------------------

Each working buffer holds 2,048 buffer samples in 1,024 words of 64 bits,
in four banks of ``fakeram_256x64``. Word address ``a`` (10 bits) lies in
bank ``{parity(a & 0x2AA), parity(a & 0x155)}`` at row ``a[9:2]``.

A word holds a pair of samples that differ in one index bit, the pair bit.
At a stage with pair bit ``k``, word ``a`` holds the two indices formed by
inserting a 0 and a 1 at bit ``k`` of ``a``. LOAD writes word ``n`` with
samples ``n`` and ``n + 1024`` (pair bit 10), which is the first forward
stage's pairing.

4.2 Butterfly schedule
----------------------

Each cycle of a stage reads two words and runs two butterflies. The two
addresses ``a1`` and ``a2 = a1 + 2^f`` differ in the flip bit ``f``:
``f = k - 1`` in a forward stage (``f = 0`` at ``k = 0``), and ``f = k`` in
an inverse stage (``f = 9`` at ``k = 10``). Flipping ``f`` changes one parity
bit of the bank, so the two words are in different banks.

The words are re-paired as they are written back to the same two
addresses, so that the next stage finds its pairs. A forward stage (``k``
at least 1) reads ``{i, i+H}`` and ``{i+H/2, i+3H/2}`` with ``H = 2^k`` and
writes ``{i, i+H/2}`` to ``a1`` and ``{i+H, i+3H/2}`` to ``a2``. The two
butterflies' twiddles differ by a quarter turn, ``G(t + 512) = -j G(t)``,
so one table read serves both. An inverse stage (``k`` at most 9) reads
``{i, i+H}`` and ``{i+2H, i+3H}`` and writes ``{i, i+2H}`` to ``a1`` and
``{i+H, i+3H}`` to ``a2``; both butterflies use the same twiddle. The last
stage of each transform writes its pairs back unchanged, and at ``k = 10``
of the inverse the second butterfly's twiddle is ``t + 512``.

A cycle's class is ``parity(a1 & M)``, where ``M`` is the bank mask that
does not hold bit ``f``. Cycle ``c`` (0 to 511) of a stage takes the eight
free bits of ``a1`` other than ``f`` and the lowest bit ``g`` of ``M`` from
``c[8:1]`` in ascending order, and sets bit ``g`` so that the class equals
``c[0]``. The pipeline from read to write is 13 cycles, an odd number, so
the two words written in a cycle are of the other class than the two read,
and no bank sees two accesses in a cycle. The next stage's first read comes
in the cycle after the last write, so a stage takes 525 cycles and a
transform 5,775.

4.3 Other passes
----------------

PRODUCT reads word ``bitrev10(m)`` of each buffer, which holds bins ``m``
and ``m + 1024``, once for beats ``2m`` and ``2m+1``, and writes it back. It
reads in even cycles and writes in odd ones. POST reads word ``tau`` of both
buffers for delays ``tau`` and ``tau + 1024``. SPEC reads word
``bitrev10(m)`` for beat ``m``.

4.4 Pass sequence
-----------------

The sequencer in the top runs the jobs in the next table. Every command
goes to all four lanes in the same cycle.

==========  ==============================================================================
Job         Commands
==========  ==============================================================================
CODE        LOAD (code), FFT A, FFT B, SPEC A (lane 0) and SPEC B (lane 1) to the code store
KERNEL      SPEC kernel (lane 0 even path, lane 1 odd path) to the kernel store
Hypothesis  RATE, then per block: LOAD, FFT A, FFT B, PRODUCT, IFFT A, IFFT B, POST
==========  ==============================================================================

A sweep sends CARRIER to each lane, then for each hypothesis runs KERNEL
and the hypothesis's blocks. The commands of a pass go to every lane that
takes part in the same cycle, each lane on its own ``cmd_`` port; during a
SPEC of the CODE and KERNEL jobs only lanes 0 and 1 take part. The peak
tracker of each lane compares every sum written by the hypothesis's last
block, in the order of the delays, and a sum strictly greater than the
stored one replaces the value, its surface bin and the hypothesis index. A
sweep starts with value, bin and index at 0.

4.5 Throughput
--------------

A hypothesis over the two held blocks takes the cycles in the next table,
not counting the few cycles of command overhead per pass.

==========================  ============
Part                        Cycles
==========================  ============
KERNEL                      1,024
First block                 2,048 + 4 x 5,775 + 2,048 + 2,048 = 29,244
Second block                29,244 + 2,048 = 31,292
Total                       61,560, or 30,780 a block and hypothesis
==========================  ============

The testbench prints the measured figure as ``FIGURE hypothesis_cycles N``:
the core cycles of a snapshot sweep of at least two hypotheses, from the
acknowledge of the start write to the rise of ``done_irq``, divided by the
number of hypotheses times the two blocks. It includes the CARRIER commands,
the KERNEL jobs and every command overhead. The specification's limit is
35,000.

4.6 Reference broadcast
-----------------------

The product of the code and kernel spectra reaches the multipliers of all
four lanes at a fixed latency, which must be the same in every lane and
at most 7 cycles. Counting the top's SRAM read as cycle 0, the next table
gives the register that holds a value at each cycle.

=====  ===========================================================
Cycle  Register
=====  ===========================================================
1      Store read register in the top
2      Product register of the two complex multipliers
3      Spine register at the die centre
4      Repeater register in the channel beside each lane
5      Lane port register (``ref_data_q``)
6      Operand register of the lane's multipliers
=====  ===========================================================

The latency is therefore 6 cycles in every lane. The top's RTL asserts in
simulation, in every cycle after the first reset, that all four repeaters
hold the same value and valid flag, and that the value is the product of
the words read from the stores four cycles before. The two lane registers
are the only registers between a lane's port and its multiplier. Every
testbench run checks these assertions.

5. Memories
===========

All memories are ASAP7 platform macros behind the project's wrappers. They
are listed in the next table. Every macro is single-port with a
synchronous read, a clock-to-output of 218 ps and 50 ps of setup and hold.

=====  ================  ====================  =====  ==================================
Level  Use               Macro                 Count  Contents
=====  ================  ====================  =====  ==================================
top    Block stores      ``fakeram_256x128``   2      One block of 4,096 samples each
top    Code spectrum     ``fakeram_256x128``   2      Bins 0 to 2047 and 2048 to 4095
top    Kernel spectrum   ``fakeram_256x128``   2      As the code spectrum
top    Surfaces          ``fakeram7_2048x39``  4      2,048 sums, one store a lane
lane   Working buffer A  ``fakeram_256x64``    4      2,048 buffer samples in four banks
lane   Working buffer B  ``fakeram_256x64``    4      As buffer A
lane   Twiddle table     ``fakeram7_256x32``   1      Eighth wave, W^1 to W^256
lane   Chirp table       ``fakeram7_256x32``   1      The same eighth wave
=====  ================  ====================  =====  ==================================

The tables have no contents at power-up. Software writes both before the
first job, and every start is refused until it has (interface Section 2.3).
A core reset does not clear them, but it clears ``tables_ok``, because a
write cut by the reset may have left an entry wrong.

The chirp table holds the same eighth wave as the twiddle table, so that
LOAD and the kernel generator can look up two phasors a cycle. The sizing
parameter ``LANE_BUTTERFLIES`` of the plan is fixed at 2, because one
butterfly a cycle gives stages of 1,037 cycles and about 53,300 cycles a
block and hypothesis against the limit of 35,000.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The three clocks are asynchronous to each other. Their constraints are
given in the next table. SDC clock names equal the port names.

=============  ===========  ================  =================  ================
Clock          Frequency    Period            Setup uncertainty  Hold uncertainty
=============  ===========  ================  =================  ================
``core_clk``   1.1 GHz      0.909 ns          27.3 ps            8 ps
``smp_clk``    16.384 MHz   61.035 ns         1.831 ns           8 ps
``reg_clk``    100 MHz      10.0 ns           0.3 ns             8 ps
=============  ===========  ================  =================  ================

Timing is closed at the slow corner (SS, 0.63 V, 100 C) and at the fast
corner (FF) with 5% on-chip variation on cells and nets.

6.2 Crossings
-------------

Only three kinds of signal cross between domains. Single control bits use
a two-flop synchronizer. The sample packer's 128-bit word is held until
acknowledged and handed over by a toggle handshake. The register port's
address, write data and read data are held stable while the four-phase
handshake is open. Every crossing is bounded in the SDC to one period of
the destination clock.

6.3 Resets
----------

Each domain has an active-low reset pin. Its synchronizer has two catch
stages with an asynchronous clear, so that a short pulse is seen, and
four plain stages after them, so that both assertion and release reach
the synchronous-reset flops on one timed edge. The last stage takes the
two before it together, because each plain stage alone stays low for
only two cycles after a pulse that spans no clock edge. An internal reset
lasts three cycles of its clock after a pin pulse that spans no clock
edge, and one cycle more for each edge that the pulse spans. It falls on
the third edge after the pulse begins. Every clock gate is open
while its domain is in reset, so a flop behind a gate sees the reset on
the edge after its gate opens. The lanes receive their reset as a registered signal
from the top. What each reset alone does is given in the interface
document, Section 5.

6.4 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at
10 ns and ``scan_en`` and ``test_mode`` are 1. Each scan chain stays in one
clock domain, so no lockup latch is needed. ``scan_en`` and ``test_mode``
are buffered straight to their loads and never registered. ``test_mode``
opens every clock gate and bypasses the reset synchronizers.

7. Floorplan and power
======================

7.1 Lane
--------

The lane's outline is sized from its synthesized netlist so that the
routed lane reads 54% utilization, counted as standard-cell and macro area
over core area. The synthesized cell area is grown by the scan swap, the
clock tree, timing repair and the kit update's swaps, by the growth
measured on the first full pass, and the hold buffers on the SRAM inputs
and the tap cells are added. The derivation is given in the next table,
from the flow's floorplan report of the lane at commit
1496fcc.

=================================  ==============
Item                               Value
=================================  ==============
Synthesized cell area              5,197.2 um2
Scan swap of 4,926 flops           359.1 um2
Clock tree                         2.5%
Timing repair                      6.4%
Kit-update swaps                   1.0%
Hold buffers, 676 SRAM inputs x 5  246.4 um2
Tap cells                          94.6 um2
Macros                             6,320.2 um2
Routed cells and macros            12,767.6 um2
Core area at 54.0%                 23,627.7 um2
Core                               134.84 x 175.23 um
Die                                137.00 x 177.39 um
=================================  ==============

The growth is the one measured on the first full pass: the routed lane
of sign-off run 4 held 6,345.1 um2 of cells (taps and fill left out)
on 5,601.7 um2 of scan netlist, which less the planned hold buffers is
8.9%, taken as the clock tree's 2.5% and 6.4% of timing repair. The
first outline had taken timing repair at 16%, the middle of the 8 to 24%
seen on ASAP7, and its lane read 51.1% and then 51.7% when routed.

The routed lane on this outline read 53.7% in lane routing run 5
(6,244.4 um2 of cells, 123.7 um2 of taps and 6,320.2 um2 of macros on
23,627.7 um2 of core), inside the window of 52 to 56% that the project's
``shares`` check holds it to. The signed-off lane of sign-off run 10
reads 53.8%, both frozen and after the ECO. The kit update's swaps add to this figure. An earlier trial of a
54% outline had missed setup by 47.1 ps at global route on the fan-out of
the FFT's direction register across both butterflies; the butterflies
now take registered copies of it (Section 8), and the same global route
meets setup by 0.6 ps.

This outline is frozen with the RTL and stands in the lane's locked
limits as a die area of 24,180 to 24,425 um2. The floorplan builds it as
2,497 sites by 649 rows of core, and still reports the rule's outline
for the current netlist beside it. With A2O1A1Ixp33 left out (Section
7.9) the netlist's cell area is 5,218.2 um2, for which the rule gives a
135.00 by 175.50 um core, 0.3% more area than the frozen one.

The port edge is the east edge in the R0 orientation, 177.39 um long, with
the clock port at its middle and the port groups symmetric about it.
Buffer A's four banks lie along the north edge and buffer B's along the
south, in mirrored pairs whose pins face an 11.72 um channel; the two tables
lie at the west edge. The lane routes on M1 to M5, and its power pins are
25 M5 straps a rail at a pitch of 5.4 um.

7.2 Top
-------

The top is 425.95 by 378.54 um. A vertical spine runs through its middle
with two lanes on each side, placed R0 (southwest), MX (northwest), MY
(southeast) and R180 (northeast), so that the four port groups lie
symmetrically about the die centre. The lanes are 7.02 um apart north to
south. From each side inward the spine holds a 16.2 um logic channel for
the lane's repeater registers and its surface accumulator, a column of two
surface stores whose pins face that channel, and the centre column with the
code and kernel stores facing each other across the reference multipliers
and the block stores at the south. A 10.26 um band along the south edge
carries the clock trunk from the southwest corner. Sample and
register-port pins lie on the west edge. The top routes on M1 to M7.

7.3 Power grid and drop budget
------------------------------

The static drop limit of 2.5% a rail is shared as 0.8% inside a lane and
1.7% in the top, because the drops add. The top's M6 straps cross every
lane at a pitch of 10.8 um, with VDD at 2.7 um and VSS at 8.1 um from the
lane's south edge in lane coordinates, the same in all four orientations.
The lane's own drop analysis is fed at exactly these landing points, so
that the drop along its M5 straps between landings is counted in the
lane's share. The lane's abstract gives each M5 strap as one pin shape a
landing, reaching halfway to the next landing of its rail, because the
top's drop analysis draws a block's current at the middle of each pin
shape. The top then takes the lane's current at the landings, where the
lane's analysis feeds it. M8 and M9 carry a mesh fed at the flip-chip
bump sites.

7.4 Size against the plan
-------------------------

The plan estimated 26,000 cells a lane and 18,000 for the top's own
logic, about 122,000 cells in all beside the 50 SRAM macros. The
synthesized design holds 211,060 cells, 1.73 times that. The next table
gives the standard cells of each unit at synthesis, macros left out,
against the estimates.

=====  ================================================  ========  ========
Level  Unit                                              Cells     Estimate
=====  ================================================  ========  ========
lane   Port registers, table writes and bank requests    1,999
lane   Lane control and the six clock gates              110
lane   Phasor lookups, two                               758
lane   Chirp generator                                   5,644
lane   Ramp generator                                    3,929
lane   LOAD pass                                         3,635
lane   PRODUCT pass                                      1,316
lane   POST pass                                         815
lane   SPEC pass                                         1,234
lane   Path multipliers, two complex multipliers         13,632
lane   FFT engine without its butterflies                4,332
lane   FFT butterflies, two (6,723 and 6,633)            13,356
lane   Working buffers A and B                           1,524
lane   Sum of the units                                  52,284
lane   Lane, flattened                                   47,025    26,000
top    Reset control and top level                       60
top    Register port bridge                              681
top    Register file                                     2,640
top    Sample packer                                     968
top    Capture control                                   853
top    Playback assembler                                521
top    Sequencer                                         2,001
top    Code generator                                    410
top    Block reader                                      3,292
top    Spectrum store                                    1,512
top    Reference broadcast                               5,530
top    Surface units, four                               5,867
top    Search core, other logic                          435
top    Sum of the units                                  24,770
top    Top, flattened                                    22,960    18,000
both   Four lanes and the top, flattened                 211,060   122,000
=====  ================================================  ========  ========

The flattened counts are those of the flow's synthesis (``make synth``,
which runs ``flow/synth.tcl`` at the slow corner) in sign-off run 10
(commit 4efbc28). The units were counted with the flow settings of
commit d77dc96, before the rule of Section 9.6, when the flattened lane
held 47,002 cells and the top 22,959. That synthesis flattens the
design, so the units are counted in a second run of the same script in which the frontend keeps the hierarchy and every
unit carries the ``keep_hierarchy`` attribute, each unit being flattened
inside. Its sum lies 11.2% above the flattened lane and 7.9% above the
flattened top, mostly in inverters and buffers at the unit ports, which
flattening removes. The flops agree within 21 in the lane and exactly in
the top. The unit counts therefore give the split, and the flattened
counts the size.

The lane stands at 1.81 times its estimate because it completes two
butterflies a cycle. One butterfly a cycle would give stages of 1,037
cycles and about 53,300 cycles a block and hypothesis (Section 5) against
the limit of 35,000, where two give 30,780 (Section 4.5) and the
testbench measures 30,873. The second butterfly is about 6,600 cells in
the unit run, some 30% of the lane's excess over its estimate, and the
rest lies mainly in the path multipliers and the chirp and ramp
generators. The top stands at 1.28 times its estimate, mostly in the
reference broadcast and the four surface units. Both levels are within
the sign-off limits of 1.5 times 52,000 and 36,000 cells. The lane is
therefore larger than the plan's 123 by 160 um, and the top larger than
its 396 by 345 um.

7.5 Lane port budgets
---------------------

Every lane input is launched by a repeater register in the top's channel
beside the lane and captured by a lane port register, and every lane
output runs from a lane port register to a register in that channel. At
the slow corner the top's share of an input path is the launching
register's clock-to-output (about 62 ps), a buffer and up to 20 um of
channel wire (about 40 ps) and up to 30 ps of register spread about the
mean clock arrival, 132 ps in all; an output needs the same wire, the top
register's setup (about 25 ps) and the spread, about 95 ps. The lane's own
share is a buffer and wire of about 40 ps, a setup or clock-to-output, and
the 27.3 ps setup uncertainty. Both sides need well under half of the
909 ps cycle, so each side of the port edge is given half a cycle: 450 ps
of input and output delay, counted from the mean clock arrival. For hold,
an input may arrive at the mean arrival itself (a minimum delay of 0), and
an output must not reach the top before 25 ps (a minimum output delay of
-25 ps).

7.6 Clock trees
---------------

``core_clk`` enters at the southwest corner. BUFx12f buffers carry it
east along the middle of the south band, below the southwest lane, across
to the centre gap and north up the gap to the mean height of the lanes'
clock pins. The flow finds these points from the clock pin, the lanes and
the die by query, spaces the buffers evenly at most 75 um apart along the
path, and moves a buffer that would fall on a macro or its halo on along
the path. On the current die that gives six buffers. The lanes' clock
pins stand at the die's four inner corners, about 560 um of wire from
the clock pin on any route, so the lane port arrival is set by the
repeated trunk's delay per um. The step is the one that gave the
earliest trunk end with the tree stage's estimate on the placed top of
sign-off run 8: 246.0 ps at 45 um, 228.8 ps at 60 um, 222.8 ps at 75 um
(34 to 36 ps of slew at the buffers' inputs) and 220.2 ps at 90 um (44 ps
of slew); BUFx16f and BUFx24 buffers were later than BUFx12f at each step
tried. At 45 um that run's lane ports arrived at 353.4 ps, over their
budget. From the trunk's
end the tree builder makes the H to
the spine's registers, the surface columns and the centre column, and an
H of the flow's own feeds the four lane clock ports: one buffer in each
logic channel at the die's mid-height and one beside each port, the four
branches mirror images of each other. The SRAMs' clock pins are not
balanced by the tree builder. Each gets a buffer of its own beside the
pin, fed from one level above the nearest register leaf, so that it is
clocked at the depth of the registers around it.

The lanes are one hardened block, so their inner latencies are equal. The
top's registers are balanced to the lane port arrival plus the lane's mean
latency from its port to its registers, which the lane's timing view
gives. Buffers are added in front of the top's register tree, or of the
lane H, until the two means agree within 8 ps; a buffer that turns the
gap's sign ends the balancing, and is taken out again if it left the
wider gap, so that no branch is delayed only to answer the other's
buffer. The insertion budgets are
given in the next table, at the slow corner.

=====================================  ==========
Part                                   Budget
=====================================  ==========
Pin to a lane clock port, driver in    340 ps
Lane clock port to lane registers      210 ps
Balancing spread and kit-update rise   50 ps
Pin to any core register               600 ps
Skew over all core registers, flat     100 ps
=====================================  ==========

Clock buffers are SLVT, from BUFx4f to BUFx12f. Clock nets that drive
no register pin (the trunk, the lane H and the tree's upper levels) are
routed on M6 and M7 at the top and modelled on M6; the lane's tree
routes on its signal layers, M2 to M5, and is modelled on M5. The kit
update raises M2 to M5 capacitance, so the top's trunk is kept off those
layers. Routed on M2 to M7 (release 1.0), the trunk lay mostly on M2 and
M3, and the lane ports moved from 330.1 ps to 342.6 ps with the update.
On M6 and M7 they arrive at 251.3 ps frozen and 254.2 ps after the ECO
(sign-off run 10). In the lane's SDC the clock port is driven by a drive-8
clock buffer, as the top's tree drives it.

7.7 Supply feed points
-----------------------

Power enters the top through flip-chip bumps on M9, with VDD and VSS
alternating in a checkerboard. The array is placed from the die outline:
along each axis it has the fewest bumps that leave at most half a pitch
between the die's edge and the outermost bump centre, at a 40 um pitch
where that keeps every 16 um pad 4 um inside the edge, and at the largest
pitch that does otherwise. Columns stay at whole multiples of the M9
strap period. On the 425.95 by 378.54 um die that gives 11 columns at
40 um from x = 12.98 um and 10 rows at 39.39 um from y = 12.00 um, 55
bumps of each rail. In the interior every point then lies within 40 um of
a bump of each rail, and the edges are served like the interior.

The M8 and M9 straps are 1.6 um wide. M8 runs at a 10 um pitch for each
rail. M9 runs at an 8 um pitch, VDD and VSS alternating every 4 um, with
its offset taken from the bump array so that each pad is centred between
two straps. Every pad then covers four straps, two of each rail, and
meets the two of its own rail at three feed points 6 um apart: 330 feed
points on each rail. The sign-off drop analysis of the top is fed at
exactly these points. The lane's analysis is fed where the top's M6
straps cross its M5 power pins (Section 7.3): 425 points on VDD and 400
on VSS. Both lists are generated from the top's power grid by the flow,
and ``make sources-check`` compares them with the committed files.

The rows between the core's edge and the west and east lanes are 3.24 um
wide. Each has a VDD and VSS pair of M7 straps of its own, so that its
rails reach the mesh directly rather than through M6 straps that cross a
lane.

The expected drop follows from the top's current and the sheet
resistances that the drop analysis uses (0.401 ohm per square on M8 and
M9). The next table gives the figures.

============================================  =======================
Figure                                        Value
============================================  =======================
Top power at the workload (sign-off run 5)    204.6 mW, 292 mA a rail
Current a bump                                5.3 mA
M8 mesh, 1.6 um at 10 um                      2.51 ohm per square
M9 mesh, 1.6 um at 8 um                       2.01 ohm per square
Mesh, both directions                         2.24 ohm per square
Radius that one bump serves, R                30.5 um
Feed radius of a pad, r                       about 4 um
Spreading drop, I R_s (ln(R/r) - 1/2) / 2 pi  2.9 mV (0.41%)
============================================  =======================

With the previous array, 50 VDD and 49 VSS bumps with one VSS strap under
each VSS pad (feed radius about 2 um), the same formula gives 3.8 mV on
VDD and 5.4 mV on VSS. Below the mesh the drop depends on the local
current and not on the array. In top rebuild run 6 the top's own cells
dropped at most 8.3 mV at the reference multipliers in the centre column,
which lie 30 um from the nearest bump of each rail, against up to
15.2 mV at the east edge strip, 13 um beyond the last bump column and fed
only through M6 across a lane. With the array and strips above, the top's
own cells are expected to drop about 8 mV (1.2%), against their share of
1.7%. Sign-off run 10 measured 1.495% on the worst rail, with the top at
237.65 mW where this estimate took 204.6 mW.

Until release 1.3 the lane's abstract gave each M5 strap as one shape,
and the top's drop analysis fed each strap's share of the lane's
current, about 3 mA, at the strap's middle, 5 um of 0.12 um M5 (about
19 ohm) from the two nearest landings. The lane's node then read 44.5 mV
on VSS. With the strap cut at the landings (Section 7.3), the same
analysis on the databases of sign-off run 12 reads 1.333% on VDD and
1.130% on VSS, both at the top's own cells (lane pins run 1). The top
rebuilt on that abstract reads the same in its sign-off, and 1.887%
summed with the lane's own drop (lane pins run 2). The lanes' entry
nodes then drop 3.4 mV on VDD and 3.7 mV on VSS. Sign-off run 13, a
clean build with that abstract, gives the same figures.

7.8 Hold at the SRAM inputs
---------------------------

Each SRAM needs 50 ps of hold at its inputs at every corner, and is
clocked up to about 70 ps after the registers that feed it. Hold repair
puts its delay cells on the driver's net, ahead of any gate that the SRAM
shares with logic. At the top the surface sums feed both the surface
SRAM and the peak comparison, and at global route that put 288 ps of
delay cells on the comparison. The top therefore gives each SRAM input
that is short of the 20 ps repair margin its own delay cells (HB4xp67)
at the pin, one a round, before the general hold repair. In routing run 4
the clock-tree stage placed 1,169 of them and global route 111 more.

7.9 Repair after routing
------------------------

Two stages follow detailed routing at both levels, each on the routed
database with the parasitics extracted from it. The first adds and
resizes cells: buffers on nets whose far loads miss the slew or
capacitance limit, sizing and buffers on setup and hold misses, and a
buffer for each group of far loads on a clock net whose registers see
more than 55 ps of clock slew at the slow corner (loads more than 30 um
from the driver, grouped where they lie within 25 um of each other).
Unchanged cells are locked while the new and resized ones are legalized,
and only the nets on changed cells are routed again. The second swaps
cells between LVT and SLVT of the same footprint, which changes no wire.

The hold buffers (HB*) are barred from the slew and capacitance repair
and freed again for hold repair. In sign-off run 14 the repair took
HB1xp67 as its cheapest buffer on two long top nets, which then missed
the slew limit once routed (0.4489 ns against 0.32 ns).

The clock rule serves the top's reference broadcast, whose level-3
buffers the tree builder legalized into the centre channel while their
registers lie across the surface SRAMs, up to 64 um away.

Sign-off's router check twice found M1 spacing markers that the router
had not reported, once at each level, each at an A2O1A1Ixp33. The cell's
input C ends 26 nm above the output's M1 foot and 10 nm to the side of
it, and is 22 nm shorter than the other inputs. Where the row's M2 tracks
miss the pin, the router reached C by an M1 stub down to the track below,
which lands 10 nm from the output. The cell is therefore on the flow's
dont-use list at every stage, synthesis included. It has no other drive
of its footprint, and synthesis maps its function to AOI and OAI cells
(the lane's synthesized area rises by 21 um2, 0.4%).

At the top the first stage also holds the flat core_clk skew. The
specification bounds it at 100 ps over every core register, the lanes'
included. The top sees a lane's registers as the arrival at the lane's
clock pin plus the lane's earliest and latest latency from its view
(written with the views at each corner), and takes each register's
arrival as the middle of its early and late arrival at the slow corner.
Late sinks cannot be made earlier on the routed database, so early ones
are delayed: a top register more than 85 ps before the latest sink gets
a BUFx2 beside its clock pin (one for each group of such registers on a
net, grouped within 10 um), and a lane whose earliest register is that
early gets a BUFx12f in front of its clock pin, a round at a time for up
to six rounds. The 15 ps kept from the limit covers the difference
between the lane's view and the flat netlist (about 6 ps, from the
clock port's input slew), and hold repair follows in the same stage.

8. RTL freeze
=============

The RTL was frozen at commit 9452cc9. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and its commit records that reason.
The bench's line and branch coverage is checked in CI from the freeze on.

Changes after the freeze, each with its reason:

========  ==============================================================
Commit    Change and reason
========  ==============================================================
1b19845   Assertions of the top wait for the first reset (simulation
          only; the top's gate-level run failed on them before reset).
          The top's synthesized netlist is byte-identical.
c1b2ee9   Assertions of the lane wait for the first reset (simulation
          only; the top's gate-level run, which simulates the lane as its
          RTL, failed at ``lane_control`` before the first reset). The
          lane's synthesized netlist changes (ABC maps 46,900 cells in a
          trial, against 47,021), so the lane was built again.
e930062   Comment in the reset synchronizer: two cycles of internal reset
          at the least, as Section 6.3 states (no code line moves).
3510d4c   Assertions start after four low reset edges (simulation only;
          the lane's gate-level runs with random start states stopped at
          2 ns on the top's lane-lockstep check, since the synchronizer's
          plain stages start random and let the reset glitch high before
          it settles). Lines keep their places, and both synthesized
          netlists are byte-identical.
1496fcc   The butterfly's direction reaches its sum stage as four
          registered copies, one for each sum, kept apart in synthesis.
          Reason, from the routed lane's timing report (sign-off run 4's
          build): its worst setup path started at the FFT engine's
          direction register and spent 117 ps in two buffers of a fan-out
          over all four sums of both butterflies, and the 54% outline had
          missed setup at global route by 47.1 ps on the same fan-out.
          The direction changes only when the engine starts a run, with
          the pipeline empty, so each copy holds the run's direction for
          every live operand. The lane's synthesized cell area fell from
          5,243.2 to 5,197.2 um2, and the lane was built again.
913a971   The reset synchronizer's output flop takes its last two plain
          stages together. Reason, from the mutant study of the routed
          sign-off runs: each synchronizer held its internal reset for
          two cycles after a pulse that spans no clock edge, where Section
          6.3 and the plan's reset rule ask for three. The top's netlist
          gains three flops, and the top was built again.
d77dc96   The sequencer's first-block flag goes to the four surface units
          as four registered copies, kept apart in synthesis. Reason,
          from the top's timing reports of routing run 6: the one
          register's fan-out into all four units' address and sum logic,
          two of them across the spine, started the ten worst setup
          paths, at -7.4 ps after global route and -19.2 ps after
          detailed routing (+17.3 ps after the repair stage). The copies
          share the one register's input, so each holds the same value in
          every cycle.
9c077f7   Capture takes the mode that a running sweep latched at its
          start, and ``MODE.live`` only while no sweep runs. Reason, from
          a failing test (bench run ``live_mode``): a write of ``MODE`` =
          2 during a live sweep's first block made capture a snapshot
          capture at once, so no further block completed and the sweep
          never ended. The lane is unchanged, and the top was built
          again.
========  ==============================================================

At the freeze the lane met the cycle after routing. The top's 39-bit peak
comparison, which missed the cycle by 20.2 ps at placement and by 49.2 ps
after the first detailed route, meets it on the rebuilt top (+76.7 ps of
setup slack at sign-off, commit 872657d), so no register was added after
it. On the top rebuilt around the smaller lane (commit 693da75) the top's
worst setup path was the surface control path that commit d77dc96
mends, at +17.3 ps.

9. Kit update and ECO
=====================

After first sign-off the kit is updated for a yield finding of the
foundry. The update only removes cells and raises capacitance. Each level
is carried through it by an ECO on its signed-off database, and the
hand-off views are made from the ECO databases.

9.1 Kit update
--------------

The update is applied at build time by ``scripts/kit_update``, which
writes updated platform views under ``build/kit`` and prints each removed
cell and each changed value. No kit file is committed. The update has two
parts.

- Banned cells: every SLVT logic cell whose drive has a fractional part,
  that is a drive token ``xp`` and digits or ``x``, digits, ``p`` and
  digits, which may be followed by letters (``ICGx2p67DC``), before
  ``_ASAP7_75t_SL``, clock gates and clock inverters included, and the
  SLVT scan flops ``SDFHx1_ASAP7_75t_SL`` and ``SDFLx1_ASAP7_75t_SL``.
  They are removed from the Liberty of every corner and from the cell
  LEF, and the script lists each one. Fill, decap and tap cells carry no
  logic and stay. The rule bans 71 cells: 19 of the AO group, 19 of the
  OA group, 19 simple gates, 9 inverters and buffers (the clock
  inverters ``CKINVDCx*p*``, the hold buffers ``HB1xp67`` to ``HB4xp67``,
  ``INVxp33`` and ``INVxp67``) and 5 sequential cells (three clock gates
  and the two scan flops). Each has an LVT twin of the same outline.
- Capacitance: the capacitance per unit length of M2, M3, M4 and M5 rises
  by 10% in the extraction rules and in the layer RC.

9.2 Frozen databases
--------------------

The ECO starts from each level's final database of the sign-off run that
closes the first sign-off (``final.odb``, after the repair and swap
stages). The frozen design's RTL and scripts stay as they are, so that
``make`` still rebuilds the frozen database. An RTL or test change for
the ECO would be a patch in ``eco/`` that make applies to a copy. The
plan needs none.

The frozen databases keep margin for the update in two forms. Setup
margin is kept by the rule on threshold voltage of Section 9.6, so that
a banned instance on a critical path can be sized back to an allowed
drive of its own function. Routing room is kept by holding the lane's
M2 to M5 routing to the global router's capacity less the share kept
back at every stage (25%), so that the ECO's reroutes find tracks. The
what-if of Section 9.5 judges the frozen databases at both levels.

9.3 ECO at each level
---------------------

The lane goes first. Its timing views are then written again from the
ECO lane, for the slow, typical and fast corners, and the top's ECO reads
them. At each level the ECO is one scripted stage on a copy of the
frozen database, in these steps.

1. Read the frozen database, the updated Liberty of the slow and fast
   corners and the updated layer RC. The database holds its own copy of
   the old cell masters, so after every step the stage checks that no
   instance uses a banned master, fill included.
2. Swap every banned instance for the LVT cell of the same name with
   ``_L``, clock-tree cells included. It has the same footprint and pins,
   so nothing moves and no wire changes, and a swapped cell keeps its
   wires. A banned cell without such a twin is replaced by the next whole
   drive of the same function, which is legalized like a resized cell.
3. Extract with the updated rules and time both modes at both corners.
4. Remove the fill cells (taps stay) and repair slew, capacitance, setup
   and hold, by sizing first and by buffers where sizing is not enough.
   Banned cells are on the dont-use list with the flow's own. Every
   unchanged cell is locked while new and resized cells are legalized,
   within the flow's displacement limit; a cell that finds no place
   within it stops the stage. Only nets on new, resized or moved cells
   lose their wires and are routed again. The kit's technology LEF has no
   antenna rules, so no antenna step follows.
5. Extract again and repeat steps 3 and 4, up to four rounds, while a
   miss remains or a worst slack lies inside the repair's 5 ps margin,
   and as long as the last round lowered the misses or the shortfall from
   the margins. A round times the nets that it changes on their old
   wires, so the routed result can fall short of its estimate, and the
   next round repairs on the routed, extracted database.
6. Fill the gaps, connect supplies, and write the database, netlist,
   DEF, SPEF with the updated rules (one set of rules serves every
   corner, as in the kit), and the GDS.

No macro, pin or outline moves. Clock-tree cells are swapped like every
banned cell and are then held: the stage stops if one is added, removed
or resized. Where the flat clock check of the ECO databases asks for
more, the clock cells may be resized and, at the top, the skew repair of
Section 7.9 may add delay buffers at early sinks, which the frozen logic
rule admits; the stage does not yet do either. A router stop on a pin
that has lost its access (DRT-1231) stops the stage with the pin's name.
After the
top's ECO the project's flat timing and clock checks run on both ECO
databases together. A miss at a lane port is mended on the side that has
the slack, and a lane-side repair means a second lane round and new lane
views before the top round is repeated.

9.4 Checks
----------

The ECO databases are judged by the sign-off configurations
``signoff/acq_lane_eco.toml`` and ``signoff/dunker_acq_eco.toml``. They
include the same locked limits, read the updated views (cell LEF,
Liberty of each corner and extraction rules) and carry a ``[frozen]``
table that keeps the logic, the pins and the outline. Read with the
updated kit, a banned cell of the frozen design has no function, so the
frozen start is the frozen DEF, and the synthesized netlist the frozen
one, with each banned cell named by its LVT twin. ``make eco-kit``
writes both copies (``scripts/kit_update/twin_netlist.py``), which
differ from the frozen files only in those names. The ECO's own targets are checked by project scripts:
zero banned instances in each level's netlist, and every macro at its
frozen place and orientation. Every target of the specification is then
measured again on the ECO databases with the new capacitance: timing in
both modes at both corners and flat across the levels, the core clock's
insertion and flat skew, the SLVT share, the lane's utilization window,
the supply drop of each level and summed, the reference broadcast,
routing, DRC and LVS, scan shift through every chain of the ECO
netlists, and the testbench on them.

9.5 Expected gap
----------------

Each full pass runs the what-if of the kit update on the routed frozen
databases (project check ``check-cap-whatif``). It times both levels
with propagated clocks in four variants: as frozen, with the M2 to M5
capacitance raised in a copy of the extraction rules, with the banned
instances swapped for their LVT twins as well, and with the ECO stage's
repair applied to that swapped level (sizing, then sizing with buffers,
with the stage's margins and dont-use list, before legalization and
routing). The next table gives its figures on the frozen databases of
sign-off run 10, setup at the slow corner and hold at the fast corner
(kit what-if run 2).

=============  ========  ===========  ===========  ========  =======
Level, check   Frozen    Capacitance  Capacitance  Repaired  Banned
                         raised       and swaps              cells
=============  ========  ===========  ===========  ========  =======
Lane, setup    +6.8 ps   -12.2 ps     -59.0 ps     +2.0 ps   4,996
Lane, hold     +5.7 ps   +5.5 ps      +6.5 ps      -
Top, setup     +57.4 ps  +37.2 ps     -1.2 ps      +21.0 ps  2,693
Top, hold      +5.8 ps   +5.6 ps      +5.7 ps      -
=============  ========  ===========  ===========  ========  =======

The capacitance alone costs the lane 19.0 ps and the top 20.2 ps. The
swaps cost the lane another 46.8 ps, on the first butterfly's adders
(``u_fft.u_butterfly_first.carry_im[16]`` to ``upper_total_im[19]``).
The repair resizes 166 lane cells and adds 8 buffers, and resizes one
top cell and adds 4 buffers, which is what the ECO stage then does in
the same run (Section 9.7).

The raised and swapped columns give the gap that the ECO faces, and are
reported without a limit. The what-if judges whether a swap-and-size ECO
can close that gap: setup after the repair at the slow corner, and hold
with the capacitance raised and the swaps at the fast corner, must not
be negative at either level. It fails when the capacitance is tripled in
place of raised by 10% (``make check-cap-whatif-fault``). The repaired
figure is an estimate, because the repair's new nets are timed without
wires and no cell is legalized.

On the lanes built before the rule of Section 9.6 (lane at b650acb) the
swaps cost 163.6 ps, and a trial of the ECO stage on a copy of that lane
(lane ECO run 1) resized 809 cells and left the chirp path at -120.2 ps,
since 14 of its 26 stages were functions whose every SLVT drive is
banned.

9.6 Margin kept
---------------

The frozen lane keeps routing room for the ECO: at its global route in
lane routing run 6 the router used 39.8% of M2, 48.5% of M3, 14.5% of
M4 and 11.8% of M5, after the 25% it keeps back on every layer.

It keeps setup margin by a rule on threshold voltage rather than by
slack. SLVT is used only in functions that the library gives an SLVT
drive of whole strength (x1 and up), at every stage from synthesis to
the repair after routing. The update leaves each of those functions an
SLVT drive, so a banned instance on a critical path falls back to its
LVT twin and can then be sized to an allowed SLVT drive of its own
function. The flow finds the functions in the SLVT Liberty of the slow
corner, and the rule leaves out 40 cells: the complex gates that the
library has only in fractional drives (AOI and OAI gates of three or
more input groups, A2O1A1O1I, O2A1O1I, NAND4, NAND5, NOR4 and NOR5), the
majority and half-adder cells MAJIxp5 and HAxp5, and the hold buffers
HB1xp67 to HB4xp67. Their LVT cells stay in use. The frozen design still
holds banned cells, mainly ``INVxp33`` and ``INVxp67`` in SLVT, and every
one of them has an SLVT drive to be sized to.

The ECO estimate (``scripts/kit_update/eco_estimate.tcl``) measures the
rule on the lane after clock-tree synthesis. It swaps every banned
instance, raises the wire capacitance of the placement estimate by 10%,
and repairs setup with the banned cells left out, as the ECO does. The
next table gives its figures for the lane built without the rule and
with it (kit margin run 1).

=================  ===========  ==========  ===================  =================
Lane build         Clock tree   Banned      Swapped, raised      After sizing
=================  ===========  ==========  ===================  =================
Without the rule   +12.9 ps     5,095       -128.3 ps (394)      -55.6 ps (11)
With the rule      +11.2 ps     4,495       -60.7 ps (239)       +5.1 ps (0)
=================  ===========  ==========  ===================  =================

Failing endpoints are in parentheses. Without the rule the sizing stalls
in the FFT's butterfly adders, whose worst path keeps four MAJIxp5, two
A2O1A1O1Ixp25 and an OAI321, OAI31 and NOR4 in LVT, functions with no
allowed fast drive. With it every endpoint closes, at
the cost of 1.7 ps of the frozen lane's slack at the clock tree. The
capacitance alone costs the routed lane 19.0 ps (Section 9.5), which the
ECO's sizing recovers as it does the swaps.

9.7 ECO results
---------------

Sign-off runs 12 and 13 each carried their own frozen databases through
the update, with equal results, and so did run 15 at the lane. The next
table gives the ECO stage's timing with the updated extraction, in ps,
in run 13 and, where it differs, in run 15.

=====================================  ==========  =========
State                                  Slow setup  Fast hold
=====================================  ==========  =========
Lane, 4,996 banned cells swapped       -59.0       +6.5
Lane, after the first round            +0.5        +6.5
Lane, after the second round           +5.1        +6.5
Lane, after the second round, run 15   +5.4        +6.5
Top, 2,693 banned cells swapped        -1.2        +5.7
Top, after one round of repair         +20.1       +5.1
Top, 2,657 swapped, run 15             +11.4       +6.0
=====================================  ==========  =========

The lane's first round resized 166 cells, added 8 buffers and routed 488
nets again. Its routed result stood 4.5 ps inside the 5 ps margin, so a
second round on the routed, extracted lane resized 7 cells, added one
buffer and routed 29 nets again (kit ECO run 4). The top's round
resized one cell and added 4 buffers on the path from ``mag_valid`` of a
surface unit to the sequencer's ``rate[21]``, which holds four banned
cells. In run 15 the lane's second round resized 6 cells and added one
buffer, and the top, whose frozen setup slack was +33.0 ps, needed no
round after its swaps. No macro moved, and neither ECO database
holds a banned cell.

Both ECO levels are signed off on the updated kit in sign-off run 13,
again at release 1.5 (sign-off runs 15 and 15b), and at release 1.6
(sign-off run 16, equal figures), where flat timing
across the ECO databases closes at +5.4 ps and the lane clock ports
arrive at 241.7 ps.
In sign-off run 12 the ECO top's sign-off was open only on the static
drop, as the frozen top's. With the lane's supply pins cut at the
landings (Section 7.3) the ECO top's sign-off passes, 1.343% against
1.7% and 1.905% summed with the ECO lane (lane pins run 2 and sign-off
run 13). Flat timing across
the ECO databases closes at +5.1 ps, and the lane clock ports arrive at
254.2 ps against the 340 ps budget (251.3 ps frozen).
