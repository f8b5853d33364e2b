.. ----------------------------------------------------------------------
.. interface.rst
.. Dunker-ACQ ports, registers and protocols
.. ----------------------------------------------------------------------

=========================
Dunker-ACQ interface
=========================

1. Top-level ports
==================

The block ``dunker_acq`` has the ports in the next table. Sample and
register-port pins are on the west edge, and ``core_clk`` enters at the
southwest corner.

==============  ===  =====  =========  ==============================================
Port            Dir  Width  Clock      Description
==============  ===  =====  =========  ==============================================
``core_clk``    in   1                 Core clock, 1.1 GHz
``core_rst_n``  in   1      async      Core reset, active low
``smp_clk``     in   1                 Sample clock, 16.384 MHz
``smp_rst_n``   in   1      async      Sample-domain reset, active low
``smp_valid``   in   1      smp_clk    A sample is present
``smp_i``       in   4      smp_clk    In-phase sample, two's complement
``smp_q``       in   4      smp_clk    Quadrature sample, two's complement
``reg_clk``     in   1                 Register-port clock, 100 MHz
``reg_rst_n``   in   1      async      Register-port reset, active low
``reg_req``     in   1      reg_clk    Request, four-phase
``reg_we``      in   1      reg_clk    Write when 1
``reg_addr``    in   16     reg_clk    Word address
``reg_wdata``   in   32     reg_clk    Write data
``reg_ack``     out  1      reg_clk    Acknowledge
``reg_rdata``   out  32     reg_clk    Read data, valid while ``reg_ack`` is 1
``done_irq``    out  1      core_clk   Operation done, level, cleared by write
``test_mode``   in   1      static     Clock gates open, reset synchronizers bypassed
``scan_en``     in   1      static     Scan shift enable (0 in ``func``)
``scan_in``     in   22     per chain  Scan chain inputs
``scan_out``    out  22     per chain  Scan chain outputs
==============  ===  =====  =========  ==============================================

The scan chains are numbered as follows. Chains 0 to 15 run through the
lanes (lane ``l`` holds chains ``4l`` to ``4l+3``), chains 16 to 19 through
the top's ``core_clk`` logic, chain 20 through the ``smp_clk`` logic and
chain 21 through the ``reg_clk`` logic. In the RTL the scan outputs are
driven low; the chains are stitched after synthesis.

2. Register port
================

2.1 Protocol
------------

The register port is a four-phase handshake on ``reg_clk``. The master
drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``. They must stay stable until ``reg_ack`` is seen high. The
block raises ``reg_ack`` once the access is done, and for a read
``reg_rdata`` is valid for as long as ``reg_ack`` is high. The master then
lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may be
raised once ``reg_ack`` is seen low. Every transfer is acknowledged, also
one to an unmapped address, which reads 0 and ignores writes.

The access itself is made in the ``core_clk`` domain, and the request and
the acknowledge each cross through a two-flop synchronizer. For every access
except a read of a ``SURFACE`` low word, ``reg_ack`` rises on the fourth
rising edge of ``reg_clk`` at which ``reg_req`` is high, but not before the
sixth edge after the one on which ``reg_ack`` last fell. ``reg_ack`` falls
on the first edge at which ``reg_req`` is low. A transfer therefore takes
four to six ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and one
cycle from ``reg_req`` low to ``reg_ack`` low. These figures hold while six
``core_clk`` cycles are shorter than one ``reg_clk`` cycle (5.5 ns against
10 ns at the nominal clocks). A read of a ``SURFACE`` low word can wait
longer for its memory (Section 2.4).

2.2 Register map
----------------

Addresses are word addresses. The registers are listed in the next table.
RW registers read back the value written. Fields not listed read 0.
``MODE``, ``RATE0``, ``RATE_STEP``, ``DELAY0``, ``DELAY_STEP``, ``CARRIER``,
``PLAY_ADDR`` and ``TABLE_ADDR`` reset to 0.

=============  ===============  ====  ==========================================================
Address        Name             Type  Fields
=============  ===============  ====  ==========================================================
``0x0000``     ``ID``           RO    ``0xD0AC0100``
``0x0001``     ``CTRL``         W     [0] start CODE, [1] start SWEEP, [2] abort. Other bits are
                                      ignored, and the register reads 0
``0x0002``     ``STATUS``       RO    See Section 2.3
``0x0003``     ``CLEAR``        W1C   [0] clears ``done`` and ``done_irq``, [15:8] clear the
                                      bits of ``STATUS`` with the same positions; reads 0
``0x0004``     ``MODE``         RW    [0] live mode (0 is snapshot), [1] capture enable
``0x0005``     ``PRN``          RW    [5:0] satellite PRN, 1 to 32 (reset 1)
``0x0006``     ``HYPS``         RW    [8:0] number of rate hypotheses, 1 to 256 (reset 1)
``0x0007``     ``BLOCKS``       RW    [7:0] blocks per hypothesis in live mode, 1 to 128 (reset 1)
``0x0008``     ``RATE0``        RW    [23:0] first rate ``R`` (signed, 2^-48 cycle per sample^2)
``0x0009``     ``RATE_STEP``    RW    [23:0] rate step between hypotheses (signed)
``0x000A``     ``DELAY0``       RW    [23:0] first kernel delay ``d`` (signed, 1/256 sample)
``0x000B``     ``DELAY_STEP``   RW    [23:0] kernel delay step between hypotheses (signed)
``0x0010+l``   ``CARRIER[l]``   RW    [31:0] carrier ``F`` of lane ``l`` (signed, 2^-32 cycle per sample)
``0x0020``     ``PLAY_ADDR``    RW    [10:0] playback pointer: [10] block store, [9:0] 32-bit word
``0x0021``     ``PLAY_DATA``    W     Four samples at the pointer, byte ``j`` is sample ``4p+j``.
                                      Reads 0
``0x0030``     ``TABLE_ADDR``   RW    [8] table (0 twiddle, 1 chirp), [7:0] entry
``0x0031``     ``TABLE_DATA``   W     Writes the entry in every lane, then advances ``TABLE_ADDR``.
                                      Reads 0
``0x0040+4l``  ``PEAK_LO[l]``   RO    [31:0] low bits of lane ``l``'s largest sum. The read
                                      latches the other three words of the peak in a latch
                                      per lane, which a read of another lane's ``PEAK_LO``
                                      does not replace
``0x0041+4l``  ``PEAK_HI[l]``   RO    [6:0] high bits of the latched sum
``0x0042+4l``  ``PEAK_BIN[l]``  RO    [10:0] its surface bin
``0x0043+4l``  ``PEAK_HYP[l]``  RO    [7:0] its hypothesis index
``0x8000``..   ``SURFACE``      RO    Lane ``l``, bin ``b``: ``0x8000 + 0x1000 l + 2b`` low word
``0xBFFF``                            [31:0], ``+1`` high word [6:0]
=============  ===============  ====  ==========================================================

The configuration registers are ``MODE.live``, ``PRN``, ``HYPS``,
``BLOCKS``, ``RATE0``, ``RATE_STEP``, ``DELAY0``, ``DELAY_STEP`` and
``CARRIER``. A job latches them at its start. ``MODE.capture``,
``TABLE_ADDR`` and ``PLAY_ADDR`` act at once. ``RATE_h`` and ``d_h`` wrap
modulo 2^24.

``TABLE_ADDR`` is a 9-bit pointer that wraps from ``0x1FF`` to ``0x000``
and advances after every ``TABLE_DATA`` write that is performed. A write of
``TABLE_ADDR`` restarts a count of performed ``TABLE_DATA`` writes, and
``tables_ok`` is set when 512 of them have followed a ``TABLE_ADDR`` write of
0, so that every entry of both tables has been written in order.

``PLAY_ADDR`` is an 11-bit pointer that wraps and advances after every
``PLAY_DATA`` write that is performed. Four consecutive parts make a
128-bit word, which is written to its store when the part with
``PLAY_ADDR[1:0] = 3`` arrives, together with the parts most recently
written for 0, 1 and 2, so software must write each word in ascending
order. Writing part 0 of word 0 of a store clears its ``store*_full`` flag,
and writing part 3 of word 255 sets it.

2.3 Status and errors
---------------------

The ``STATUS`` bits are given in the next table. Error bits stay set until
cleared through ``CLEAR``.

=====  ===============  ======================================================================
Bit    Name             Meaning
=====  ===============  ======================================================================
0      ``busy``         A CODE job or a sweep is running
1      ``done``         The last CODE job or sweep has ended; drives ``done_irq``
2      ``tables_ok``    Both tables have been written in full since the last core reset
3      ``code_ok``      The code spectrum holds the PRN of a completed CODE job
4      ``store0_full``  Block store 0 holds a complete block
5      ``store1_full``  Block store 1 holds a complete block
8      ``err_busy``     A start was written while ``busy``; it was ignored
9      ``err_tables``   A start was refused because ``tables_ok`` was 0
10     ``err_code``     A sweep was refused because ``code_ok`` was 0
11     ``err_blocks``   A snapshot sweep was refused because a store was not full
12     ``err_smp_rst``  A sample-domain reset aborted a live sweep or discarded a snapshot. It
                        is also set when the reset cuts a snapshot capture that has written a
                        word, before any store is complete
13     ``err_config``   A start was refused because PRN, HYPS or BLOCKS was out of range
14     ``err_play``     A playback write was made while capture was enabled; it was ignored
15     ``aborted``      The last sweep ended by ``CTRL.abort``
=====  ===============  ======================================================================

2.4 Outcomes of colliding requests
----------------------------------

Requests that meet on one address or resource have the outcomes below.

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
Start written while ``busy``               Ignored, ``err_busy`` set; the running job goes on
Start refused                              The first failing check in the order tables,
                                           configuration, code, blocks sets its error bit,
                                           and ``done`` is set
Start with ``tables_ok`` = 0               Refused with ``err_tables``
Start with PRN not 1 to 32, HYPS not 1 to  Refused with ``err_config``
256 or BLOCKS not 1 to 128
SWEEP with ``code_ok`` = 0                 Refused with ``err_code``
Snapshot SWEEP with a store not full       Refused with ``err_blocks``
Live SWEEP with capture disabled           Refused with ``err_blocks``
``CTRL`` with both start bits              Starts CODE only
``CTRL`` with abort and a start bit        Abort only
Abort while idle                           No effect
Abort while ``busy``                       The job ends at the next pass boundary, or at
                                           once if it waits for a block; ``aborted`` and
                                           ``done`` are set. An aborted CODE job leaves
                                           ``code_ok`` at 0
A start accepted                           ``done``, ``aborted`` and ``done_irq`` clear; a
                                           CODE start clears ``code_ok``
Error event and ``CLEAR`` together         The bit is set
CODE job ends                              ``code_ok`` is set if ``PRN`` has not been
                                           written since the job started
Configuration write while ``busy``         Takes effect at the next start. The running job
                                           uses the values latched at its own start
``TABLE_DATA`` write while ``busy``        Ignored, ``err_busy`` set (tables are read by
                                           every pass)
``PRN`` written                            ``code_ok`` clears; a new CODE job is needed
``PLAY_DATA`` while capture is enabled     Ignored, ``err_play`` set
``PLAY_DATA`` while a sweep reads stores   Ignored, ``err_busy`` set. With capture enabled
                                           as well, only ``err_play`` is set
Capture enabled in a snapshot sweep        Capture waits for the sweep's end before it
                                           writes a store
``MODE.live`` written during a sweep       Capture keeps the mode that the sweep latched
                                           at its start. The new value reaches capture
                                           when the sweep ends, and the search at the
                                           next start
``SURFACE`` read during a sweep            Served when the surface memory is free; it
                                           returns the sum of the last completed update of
                                           that bin
``SURFACE`` read after a sample reset      If the reset aborted a sweep, returns 0 until the
                                           next sweep starts. Once that sweep has started, a
                                           bin that it has not yet written returns the last
                                           sum written to it, as after any sweep
``SURFACE`` high word                      Returns the high bits latched by the last low-word
                                           read of any bin; the two halves belong to one sum
``PEAK_*`` read during a sweep             ``PEAK_LO`` returns the peak found so far and
                                           latches the other words of the same peak
``CLEAR`` [0] while ``busy``               ``done`` is 0 while busy; the write has no effect
=========================================  ==================================================

A core reset clears ``tables_ok``, ``code_ok`` and both ``store*_full``
flags, so software must write the tables, run a CODE job and load or capture
both blocks again before a sweep. The table memories themselves are not
cleared.

3. Sample interface
===================

``smp_valid``, ``smp_i`` and ``smp_q`` are sampled on the rising edge of
``smp_clk``. ``smp_valid`` may be 1 on any edge. In normal use it is 1 on
every eighth edge, giving 2.048 Msps. A sample is taken on every edge where
``smp_valid`` is 1, and is dropped while capture is disabled or the sample
domain is in reset.

With ``MODE.capture`` set, samples fill block store 0 and then block store
1, 4,096 each. Capture starts a block only in a store that no sweep is
reading and, in live mode, that is not marked full. Capture takes samples
in words of 16 and, while it waits for such a store, drops whole words, so
the block that it starts once a store is free can begin with up to 16
samples that arrived before then; this holds for the first block of a live
sweep started while capture waits too. Capture clears a store's full
flag when it starts a block in that store, not when it is enabled. The
enable crosses into the sample domain, so samples that arrive in the first
three ``smp_clk`` edges after the write's acknowledge may be dropped. If
the store to be filled first is free, the first sample stored is the first
valid one after the enable is seen. In snapshot mode capture stops once
both stores are full, and both are held.

In live mode capture goes on into the other store once a block is
complete. The search reads each store as it fills and then releases it,
which clears its full flag. At a live start both full flags are cleared.
With no live sweep to release the stores, capture therefore fills two
empty stores and then waits, and with both stores full from playback or an
earlier capture it stores nothing until a live start. The sweep's first
block is the next one that capture completes after the start, and the
sweep then takes blocks in the order of capture, so its blocks are
contiguous in time. The search reads a store within about 2,100 core cycles
of its completion, far less than the time capture needs to fill the other
store (at least 4,096 ``smp_clk`` cycles, 2 ms in normal use), so no block
is lost.

A snapshot capture that is enabled again starts at store 0, provided
``MODE.live`` was already 0 before the write that enables it. A live
capture that is disabled and enabled again starts again at word 0 of the
store it was filling. If ``MODE.live`` changes while capture is enabled and
no sweep runs, or in the write that enables capture, what the stores then
hold is not specified. During a sweep capture keeps the mode that the
sweep latched at its start (Section 2.4). When a ``MODE.live`` of 0 reaches
capture at the end of a live sweep, capture goes on in snapshot mode in the
store that is next in turn. If that is store 1, capture fills it and
stops with store 0 empty. Software must therefore disable and enable
capture before a snapshot capture that is to fill both stores.

4. Done interrupt
=================

``done_irq`` is a level that equals ``STATUS.done``. It rises in the cycle
after a CODE job or a sweep ends, or a start is refused, and falls in the
cycle after a write of 1 to ``CLEAR`` bit 0, or when a new start is
accepted.

5. Resets
=========

Each clock domain has its own reset. The effects of each reset alone are
given in the next table.

===============  ============================================================================
Reset            Effect
===============  ============================================================================
``core_rst_n``   Sequencer, lanes, configuration and status return to reset values. The
                 core then holds the sample packer in reset by a request that it keeps
                 until the packer reports that it is in reset, for at least three
                 ``smp_clk`` cycles, and it accepts sample words only after the packer
                 has reported that it is out of reset again. On the register port, a transfer that was
                 acknowledged before the reset completes with the data it read; a request
                 still open is served after the reset ends.
``smp_rst_n``    The packer and the core's side of the sample handshake clear. The core
                 learns of the reset from the sample synchronizer's catch stage, which
                 falls at once, two ``smp_clk`` edges before the packer's request toggle
                 clears, so no word can cross after the reset has begun. The block being
                 filled is marked incomplete and never searched. In snapshot mode a first
                 store that capture has completed while the second fills is discarded
                 too, and capture restarts at store 0; stores already held full, or
                 filled by playback, are kept. A live sweep in progress is aborted with
                 ``err_smp_rst`` and ``done``, its peaks are cleared and its surfaces read
                 as 0 until the next sweep starts.
``reg_rst_n``    The ``reg_clk`` side of the handshake clears and ``reg_ack`` falls. The
                 core's acknowledge clears once it sees the request low. A write already
                 seen by the core is performed once; after the reset the port passes a
                 request to the core only after it has seen ``reg_req`` low, so a request
                 held across the reset is not performed again. Core state is not
                 otherwise changed. The first access after a reset that cut a waiting
                 ``SURFACE`` read waits until the core has served that read, which can
                 take up to one POST pass.
===============  ============================================================================

A domain is in reset while its internal, synchronized reset is asserted.
It begins on the third rising edge of the domain's clock after the reset
pin falls and ends on the sixth rising edge after the pin rises (two catch
stages and four timed stages), so a pin pulse that spans no edge holds
the domain in reset for three cycles. A master makes its first transfer
after that edge. No port accepts a transfer while the logic behind it is
in reset. During a
core reset ``reg_ack`` is not raised and samples are dropped. During a
register-port reset ``reg_ack`` is 0, from the fourth ``reg_clk`` edge after
``reg_rst_n`` falls. At the end of a sample-domain reset, a sample on the
sixth ``smp_clk`` edge after ``smp_rst_n`` rises is dropped, and one on the
seventh is taken. Apart from the case given for ``reg_rst_n`` in the table,
the first access after any reset ends is served normally.

6. Lane ports
=============

6.1 Ports
---------

The lane ``acq_lane`` has the ports in the next table. Every input goes
straight to a port register and every output comes straight from one,
except ``core_clk``, ``scan_en`` and ``test_mode``.

==============  ===  =====  ==================================================================
Port            Dir  Width  Use
==============  ===  =====  ==================================================================
``core_clk``    in   1      Core clock
``rst_n``       in   1      Synchronous reset, registered in the top
``cmd_valid``   in   1      A command is present for one cycle
``cmd_op``      in   3      Command code (Section 6.2)
``cmd_arg``     in   41     Command argument
``cmd_done``    out  1      One-cycle pulse when a command has completed
``blk_valid``   in   1      A sample pair is present
``blk_data``    in   16     [7:0] ``x[n]``, [15:8] ``x[n+2048]``, sample bytes
``ref_valid``   in   1      A reference pair is present
``ref_data``    in   64     [31:0] ``R[2k]``, [63:32] ``R[2k+1]``, 16-bit I low, Q high
``spec_valid``  out  1      A spectrum pair is present
``spec_data``   out  64     [31:0] bin ``m``, [63:32] bin ``m+1024``, 16-bit I low, Q high
``mag_valid``   out  1      A magnitude is present
``mag_data``    out  32     Squared magnitude of one code delay, unsigned
``scan_en``     in   1      Scan shift enable
``scan_in``     in   4      Lane scan chain inputs
``scan_out``    out  4      Lane scan chain outputs
``test_mode``   in   1      Clock gates open
==============  ===  =====  ==================================================================

6.2 Commands
------------

A command is accepted only while the lane is idle, which the top ensures by
waiting for ``cmd_done``. The commands are given in the next table.

====  ============  ===============================================================  =========
Op    Name          Argument                                                         Cycles
====  ============  ===============================================================  =========
0     ``TABLE``     [40] table (0 twiddle, 1 chirp), [39:32] entry, [31:0] data      1
1     ``CARRIER``   [31:0] lane carrier ``F``                                        1
2     ``RATE``      [23:0] rate ``R``, [38:24] start block ``b0``; restarts the      16
                    chirp (specification Section 3.3)
3     ``LOAD``      [0] code replica (chirp off, time not advanced)                  2,048
4     ``FFT``       [0] buffer (0 A, 1 B), [1] inverse                               5,775
5     ``PRODUCT``   none                                                             2,048
6     ``POST``      [0] first block (one delay a cycle, else one every two cycles)   2,048 or
                                                                                     4,096
7     ``SPEC``      [1:0] source (0 buffer A, 1 buffer B, 2 kernel generator),       1,024
                    [2] odd path (kernel only), [31:8] kernel delay ``d``
====  ============  ===============================================================  =========

Argument bits that the table does not list are ignored. The cycle counts
are the command's own work; ``cmd_done`` comes a few cycles later, once the
last write has left the pipeline.

6.3 Stream timing
-----------------

``blk_`` and ``mag_`` and ``spec_`` transfers are governed by their valid
bits alone, with no back-pressure. A LOAD takes 2,048 ``blk_`` beats in the
order ``n = 0, 1024, 1, 1025, ..., 1023, 2047``. The first beat is on the
``blk_`` pins no earlier than cycle ``T + 8`` if the LOAD command is on the
``cmd_`` pins in cycle ``T``. A lane accepts at most one beat a cycle and
needs no gaps. The top issues no command in the first 8 cycles after its
internal core reset ends, so that every lane is out of reset.

The reference stream is fixed in time, because all four lanes must use each
reference pair in the same cycle. If the PRODUCT command is on the
``cmd_`` pins in cycle ``T``, beat ``j`` (``j`` = 0 to 2047) is on the
``ref_`` pins in cycle ``T + 8 + j`` with ``ref_valid`` high. Beat ``2m``
carries ``R[2m]`` and ``R[2m+1]``, and beat ``2m+1`` carries ``R[2m+2048]``
and ``R[2m+2049]``. The lane's port register takes the beat in cycle
``T + 9 + j`` and its operand register in ``T + 10 + j``, when the product is
formed. Counting the top's memory read of the pair as cycle 0, the pair
reaches the multiplier's operand register at cycle 6.

POST gives 2,048 ``mag_`` beats for the delays ``tau = 0, 1024, 1, 1025,
..., 1023, 2047``, one a cycle for a first block and one every second cycle
otherwise. SPEC gives 1,024 ``spec_`` beats for ``m = 0`` to 1023.
