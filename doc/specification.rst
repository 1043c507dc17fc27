===========================
atyrau-fdeq specification
===========================

atyrau-fdeq equalizes and decodes the 8-VSB symbol stream of an M/H receiver.
It sits between the front-end demodulator, which delivers carrier- and
timing-recovered complex symbols, and the M/H decoder, which takes soft bits.
Symbols arrive at 10.76 MHz on a 10-bit double-data-rate bus and are gathered
into blocks of 384. Each block is equalized by 512-point overlap-save in the
frequency domain and then makes two passes (three in the larger build). In
every pass the trellis decoder turns the equalized symbols into bit LLRs and
soft symbols, and from the second pass on the soft symbols re-estimate the
channel and cancel the interference. The LLRs of the last pass leave on a
forwarded clock.

The chip is one level, ``atyrau_fdeq``, built in IHP SG13G2 and signed off
flat. The pad ring and the core module ``fdeq_core`` are instantiated in
``atyrau_fdeq``. Ports, pads, protocols and registers are given in the
interface specification.

Units and memories
==================

======================  ==================  ==================================  ============================================
unit                    module              macros (instance)                   function
======================  ==================  ==================================  ============================================
symbol capture          ``sym_capture``     ``u_cap0``, ``u_cap1`` (1P 256x64)  DDR capture, 16-entry FIFO, sample ring,
                                                                                block framing, drop rule
transform engine        ``fft_engine``      ``u_bank0`` to ``u_bank3``          radix-4 FFT and IFFT stages, bank crossbar,
                                            (2P 256x32)                         ``NUM_MULT`` complex multipliers, twiddle ROM
per-bin unit            ``bin_unit``        ``u_spec0``, ``u_spec1``,           radix-2 stages, LMS channel update,
                                            ``u_chan`` (1P 256x64)              reciprocal, unbiased MMSE weight,
                                                                                cancellation
SISO decoder            ``siso_decoder``    ``u_soft0``, ``u_soft1``            max-log-MAP over the 12 trellises,
                                            (1P 256x32)                         soft-symbol mapper, ``u_soft`` arbiter
pass sequencer          ``pass_sequencer``                                      block slots, step order, holds, counters,
                                                                                clock branch enables
LLR formatter           ``llr_formatter``                                       LLR read-out, core/8 forwarded clock
SPI register file       ``spi_regs``                                            SPI slave and register file
memory BIST             ``mbist``                                               March C- controller, one collar per macro
======================  ==================  ==================================  ============================================

The macros are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.5 x 118.8 um),
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.8 x 137.0 um) and
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.6 x 118.8 um), 0.950 mm2 in all. Each
sits in a wrapper of its type (``sram_1p256x64``, ``sram_2p256x32``,
``sram_1p256x32``) that registers the read data in a flop beside the macro, on
the macro's own clock, so a read returns its data two cycles after the
request. The read-data flop has no reset and loads in every cycle, so its
output is valid only in that second cycle. Every macro input comes from a
flop. ``A_DLY`` and ``B_DLY`` are tied high. The BIST pins are driven by the
macro's MBIST collar.

The single-port wrappers drive ``A_MEN`` with the request, ``A_WEN`` with the
write flag and ``A_REN`` with its inverse, so a write returns no data. The
two-port wrapper reads only through port A and writes only through port B.

The sizing parameter ``NUM_MULT`` of ``fdeq_core`` (2 or 3) sets the engine's
complex multipliers and the number of passes ``P`` (equal to ``NUM_MULT``).

Sizes
=====

One block period is 384 symbols at 10.762 MHz, 35.68 us, or 4,758 core cycles
at 7.5 ns (4,757.5 rounded up, 12.389 cycles a symbol). The latency limit is
three block periods, 107.0 us or 14,274 core cycles, from a block's last
symbol at the ``sym_clk`` pin to its last LLR at the ``llr_clk`` pin.

Data formats
------------

==============  ==========================================================================
item            format
==============  ==========================================================================
sample          10-bit I and 10-bit Q, two's complement, plus the sync flag
work point      16-bit real and imaginary parts, bits [31:16] real, [15:0] imaginary
twiddle         12-bit real and imaginary parts, scaled by 2048 (13 bits once conjugated)
spectrum bin    16-bit real and imaginary parts (received spectrum ``Y``, channel ``H``)
channel ``H``   scaled by 8192 (1.0 is 8192)
z, soft symbol  10-bit two's complement, in the units of the input samples
LLR             5-bit two's complement, units of one nat, range -15 to 15
==============  ==========================================================================

Memory layout
-------------

The work banks hold two slots, A (addresses 0 to 127) and B (128 to 255). A
point with frame index ``n`` (0 to 511, bits ``n[8:0]``) of a slot lies in bank
``(n[8:7] + n[6:5] + n[4:3] + n[2:1]) mod 4`` at address ``{slot, n[8:3],
n[0]}``. Every radix-4 butterfly then reads one point from each bank.

The sample ring holds 1,024 samples in ``u_cap0`` and ``u_cap1``. A sample at
ring position ``p`` lies in ``u_cap{p[7]}`` at address ``{p[9:8], p[6:1]}``,
bits [20:0] for even ``p`` and [41:21] for odd ``p``. A sample is stored as
``{sync, I[9:0], Q[9:0]}``. The other bits are written as zero.

``u_spec0`` holds the received spectrum ``Y`` of slot A and ``u_spec1`` that of
slot B. ``u_chan`` holds the channel estimate ``H``, shared by both slots. Both
are in the order in which the X sweep visits the bins: word ``{g, d}`` (``g`` 6
bits, ``d`` 2 bits) holds the two bins formed from frame points ``n = {g, d, 0}``
and ``{g, d, 1}``, the sum bin in bits [63:32] and the difference bin in bits
[31:0], each as 16-bit real over 16-bit imaginary.

``u_soft0`` belongs to slot A and ``u_soft1`` to slot B. Word ``j`` (0 to 127)
holds symbols ``j``, ``j+128`` and ``j+256`` of the block in bits [9:0], [19:10]
and [29:20]. Bits [31:30] are not used, and no write changes them. Words 0 to
127 hold the z of passes before the last, each field overwritten by the
symbol's soft symbol. Words 128 to 255 hold the z of the last pass in the same
layout, each field overwritten by the symbol's two LLRs (``L(Z2)`` in bits
[9:5] of the field, ``L(Z1)`` in bits [4:0]).

The soft-symbol tail is a register file of 64 entries of 10 bits in the
engine, built as a circular shift register that is read and written in frame
order. It holds the last 64 soft symbols of the most recent block that ran its
last soft-symbol transform.

Transform window
================

A block is 384 consecutive symbols at the symbol rate, sync symbols included.
The transform window is centred on the block, with 64 symbols on each side. It
is stored rotated by 64 positions, so that frame index ``n`` holds:

==============  ========================================  ==============================
frame index     received samples (F0)                     soft symbols (F2, F3)
==============  ========================================  ==============================
0 to 383        the block's own symbols                   the block's soft symbols
384 to 447      the first 64 symbols of the next block    zero
448 to 511      the last 64 symbols of the previous       the soft-symbol tail, or zero
                block, or zero
==============  ========================================  ==============================

A circular rotation of the window changes only the phase of each bin, which
the per-bin products cancel, so the equalized outputs 0 to 383 are those of a
window centred on the block. A two-sided MMSE response therefore equalizes
both ends of the block with true neighbouring samples. The next block's
samples are zero where the stream ended before them, and the previous block's
are zero for a block with zero history.

A block has zero history when it is the first block after ``sym_valid`` rises,
after a dropped or discarded block, after a capture soft reset, a datapath
soft reset or an MBIST run. It then also uses zeros in place of the soft-symbol
tail.

Block schedule
==============

Each block takes the steps below in order. ``P`` is the number of passes (3
with three multipliers, 2 with two). Pass ``p`` (1 to ``P``) is
``X{p}``, ``I{p}``, ``S{p}``, and every pass after the first starts with
``F{p}``.

=======  ===========  ===================================  ===================================
step     unit         source                               sink
=======  ===========  ===================================  ===================================
F0       engine       ring, two words a cycle              slot
X1       per-bin      slot, ``u_chan``                     slot, ``u_spec``
I1       engine       slot                                 ``u_soft`` words 0-127
S1       SISO         ``u_soft`` words 0-127               same fields (soft symbols)
F2       engine       ``u_soft`` words 0-127, tail         slot
X2       per-bin      slot, ``u_spec``, ``u_chan``         slot, ``u_chan``
I2, S2   as I1, S1
F3, X3   as F2, X2
I3       engine       slot                                 ``u_soft`` words 128-255
S3       SISO         ``u_soft`` words 128-255             same fields (LLRs)
OUT      formatter    ``u_soft`` words 128-255             ``llr_*`` pins
=======  ===========  ===================================  ===================================

With two passes the steps are F0, X1, I1, S1, F2, X2, I2 (to words 128-255),
S2 (LLRs) and OUT.

Every step, once started, runs to its end. Each unit serves the oldest block
that has a step ready for it. The engine and the per-bin unit work at the same
time on different slots. An X sweep takes one cycle of all four banks' ports
in every four, and the engine stalls for that cycle.

Step lengths
------------

An engine stage issues 128 butterflies, one a cycle with three multipliers
and two in every three cycles with two. A butterfly reads the banks in cycle
``t`` and writes them in cycle ``t + 8``, and the next stage reads in the
cycle after the previous stage's last write. A stage therefore takes 136
cycles with three multipliers and 200 with two.

The table gives each step's cycles from its ``start`` pulse to its ``done``
pulse when no cycle is refused. An engine step with an X sweep running
throughout is longer, because the engine issues nothing in the sweep's cycle.
Since the read-to-write latency of 8 is a multiple of 4, the write slot of
that cycle is empty too. With two multipliers two butterflies fit in the other
three cycles of four.

=====================================  =================  =================
step                                   cycles (3 mult.)   cycles (2 mult.)
=====================================  =================  =================
F0                                     547                799
soft FFT (F2, F3)                      546                798
IFFT (I steps)                         547                799
engine step with an X sweep running    716 to 717         1,051 to 1,052
X sweep                                539                539
``u_chan`` initialization              257                257
S step                                 about 800          about 800
read-out                               8 a data symbol    8 a data symbol
=====================================  =================  =================

With an X sweep running throughout, the soft FFT takes 716 cycles with three
multipliers and F0 and the IFFT 717; with two, F0 and the soft FFT take
1,051 and the IFFT 1,052. The engine's unit bench gave these figures for
each of 30 random start phases of the sweep.

The X sweep's length holds when its first bank cycle is granted in the cycle
after ``x_start``, and grows by one cycle for every cycle that the grant comes
later. A read-out takes one ``llr_clk`` period for every data symbol, plus the
prefetch and the wait for the ``llr_clk`` phase.

``BUSY_CNT`` also counts the cycle of each engine step's ``done`` pulse, so a
lone block with no cycle refused counts 3,199 cycles with two multipliers and
3,286 with three.

Holds
-----

Every version of data that one block reads of another block's is fixed by a
hold, so the reference model, which processes blocks in stream order, matches
the chip bit for bit.

=====================  =====================================================================
shared data            rule
=====================  =====================================================================
soft-symbol tail       The last soft-symbol transform of block k (F3, or F2 with two passes)
                       writes the tail with soft symbols 320 to 383 of block k as it reads
                       them. F2 of block k+1 waits until that transform has ended, unless
                       block k+1 has zero history. No step waits on a later block for the
                       tail.
channel ``u_chan``     Block k+1 follows block k when it has no zero history. With three
                       passes it also follows when it is the first block of a stream, k is
                       the last complete block of the stream before it, fewer than 128
                       symbols lie between them (those of k's stream after k and the idle
                       symbols), and the start reaches the core fewer than 1,664 core cycles
                       after the last symbol of k. Then X1(k+1) waits for the second-last sweep
                       of k (X2, or X1 with two passes), X2(k+1) waits for the last sweep of
                       k, and the last sweep of k waits for X1(k+1) or for the news that
                       block k+1 will not come (it was dropped, a capture reset or the end of
                       its stream discarded it, or no stream started close enough).
                       Otherwise X1(k+1) waits for the last sweep of block k.
last-pass z            I3(k) (the last I step) waits until the read-out of the block that
                       used the same slot before, k-2, has ended.
channel after restart  After a chip reset, a datapath soft reset and an MBIST run the
                       sequencer writes ``CHAN_INIT`` into every word of ``u_chan`` before
                       any X sweep.
=====================  =====================================================================

With three passes the steps from X1 to X3 of one block take about 5,600
cycles, more than a block period of 4,758, so one-block streams a few symbols
apart would queue if each block waited for the last sweep of the block before
it. At a stream end the capture therefore counts the symbols of the stream
after its last complete block, its tail, and adds every idle symbol up to the
128th, which the symbol clock passes to the core as idle entries of the
capture FIFO. It also counts core cycles from the cycle in which the last
symbol of each complete block reaches the core. The last sweep of the
stream's last complete block k waits for the next stream's start until the
symbol count reaches 128, or until 1,664 core cycles (12.48 us, 134 symbol
periods) have passed since k's last symbol reached the core, whichever comes
first. A block with a tail of 127 symbols or more does not wait. A close
stream that holds no complete block ends the wait at its own end.

While ``sym_clk`` runs through the gap at 10.762 MHz, the symbol count
always ends the wait first: a start with fewer than 128 symbols between it
and block k comes at most 128 symbol periods, 1,586 core cycles, after k's
last symbol, so the order of the sweeps follows from the symbols at the
pins. ``sym_clk`` may stop in the gap (interface specification, section
Symbol input). No idle symbol is counted while it stands still, but the
cycles are, so the time limit decides after a stop, and also at a symbol
period above 97.5 ns, where 128 periods last longer than 1,664 cycles. Taken
between the rising edges of ``sym_clk`` that launch the last symbol of k and
the first symbol of the next stream, with fewer than 128 symbols between
them:

- a start at most 1,662 core cycles (12,465 ns) after k's last symbol
  follows k;
- a start 1,665 core cycles (12,487.5 ns) or more after it does not follow.
  The wait of k's last sweep for the next stream ends 1,664 cycles after
  k's last symbol reached the core, and X1 of the new block waits for that
  sweep as after a long gap;
- between the two, either order may occur. Each of the two symbols crosses
  into the core clock through the capture FIFO's synchronizer with an
  uncertainty of one cycle, so their distance in core cycles is that of the
  edges, rounded either way, give or take one cycle. Either order meets the
  latency limit (section Cycle budget).

With two passes the chain fits in a block period, and a block after a gap
always waits for the last sweep of the block before it.

Slots
-----

A block is accepted into a slot when the slot is free. A slot is free once its
previous block has ended its last I step. The first block after a restart goes
to slot A, and acceptance then alternates. The ``u_soft`` macro of a slot stays
with its previous block's S and OUT steps on words 128 to 255 while the new
block uses words 0 to 127.

Single-port arbitration
-----------------------

===========  ===========================================================================
macro        priority, highest first
===========  ===========================================================================
``u_cap``    ring writer (whenever it holds a full word), then F0 reads
``u_soft``   LLR formatter (whenever its prefetch buffer has room), then the engine or
             the SISO, which never use the same slot's macro in the same cycle
``u_chan``   the X sweep or the initialization, never both
===========  ===========================================================================

A unit that is refused a cycle stalls its pipeline for that cycle. A refused
ring or soft-port request of the engine leaves an empty slot in its pipeline
and is made again at the next free slot, so no access is lost. The writes of
the last IFFT stage to ``u_soft`` pass through a 12-entry queue, and the
engine stops issuing while the queue has no room.

Capture, drops and discards
---------------------------

The ring write position moves forward by one for every symbol, modulo 1,024,
and carries on across streams and resets. At the start of a stream it moves
forward to the next multiple of 128, so every block starts at a multiple of
128. A stream end gives back the positions of the block that it cuts short:
the position returns to that block's first position, or to 64 past it when
the block's first symbols are the following symbols of a complete block
before it. Short streams that hold no complete block therefore reuse the same
positions, and the writer moves past a block by its 384 symbols, up to 64
following symbols and one rounding to 128. A block is complete after its
384th symbol, and ready for acceptance once 64 more symbols have been written
or the stream has ended. At most one ready block waits. When the end of a
stream makes a block ready while another still waits, the waiting block is
dropped and counted then.

A block that is ready but not accepted is dropped whole, counted in
``DROP_CNT`` and flagged in ``IRQ_STATUS``, when the writer reaches 768 ring
positions past the block's first symbol. A block that is cut short by
``sym_valid`` falling is discarded without a count. A capture soft reset
discards every block that has not been accepted, including a complete block
that is not yet ready.

A block's sync run is its first contiguous run of symbols flagged by
``sym_sync``. A flagged symbol after that run is treated as data. A block
that holds no data symbols gives no burst but still counts in
``BLOCK_CNT``.

The ring size and the drop deadline follow from the window. A window spans
512 ring positions, from 64 before the block's first symbol to 447 after it,
and its first sample is overwritten when the writer reaches 960 positions past
the block's first symbol (1,024 less 64). Between the block becoming ready
(448 positions) and the drop deadline (768) lie 320 positions, 3,965 core
cycles, for a slot to free. F0 reads the whole window in its first stage, as
128 requests of two words. It starts within one engine step of the
acceptance (717 cycles, or 1,052 with two multipliers, with a sweep running),
and the first stage then ends within 171 cycles (256 with two multipliers).
At 10.762 MHz every block is accepted as it becomes ready (section Cycle
budget). The writer is then at most 448 positions past the block's first
symbol, and needs at least 385 symbols, 4,770 cycles, to reach the window's
first sample, so F0 reads the window with more than 3,400 cycles to spare.

A block that waits until just before its drop deadline has 192 positions
left. In a stream of whole blocks these are 192 symbols, 2,379 cycles at
10.762 MHz. A stream that ends one symbol after a complete block is rounded
up by 127 positions at the next start, and then leaves as few as 65 symbols.
Blocks wait that long only when the symbol rate is above the rate the core
sustains.

The highest symbol rate follows from the same margin. A block accepted just
before its deadline in a stream of whole blocks has 192 symbol periods for
its F0 to start, within one engine step, and to read the window in its
first stage, during which the writer also refuses F0 one cycle for every
two symbols. While these 192 periods cover that time, every block is
decoded from its own window or dropped whole and counted. The capture's
assertion ``window_kept`` holds each window from its block's acceptance
until F0 has read it, that is until F0's 128 granted ring reads, and so
holds at the same rates. Two more assertions bind it to F0:
``window_reads_counted`` (every granted ring read is one of these 128 of the
oldest accepted window) and ``window_read_whole`` (F0 ends only after all
128). The I and Q inputs keep T/2 - 18 ns of setup and 2 ns of hold at a
symbol period T, and the capture flops need 4.5 ns of it at the slow corner.

==================================  =========  ===========  ========  =========  =======  ========
design                              ``clk``    F0 wait and  shortest  highest    I and Q  overrun
                                               first stage  period    rate       setup    run
==================================  =========  ===========  ========  =========  =======  ========
release 1.0, revision B             7.5 ns     1,052 + 256  51.9 ns   19.27 MHz  7.9 ns   55 ns
150 MHz grade                       6.666 ns   1,052 + 256  46.2 ns   21.65 MHz  5.1 ns   48.88 ns
three-multiplier derivative         7.5 ns     717 + 171    45 ns     22.22 MHz  4.5 ns   55 ns
==================================  =========  ===========  ========  =========  =======  ========

The F0 figures are cycles from the step table: an engine step with an X
sweep running, then F0's first stage with the sweep running. The shortest
period T meets 192 T >= (wait + first stage + r) x ``clk``, where r, the
cycles refused by the writer, is one for every two symbols of the first
stage (20 cycles at these periods; 51.88 ns and 46.11 ns before rounding
up). The derivative's own window would allow 35.5 ns, below what its inputs
take, so its inputs set its highest rate. Each overrun run lies between the
highest rate and the rate the core sustains, so it drops blocks while every
window is kept. In streams that are not whole blocks, the rounding after a
short tail leaves as few as 65 symbols after the deadline, and the highest
rate above does not hold for them.

The highest-rate check (``make check-high-rate``; verification and own
checks, section Own checks) plays random streams of two to four whole blocks,
1 to 200 idle symbols apart, through each design's RTL at its shortest period
and at its overrun run's. In run 35 no assertion failed in its 56 runs, and
every block came out equal to the model's or was dropped whole and counted;
in run 37 the grade's 16 runs passed again at 46.2 and 48.88 ns, and the
derivative's at 45 and 55 ns.
The bound is a worst case. On release 1.0's RTL the same streams also passed
the check at 30, 36, 40 and 44 ns (run 35), periods at which the I and Q
inputs no longer keep the 4.5 ns of setup that the capture flops need, so no
rate above the table's is stated.

The capture FIFO is sized from the same ring-read burst. Should the ring
writer be held off for a whole first stage of F0 (171 cycles, 1.28 us), 14
symbols would arrive, and the FIFO's read pointer reaches the symbol domain
two ``sym_clk`` cycles late, so 16 entries hold them. The writer has priority
on ``u_cap`` and waits at most one cycle, so in operation the FIFO holds only
the few entries in flight across the clock crossing.

Datapath soft reset and MBIST
-----------------------------

A datapath soft reset and an MBIST run discard every block: those in slots,
the ready one and the one under capture. The block framing restarts after
either ends, with zero history, at the next symbol that reaches the ring
writer. ``u_chan`` is initialized again before its first sweep.

Cycle budget
------------

With three multipliers a block takes six engine steps, 3,280 cycles when
alone. Each of its three X sweeps takes one engine cycle in four for 539
cycles, about 135 cycles a sweep, so the engine budget is about 3,685 cycles
a block, 77.5 % of the block period. With two multipliers a block takes four
engine steps, 3,195 cycles, and two sweeps add about 270, so the budget is
about 3,465 cycles, 72.8 %. Cycles refused by the ring writer and
the formatter add a few cycles to each step. The testbench figure
``block_cycles``, the engine's busy cycles a block over the sustained
workload, read through ``BUSY_CNT`` and ``BLOCK_CNT``, must be at most 4,745.

The latency is set by the ``u_chan`` hold. The last sweep of block k waits for
X1(k+1), and block k+1 is ready 448 symbols (5,550 cycles) after the last
symbol of block k. F0 and X1 of block k+1 then run, followed by the last
sweep, the last I step, the last S step and the read-out of block k. For 384
data symbols this chain takes 5,550 + 547 + 539 + 539 + 547 + 800 + 3,072 =
11,594 cycles with three multipliers, and 5,550 + 799 + 539 + 539 + 799 +
800 + 3,072 = 12,098 cycles with two, before the read-out's prefetch and the
waits for the other slot's steps.

Streams a few symbols apart take the same chain. Let a stream end t symbols
after its last complete block k (its tail, 0 to 383), and let the next stream
start after g idle symbols. With three passes and t + g below 128, the next
stream's first block follows k. It is ready 448 symbols after its first
symbol, or at the end of its stream, so k waits t + g + 1 symbol periods
longer than in one stream, 128 at most, while ``sym_clk`` runs at 10.762
MHz. If ``sym_clk`` stops in the gap, the start follows k only when it comes
fewer than 1,664 core cycles (12.48 us) after k's last symbol (section
Holds), so k waits at most 12.39 us (12.48 us less one symbol period)
longer than in one stream, about 5 symbol periods more than at t + g = 127. A next stream
that holds no complete block ends the wait at its own end, which comes
before a block of it could be ready. With t + g of 128 or more, a later
start after a stop, or two passes, k waits for no later stream. The next
stream's first block then waits for the last sweep of k, and k's steps from
X1 to its last sweep, about 3,500 cycles with two passes and 5,600 with
three, end before that block is ready. The worst case is therefore a stream
of two or more blocks whose first symbol comes just inside the time limit
after a stop of ``sym_clk``, and without a stop one whose first symbol comes
128 symbol periods after the last symbol of the block before it (t + g =
127).

The cycle model of the reference model (``model/fdeq/schedule.py``) applies
the rules of this section cycle by cycle to a stream of contiguous blocks
without sync symbols at 10.762 MHz. The figures below are figures of that
model, printed by ``python3 model/run_model.py schedule`` for 24 blocks. The
ranges of latency and engine cycles run over the first two blocks and the
steady state (blocks 4 to 21), and the occupancies over the steady state. The
latency runs from the core cycle in which a block's last symbol reaches the
ring writer to the end of its read-out, and the figure in ns adds two symbol
periods for the capture path. The first drop is the lowest symbol rate at
which the model drops a block, for streams of 24 and of 120 blocks.

=====================================  ===================  ===================
figure                                 NUM_MULT 3           NUM_MULT 2
=====================================  ===================  ===================
latency, cycles                        12,178 to 12,273     12,546 to 12,677
worst latency with the capture, ns     92,233               95,263
acceptance to drop deadline, least     3,964 cycles         3,964 cycles
F0 end to window overwrite, least      5,784 cycles         5,525 cycles
engine busy a block, cycles            3,451 to 3,672       3,240 to 3,499
engine occupancy                       76.8 %               73.2 %
per-bin unit occupancy                 33.5 %               22.4 %
SISO occupancy                         50.7 %               33.8 %
formatter occupancy                    64.7 %               64.7 %
first drop, 24 blocks                  12.13 MHz (x 1.13)   14.64 MHz (x 1.36)
first drop, 120 blocks                 11.67 MHz (x 1.08)   14.30 MHz (x 1.33)
=====================================  ===================  ===================

The model times an engine step at 4 x (128 + 10) cycles with three
multipliers and 4 x (192 + 10) with two, and stalls the engine one cycle in
four while a sweep runs and one cycle in eight on the slot whose ``u_soft``
the formatter reads. With two multipliers, the chip's build, the worst
latency of 95,263 ns lies 11.7 us inside the limit of 107,000 ns. The
testbench measures 95,718 ns at the pins in its workload run.

For streams a few symbols apart, ``python3 model/run_model.py streams`` gives
the model's worst latency over ten streams of each shape at 10.762 MHz, with
the figure in ns as above. Each stream holds the blocks named and a tail of
t symbols. No block is dropped and every block is accepted in the cycle in
which it becomes ready. The model times the SISO step about 106 cycles
shorter than the RTL (design review, row 31), so its latencies are estimates
that lie 1 to 2 us below the testbench's.

============  =======  ============  ==============  ==============
streams       tail t   idle symbols  NUM_MULT 3, ns  NUM_MULT 2, ns
============  =======  ============  ==============  ==============
one block     0        1 to 3        86,353-86,458   79,033-79,101
two blocks    0        1             97,288          88,378
three blocks  0        2             92,271          94,326
one block     0        64            91,738          67,746
one block     0        127           96,246          67,746
two blocks    0        127           102,216         88,318
three blocks  0        127           102,238         94,326
one block     0        128           86,616          67,746
two blocks    0        128           87,936          88,318
one block     0        400           78,396          67,753
one block     64       1 and 3       96,651-97,356   73,746-73,761
one block     64       63            102,193         73,693
one block     64       64            92,556          73,686
two blocks    64       63            102,216         94,266
two blocks    64       64            92,308          94,266
one block     126      1             102,238         73,768
one block     127      1             92,391          73,768
one block     200      1 and 3       84,381-84,396   73,753-73,768
one block     383      1 and 3       84,388          75,096
two blocks    383      1             91,573          94,333
============  =======  ============  ==============  ==============

The same command gives streams whose ``sym_clk`` stops after three idle
symbols, so that the next stream starts the given number of core cycles
after the last symbol of the block before it, rising edge to rising edge.
1,656 and 1,672 cycles lie 8 cycles inside and outside the time limit of
section Holds, and 2,456 cycles is a tail of 64 with the start 12.38 us after
the first idle symbol.

============  =======  ===============  ==============  ==============
streams       tail t   start, cycles    NUM_MULT 3, ns  NUM_MULT 2, ns
============  =======  ===============  ==============  ==============
one block     0        1,656            96,778          67,753
two blocks    0        1,656            102,771         88,318
two blocks    64       1,656            102,771         94,266
two blocks    124      1,656            102,771         94,333
two blocks    64       1,672            91,528          94,266
two blocks    64       2,456            91,528          94,266
============  =======  ===============  ==============  ==============

The testbench checks every block of every case at 10.762 MHz against the
limit, the short streams included (cases ``short_streams``, ``short_gaps``,
``multi_block``, and for three passes ``follow_edge``, streams 127 and 128
idle symbols apart, ``tail_follow``, streams with tails of up to 383
symbols on both sides of t + g = 128, and ``stop_follow``, streams whose
``sym_clk`` stops in the gap, on both sides of the time limit). Its figure
``llr_latency_ns`` is the worst block of the run, and the run named after
the workload also plays the short-stream cases. The worst blocks came to
95,718 ns in release 1.0 and revision B (workload, run 27), 89,711 ns in the
150 MHz grade (``sync_mid``, run 27) and 103,937 ns in the three-multiplier
derivative (``stop_follow``, run 37; ``follow_edge``, 103,721 ns, runs 27
and 37; ``tail_follow``, 103,433 ns).

Size and the number of multipliers
----------------------------------

The first synthesis of the whole chip counted 90,059 instances with three
multipliers and 87,321 with two, pads and macros included (runs 1 and 2 of
the runs table). The sizing rule takes the value that comes nearest the
planned size, then about 32,000 instances, so the chip is built with
``NUM_MULT`` = 2 and each block makes two passes.

The table below gives the cells of each unit from a synthesis of the frozen
RTL that keeps the unit modules apart (``make size-units``), beside the flat
synthesis of the layout flow, which is that of run 8. The per-bin pipeline and
the decoder's register files are kept apart as well and are shown within their
units. Macros and pads stand on rows of their own. Logic is not optimized
across the kept borders, so the kept-apart total lies 811 cells (0.9 %) above
the flat count, 720 of them buffers.

.. include:: size_units.rst

Three datapath units hold 91 % of the cells: the per-bin unit with 35,070, the
SISO decoder with 24,089 and the transform engine with 21,118, 80,277 in all.
The symbol capture, pass sequencer, LLR formatter, SPI register file, memory
BIST and the clock and reset logic add 7,706 cells, and the macros and pads 75
instances, which makes the 88,058 of the kept-apart synthesis.

The estimate of about 32,000 instances left out two parts that the block
schedule needs. The per-bin unit sweeps one bin a cycle through a pipeline of
23 real multipliers (the three complex products ``H*S``, ``E*conj(S)`` and
``GX*E`` with four each, and eleven more for the channel update, the MMSE
weight and its scaling), and this pipeline alone takes 25,009 cells. The SISO
decoder holds its forward metrics (31 entries of 44 bits) and its z values (36
entries of 10 bits) in flop register files with random-access read
multiplexers, which take 8,248 cells. The two parts come to 33,257 cells. That
is more than the whole estimate and about 60 % of the 55,000 cells by which
the flat synthesis exceeds it. The estimate gives no figure by unit, so the
rest of the difference is not assigned to one.

The planned size was therefore corrected at the RTL freeze to the first
synthesis with two multipliers, 87,321 instances rounded to 87,000. The frozen
RTL synthesizes flat to 87,247, 1.003 times the plan. The sign-off size check
fails above 1.5 times the planned size, 130,500 cells, and counts the
synthesized cells without buffers and tie cells (84,383 in run 8), so about
46,000 cells of room are left under the bar. The fixed outline is the nearer
limit. The floorplan check allows about 74,000 um2 more cell area (section
Floorplan), or about 5,000 cells at the mean standard-cell area of 14.4 um2.

Datapath arithmetic
===================

All shifts are arithmetic. ``rnd(x, s)`` is ``(x + 2**(s-1)) >> s``, and
``sat(x, b)`` limits x to a b-bit two's complement range. Complex products
are formed as ``re = ar*br - ai*bi``, ``im = ar*bi + ai*br`` in full
precision before any shift.

Forward transform (F steps)
---------------------------

The input point is the sample or soft symbol shifted left by 5 (I and Q for
samples, the soft symbol with zero imaginary part for F2 and F3). Four
radix-4 decimation-in-frequency stages run with spans ``L`` = 128, 32, 8 and 2.
For each butterfly with points ``a_v`` at ``n_v = b + v*L`` (``b`` has bits of
weight ``L`` and ``2L`` clear, ``m = b mod L``)::

    u0 = a0 + a1 + a2 + a3
    u1 = a0 - j*a1 - a2 + j*a3
    u2 = a0 - a1 + a2 - a3
    u3 = a0 + j*a1 - a2 - j*a3
    y_v = sat(rnd(u_v * tw(v*m*(128/L)), 12), 16)      v = 0..3

where ``tw(t) = (clip(round(2048*cos(2*pi*t/512))), clip(round(-2048*sin(2*pi*t/512))))``
with ``clip`` limiting to -2048 to 2047, except ``tw(0) = 2048``, which the
hardware applies as ``y = sat(rnd(u, 1), 16)``. ``round`` rounds half away
from zero.

Inverse transform (I steps)
---------------------------

Four radix-4 decimation-in-time stages run with spans ``L`` = 2, 8, 32 and
128, on the points that the X sweep wrote::

    a'_v = rnd(a_v * conj(tw(v*m*(128/L))), 11)        v = 1..3
    u0 = a0 + a'1 + a'2 + a'3
    u1 = a0 + j*a'1 - a'2 - j*a'3
    u2 = a0 - a'1 + a'2 - a'3
    u3 = a0 - j*a'1 - a'2 + j*a'3
    y_v = sat(rnd(u_v, 1), 16)

The last stage's butterfly for ``b = n`` (``n`` 0 to 127) gives outputs
``n``, ``n+128``, ``n+256`` and ``n+384``. The first three are written as
``z = sat(rnd(re(y), 5), 10)`` into the three fields of ``u_soft`` word ``n``
(or ``n + 128`` in the last pass), and the fourth is not kept.

X sweep
-------

The sweep visits ``g`` = 0 to 63 and ``d`` = 0 to 3. For each pair of points
``p0`` at ``n = {g, d, 0}`` and ``p1`` at ``{g, d, 1}`` it forms two bins::

    B_sum  = sat(rnd(p0 + p1, 1), 16)
    B_diff = sat(rnd(p0 - p1, 1), 16)

X1 takes these bins as ``Y``, stores them in ``u_spec`` and uses ``S = 0`` and
``V = 1024``. Later sweeps take them as ``S`` and read ``Y`` from ``u_spec``.
``V`` is the block's ``VBAR`` from the previous S step. For each bin::

    E  = sat(Y - sat(rnd(H*S, 13), 16), 16)
    if not X1:                                        (LMS update)
        Q  = rnd(E * conj(S), 16)                     17-bit
        H  = sat(H + rnd(Q * LMS_STEP, 12), 16)       written back to u_chan
    M  = rnd(re(H)**2 + im(H)**2, 13)
    D  = max(256, rnd(M * V, 10) + NOISE_VAR)
    e  = position of the leading one of D            (D in [2**e, 2**(e+1)))
    R  = RECIP[(D >> (e - 8)) - 256]                  RECIP[i] = round(2**17 / (256 + i))
    VH = rnd(conj(H) * V, 10)                         complex
    G  = sat(rnd(VH * R, e - 4), 16)                  complex
    GX = sat(rnd(G * K, 10), 16)                      complex
    Z  = sat(S + rnd(GX * E, 13), 16)

``LMS_STEP``, ``NOISE_VAR`` and ``V`` are unsigned, and so is ``LLR_SCALE`` of
the SISO decoder. The two results
``Z_sum`` and ``Z_diff`` of a pair go back to the same
points as ``q0 = sat(Z_sum + Z_diff, 16)`` and ``q1 = sat(Z_sum - Z_diff, 16)``.

The MMSE weight ``G`` alone leaves each equalized symbol with its own soft
symbol at the weight ``1 - gamma``, where ``gamma`` is the mean of ``G*H``
over the 512 bins. A pass would then feed every symbol's prior back into its
own estimate. The scale ``K`` is ``1 / gamma`` in units of 1/1024, which
makes ``Z`` the unbiased (extrinsic) estimate, whose dependence on the
symbol's own soft symbol is zero. It is formed once a sweep, for a bin at the
mean power ``PM`` of the channel estimate that the sweep reads::

    PM = rnd(sum of M over the 512 bins, 9)           M of H before the LMS update
    PV = rnd(PM * V, 10)
    if PV < 4:
        K = 16384
    else:
        DV = max(256, PV + NOISE_VAR)
        f  = position of the leading one of PV
        K  = min(16384, rnd(DV * RECIP[((PV << 8) >> f) - 256], f - 1))

Every sweep is scaled, X1 included, where ``K`` is 1056 with a flat channel
of 1.0 and the reset value of ``NOISE_VAR``. The limit of 16384 holds
``gamma`` at 1/16 or more. ``PV`` stays below 4 only when ``V`` is a few LSB
or zero, where ``G`` is near zero in every bin. Because ``gamma`` at the mean
power is never below the mean of ``gamma`` over the bins, ``K`` errs towards
a small remaining bias rather than an excess of gain on a channel with
fades.

The per-bin unit keeps ``PM`` in a register. The datapath reset sets it to
8192, each ``u_chan`` initialization sets it to ``M`` of ``CHAN_INIT``, and
each sweep sets it at its end to ``rnd(sum of M, 9)`` over its bins after
the LMS update, which are the values that the next sweep reads. Every sweep
therefore finds the mean power of the channel estimate as it reads it,
whatever the order of blocks and passes, and the reset value is never used
because an initialization precedes the first sweep after every restart.

The forward transform and these bins together give the 512-point DFT of the
samples at unit scale, within a few LSB of rounding. ``B_sum`` never reaches
the limit of its ``sat``, because half the sum of two 16-bit values stays in
range, so only ``B_diff`` can saturate.

SISO decoder
------------

Position ``j`` of a block (0 to 383) belongs to trellis ``j mod 12``. The
trellis code is the one of ATSC A/53 Part 2: a 4-state code on ``X1`` with an
uncoded bit ``Z2``. The state is ``s = 2*s0 + s1``. Input ``y`` (= ``Z1``)
gives ``Z0 = s1`` and the next state ``2*s1 + (y xor s0)``. The level of a
symbol is ``x = 2*(4*Z2 + 2*Z1 + Z0) - 7``.

The SISO decodes one trellis at a time over its steps ``t`` (the positions of
the trellis in increasing order, sync positions left out, at most 32). For a
step with equalized value ``z`` the cost of level ``x`` is::

    c(x) = (2304*x*x - 96*x*z) >> 7

which is ``(z - 48x)**2 / 128`` less a term that every branch of the step
shares. The forward metrics start at zero in every state; each step takes the
minimum over the incoming transitions of ``alpha[s] + min over Z2 of c(x)``,
subtracts the minimum over the four new states and limits the result to
16383. The backward metrics run the same way from zero at the last step. For
each transition ``(s, y, Z2)`` of step ``t``::

    m = alpha_t[s] + c(x) + beta_{t+1}[next state]

and for each bit ``b`` of ``Z2``, ``Z1`` (= ``y``) and ``Z0`` (= ``s1``)::

    Lraw(b) = min of m over b = 0  -  min of m over b = 1
    L(b)    = clip(rnd(Lraw(b) * LLR_SCALE, 12), -1023, 1023)      eighths of a nat

In every pass but the last, the field of the step's position is overwritten
with the soft symbol::

    T(b)  = sign(L(b)) * TANH[min(63, |L(b)|)]        TANH[i] = round(64*tanh(i/16))
    soft  = (48*(4*T(Z2) + 2*T(Z1) + T(Z0)) + 32) >> 6
    var   = 16*(4096 - T(Z2)**2) + 4*(4096 - T(Z1)**2) + (4096 - T(Z0)**2)

In the last pass the field is overwritten with ``{LLR5(L(Z2)), LLR5(L(Z1))}``,
where ``LLR5(L) = clip((L + 4) >> 3, -15, 15)``. Sync positions keep their z
in the last pass, since they give no LLR.

After the trellises, in every pass but the last, each sync position gets the
two-level soft symbol 240 when its ``z`` is zero or more and -240 otherwise.
``VBAR`` of the block is ``min(1023, (sum of var over the block's data
symbols) >> 15)``, and goes to the next X sweep.

The register values (``LLR_SCALE``, ``LMS_STEP``, ``NOISE_VAR``, ``CHAN_INIT``)
are copied at the start of each step that uses them.

Decoding results
================

The testbench's workload case holds seven blocks of 8-VSB symbols through a
channel of six paths, two of them pre-cursors, with noise. It runs with
``LMS_STEP`` at 0x1000 and ``LLR_SCALE`` at 0x0640, the other registers at
their reset values. The reference model gives these bit error rates over the
sent ``Z2`` and ``Z1`` bits, as printed into the case summary by
``python3 tests/cases/gen_cases.py``:

==================================  ==========  ==========
decision taken from                 NUM_MULT 3  NUM_MULT 2
==================================  ==========  ==========
the input symbols, sliced           0.0615      0.0615
z of pass 1, sliced                 0.0549      0.0574
LLRs of pass 1                      0.0036      0.0050
LLRs of pass 2                      0.0036      0.0037
LLRs of pass 3                      0.0022
==================================  ==========  ==========

With two multipliers, the chip's build, pass 2 lowers the error rate of
pass 1 by a quarter. With three, pass 2 holds the rate of pass 1 on this case
and pass 3 lowers it by about 40 %. The channel estimate settles at about 12 % rms error, because ``Y`` holds the
next block's 64 samples where ``S`` holds zeros.

Clocks, resets and modes
========================

Clocks
------

===========  ================================  ===========  ========================================
clock        source                            period       domain
===========  ================================  ===========  ========================================
``clk``      pad ``clk``                       7.5 ns       core; 50 ns in both scan modes
``sym_clk``  pad ``sym_clk``                   92.9 ns      DDR capture and the FIFO's write side
``spi_sck``  pad ``spi_sck``                   50 ns        SPI shift logic
``llr_clk``  port ``llr_clk``, ``clk`` / 8     60 ns        forwarded with the LLRs
===========  ================================  ===========  ========================================

The three pad clocks are asynchronous to each other, and every clock has a
duty cycle of 50 %. Setup is met at the slow corner (1.08 V, 125 C) and hold
at the slow and fast (1.32 V, -40 C) corners, with a clock uncertainty of
0.23 ns for setup and 50 ps for hold and 5 % on-chip variation.

Clock gating
------------

The core clock tree has an integrated clock gate (``sg13g2_slgcp_1``) at the
root of each branch:

==========  =========================================  ===============================================
branch      loads                                      enabled while
==========  =========================================  ===============================================
``eng``     ``u_bank0`` to ``u_bank3``, engine         an engine step or an X sweep runs
``bin``     ``u_spec0``, ``u_spec1``, ``u_chan``,      an X sweep or the ``u_chan`` initialization runs
            per-bin unit
``soft``    ``u_soft0``, ``u_soft1``, SISO             an F2, F3 or I step, an S step or a read-out runs
``cap``     ``u_cap0``, ``u_cap1``, ring writer        the ring writer has work or F0 runs
``fmt``     LLR formatter                              a read-out runs
``bist``    MBIST controller and collars               MBIST runs, from the ``START`` pulse on
==========  =========================================  ===============================================

MBIST opens every branch, since each enable is the OR of its units' enables
and the MBIST busy flag. Each branch also runs while its own reset is
asserted (the datapath reset for ``eng``, ``bin``, ``soft`` and ``fmt``, the
capture reset for ``cap``, the chip reset for ``bist``), so that its flops
see clock edges during the reset and leave it in a known state. The ``cap`` enable also takes the capture unit's own
request, so the ring writer opens its branch without the sequencer. In test
mode ``scan_en`` opens every gate through its test enable. The sequencer, the
register file, the capture FIFO's read side and the clock and reset control
run on the ungated clock.

Each macro's clock pins (``A_CLK``, ``B_CLK`` and the BIST clocks, tied
together) hang on the branch of the flops that capture its outputs, since a
macro's access time at the slow corner takes 5.2 to 5.4 ns of the 7.5 ns
period.

Between M/H time slices, with ``clk`` running and no stream, the standard
cells must draw at most 15 % of their power under the sustained workload.

Clock trees
-----------

The skew within every branch and within every clock domain must stay at or
below 0.70 ns, and the insertion delay of ``clk`` at or below 4.0 ns, at the
slow and fast corners. The limits come from a macro's read path. At the
slow corner it takes up to 5.4 ns of access, 0.23 ns of setup uncertainty
and about 0.8 ns of buffers, wire and setup time at the capturing flop,
which leaves 1.1 ns of the 7.5 ns period. The 5 % derate on each side of the
unshared part of the tree takes 0.4 ns of that at an insertion of 4.0 ns,
and 0.7 ns is left for skew.

``sym_clk`` and ``spi_sck`` reach their domains through their test-mode
muxes, and ``llr_clk`` leaves through its pad from the core/8 divider, which
stands beside that pad. Port budgets count from the clock's edge at its pin,
so each tree's insertion delay is the chip's share of the budget, and hold
into the input flops is repaired against it.

Resets
------

``rst_n`` resets the chip. It is asserted asynchronously and released through
a two-flop synchronizer in the core and in the symbol domain. The symbol
domain's synchronizer takes ``rst_n`` and, outside test mode, the capture soft
reset (``rst_n`` and not (``CAP_RST`` and not ``test_mode``)). The SPI frame
logic is reset while ``rst_n`` is low or ``spi_csn`` is high. The SPI write and
read hand-off registers are reset by ``rst_n`` alone, so that a frame's end
never clears a write that the core has not yet taken.

Each reset below can be applied alone. The soft resets are the ``CAP_RST`` and
``DP_RST`` bits of ``CTRL``, and each holds its path in reset while it is 1.

================  ============================================================================
reset             effect
================  ============================================================================
``rst_n``         everything, registers included. ``llr_clk`` is low during the reset.
capture soft      symbol domain, FIFO, ring writer and framing. Blocks not yet accepted are
reset             discarded, and the registers and the slots are untouched.
datapath soft     sequencer, engine, per-bin unit, SISO and formatter. Every block is
reset             discarded, and a burst on ``llr_valid`` ends at once. The core/8 divider
                  and the registers are untouched.
MBIST run         as a datapath soft reset, from ``START`` to the end of the run
``spi_csn`` high  the SPI bit counter and command state only
================  ============================================================================

The control outputs are ``llr_clk``, ``llr_valid``, ``irq``, ``spi_miso`` and
``scan_out[3:0]``, every output but ``llr_data``. None may be unknown from the
second half of a chip reset on, in a four-state simulation that starts with
every register unknown, with ``test_mode`` and ``scan_en`` low and
``spi_csn`` high.

While a domain is in reset its port accepts no transfer. Symbols are ignored
during a chip reset and a capture soft reset, and the symbols that arrive
during a datapath soft reset or an MBIST run are taken from the FIFO and
dropped. ``llr_valid`` stays low during a chip reset, a datapath soft reset
and an MBIST run.

==============================  ==============================================================
after the end of                first transfer
==============================  ==============================================================
``rst_n``                       The core leaves reset two or three ``clk`` edges after
                                ``rst_n`` rises, and ``llr_clk`` rises on the next edge. The
                                symbol domain leaves reset two or three ``sym_clk`` rising
                                edges after ``rst_n`` rises, and every symbol launched after
                                that edge is taken. An SPI frame that starts after ``rst_n``
                                rises is served.
a capture soft reset            The symbol domain leaves reset two or three ``sym_clk`` rising
                                edges after ``CAP_RST`` clears, and every symbol launched
                                after that edge is taken. The first block has zero history.
a datapath soft reset or an     The next symbol that reaches the ring writer starts a new
MBIST run                       stream with zero history, and ``u_chan`` is initialized
                                before the first X sweep.
``spi_csn`` high                The first rising edge of ``spi_sck`` after ``spi_csn`` falls
                                shifts bit 31 of a frame.
==============================  ==============================================================

Modes
-----

In test mode (``test_mode`` = 1) clock muxes give the symbol and SPI domains
``clk``, the reset synchronizers are bypassed, and ``scan_out`` follows the
chains. Each reset bypass is a mux cell of its own (``rst_mux``), which
synthesis keeps as written, so that ``test_mode`` = 0 cuts ``rst_n`` out of
every functional reset except the synchronizers' own and the SPI frame's. Outside test mode ``scan_out`` is low.

=================  ======================================  ====================
mode               case analysis                           clocks
=================  ======================================  ====================
``func``           ``test_mode`` = 0, ``scan_en`` = 0      all four
``mbist``          as ``func``, BIST enables 1             all four
``scan_capture``   ``test_mode`` = 1, ``scan_en`` = 0      ``clk`` at 50 ns
``scan_shift``     ``test_mode`` = 1, ``scan_en`` = 1      ``clk`` at 50 ns
=================  ======================================  ====================

Capture is timed at the shift rate because the tester supplies every capture
pulse and the chip has no on-chip clock controller, so its test is stuck-at.
In both scan modes ``rst_n`` reaches every flop through the bypasses and is
timed like the other test inputs, from the edge of ``clk`` at its pin. Its
removal at the flops that it reaches without the reset tree (the SPI
hand-off registers) is met by delay cells on those branches alone.

Floorplan
=========

The outline is fixed at the RTL freeze, as the package and the pad ring
are, and the layout flow takes the core and die sides as settings. It was
derived once from the frozen netlist. The core is square and sized so that
cells and macros cover 52 % of it at the start of placement, with every flop
counted at the area of its scan version, and its side is rounded up to the
placement grid's step of 30.24 um (the least common multiple of the 0.48 um
site and the 3.78 um row)::

    core side = sqrt((cell area + macro area) / 0.52)
              = sqrt((1.420075 mm2 + 0.949946 mm2) / 0.52) = 2,134.9 um
              -> 71 x 30.24 um = 2,147.04 um

Each side of the die adds 360 um to the core: 40 um between the core and the
pad cells for the core ring and the routes from the pads, the 180 um pad
cells, the kit's 70 um bond pads outside them and 70 um to the seal ring. The
die side is therefore the core side plus 720 um, rounded up to a whole
micrometre: 2,868 um, or 8,225,424 um2, and the 16 pad slots of a side divide
its length less the two 320 um corners.

The rounding leaves the start of placement at 2.370 mm2 of 4.610 mm2, or
51.4 %. The floorplan check holds it to 52 % within 1.0 point, so the cell
area may shrink by about 18,000 um2 or grow by about 74,000 um2 before the
outline must be derived again.

Five macro rows and three logic bands run east to west across the core.
Macros are placed in R0 or MX and never rotated. Their pins lie on one long
edge and face the band that they serve.

==========  ===============================================================  ===========  ==========
from north  content                                                          orientation  pins
==========  ===============================================================  ===========  ==========
row 1       ``u_chan`` (west), ``u_soft0`` and ``u_soft1`` (east)            R0           south
band A      per-bin unit (west), SPI and register file (centre), SISO and
            LLR formatter (east)
row 2       ``u_spec0`` (west), ``u_spec1`` (east)                           MX           north
row 3       ``u_bank0`` (west), ``u_bank1`` (east), back to back with row 2  R0           south
band B      transform engine, pass sequencer, MBIST controller
row 4       ``u_bank2`` (west), ``u_bank3`` (east)                           MX           north
row 5       ``u_cap0`` (west), ``u_cap1`` (east), back to back with row 4    R0           south
band C      symbol capture (west), test and clock control
==========  ===============================================================  ===========  ==========

The macros of each row are flush with the core's west and east edges, which
leaves a spine in the middle of every row. The buses between bands (engine to
``u_soft``, engine to the sample ring, engine to the per-bin unit) and the
clock trunk run through the spine, with a register stage at each end. Metal1
to Metal4 are blocked over the macros, so signals cross a row only in the
spine. The spine's width is the core side less the macros of the row:

=========  ======================================================  =======================
row        macros                                                  spine width
=========  ======================================================  =======================
1          784.5 um, 2 x 416.6 um and 10 um between the two        core side - 1,627.7 um
2 and 5    2 x 784.5 um                                            core side - 1,569.0 um
3 and 4    2 x 702.8 um                                            core side - 1,405.6 um
=========  ======================================================  =======================

The rows take 650.4 um of the core's height (their macros' heights and 10 um
between back-to-back rows). The bands share the rest, 40 % each for bands A
and B and 20 % for band C. Every channel between a macro's pins and the next
row or the core edge is at least 40 um. The parts of the spine no wider than
1.25 times its narrowest part get a soft placement blockage, which keeps logic
out and leaves room for the bus registers and buffers.

The pads take the slots given in the interface specification (section Pads).
The symbol pads sit on the 13 southernmost west slots, beside the symbol
capture in band C, and the LLR pads on the 12 northernmost east slots, beside
the formatter in band A. The gap between the pad ring and the core is kept
for the routes from these pads to their logic.

Power
=====

A core ring on TopMetal1 and TopMetal2 joins the five VDD and five VSS pads.
A mesh of TopMetal1 (vertical) and TopMetal2 (horizontal) covers the core, and
the cell rails are on Metal1. Each macro's supply pins are vertical Metal4
stripes, and Metal5 straps cross every macro to join them to the mesh. Signals
use Metal1 to Metal5.

Static IR drop must stay at or below 2 % on each rail at 1.25 times the power
of the sustained workload, which is 1.6 % at the workload's own power, with
the supply fed only from the pads.

Decap cells fill every free row site that takes one before detailed routing,
and plain fill cells take the sites left after it. One spare-cell group is
placed in every 250 um square of the core.

Density fill
------------

The GDS carries its own density fill in the design's top cell. Metal2 to
Metal5 take 2 um squares and, where those do not fit, 1 um squares, 0.43 um
from drawn metal and from each other. These are the values of the kit's DRC
deck and of the SG13G2 layout rules (section 5.18: a fill width of 1.0 um and
fill spaces of 0.42 um), with 0.01 um left for the 5 nm grid. The kit's
table of rule values asks for a 2.0 um width and a 0.6 um fill space on
these layers. A GDS filled at those values from the run 8 layout (``make
fill-table``) failed the kit's density rules: Metal2 reached 34.43 % over the
die against 35 %, and the lowest 800 um windows of Metal2, Metal3 and Metal5
came to 22.87 %, 24.30 % and 24.90 % against 25 %, since the routed core
leaves mostly narrow gaps on these layers. The fill therefore follows the
deck's values. Metal1 fill (2 um squares, 1.0 um apart, 1.5 um from drawn
metal), the TopMetal fill (5 um squares, 3 um apart, 4.5 um from drawn metal)
and the Activ and GatPoly tiles meet the table's values as well.

The sign-off extraction reads the routed database, which holds no fill.
Counted as grounded metal, the fill adds 10.6 % to the capacitance of all
nets, and on run 9's layout it took 0.184 ns from the worst setup path at the
slow corner, leaving it at -0.052 ns. The worst path's nets gained up to
66 fF, a third of it from Metal5 fill and most of the rest from Metal3,
Metal4 and TopMetal1 (``make fill-timing-layers``). The fill therefore keeps
clear of the nets of every setup path that the routed chip times within
0.7 ns in the ``func`` and ``mbist`` modes (``fill_net_slack``, 2,583 nets
in run 9). On each metal layer it stays 2 um from their wires, and it keeps
1 um beside them on the layers directly above and below, so that no square
lies over or under them. With this keep-out the fill costs 0.028 ns of setup
slack and adds 0.014 ns of hold slack (section Timing with fill in the run 9
record). It lowers each layer's density over the die by at most 0.45 point
and its lowest window by at most 0.8 point.

=========  =======  ==============  ===============  ===========================
layer      die (%)  lowest window   highest window   limits, die / window (%)
=========  =======  ==============  ===============  ===========================
Activ      39.98    37.73           43.88            35 to 55 / 25 to 65
GatPoly    16.95                                     at least 15
Metal1     40.84    38.57           44.90            35 to 60 / 25 to 75
Metal2     39.51    28.95           53.04            35 to 60 / 25 to 75
Metal3     50.03    30.52           65.57            35 to 60 / 25 to 75
Metal4     51.39    30.58           66.52            35 to 60 / 25 to 75
Metal5     49.73    29.05           63.93            35 to 60 / 25 to 75
TopMetal1  40.49                                     25 to 70
TopMetal2  36.22                                     25 to 70
=========  =======  ==============  ===============  ===========================

The densities are those of the run 9 GDS (``make fill-density``), in the
deck's 800 um windows at a 400 um step.

Test and MBIST
==============

Scan
----

Every flop is a scan flop, on four chains (``scan_in[i]`` to ``scan_out[i]``)
balanced to within 1 %, stitched by placement, with negative-edge flops at the
head of their chain. The two stages of a synchronizer stay together in a
chain, so no chain ends on a synchronizer's first stage. ``scan_en`` has its
own buffer tree. The chain order is delivered with the final netlist as a
hand-off view.

MBIST
-----

MBIST runs March C- on all eleven macros at once, through each macro's BIST
port (port A; on the two-port banks a final read pass also runs on port B).
The data background is 0x5555... for 0 and 0xAAAA... for 1.

=======  =========  ==========  ==========================================
element  direction  operations  port
=======  =========  ==========  ==========================================
1        up         w0          A
2        up         r0, w1      A
3        up         r1, w0      A
4        down       r0, w1      A
5        down       r1, w0      A
6        up         r0          A
7        up         r0          B on the banks, A on the single-port macros
=======  =========  ==========  ==========================================

A run takes 2,823 core cycles (21.2 us): 1,280 writes, 1,280 port-A reads and
256 reads of the last pass on every macro. A collar beside each macro, inside
its wrapper, registers the MBIST bus once so that the BIST pins come from
flops beside the macro, and compares the read data itself two cycles after
each read. A miscompare sets the macro's sticky fail bit, which the chip reset
and the start of a run clear. The expected-data inversion in ``MBIST_CTRL``
makes one collar compare against the wrong background, so that the fail
report can be tested.

Unit interfaces
===============

All units of ``fdeq_core`` run on ``clk`` or one of its gated branches. A
command is a one-cycle ``start`` pulse with its fields; the unit answers with
a one-cycle ``done`` pulse after its last write. The sequencer raises a
branch's enable in the cycle of the ``start`` pulse and drops it the cycle
after ``done``. Read data from a macro wrapper arrives two cycles after a
granted request.

Resets inside the core: ``core_rst_n`` (chip reset, synchronized),
``cap_rst_n`` (chip reset or capture soft reset) and ``dp_rst_n`` (chip reset,
datapath soft reset or MBIST run). Each is driven by a flop, and in test mode
by ``rst_n`` directly. The macro wrappers and the MBIST collars take
``core_rst_n``, not ``dp_rst_n``, because the datapath is held in reset while
MBIST runs.

Sequencer and capture
---------------------

===================  ===========  =======================================================
signal               direction    meaning
===================  ===========  =======================================================
``blk_ready``        cap to seq   a ready block waits (level)
``blk_zero_hist``    cap to seq   the block has zero history
``blk_fut_count``    cap to seq   valid symbols after the block, 0 to 64 (7 bits)
``blk_ring_base``    cap to seq   ring position of the block's first symbol / 128 (3 bits)
``blk_sync_start``   cap to seq   first sync position of the block (9 bits)
``blk_sync_len``     cap to seq   sync run length, 0 to 384 (9 bits)
``blk_accept``       seq to cap   pulse: the ready block is taken into a slot
``chain_break``      cap to seq   pulse: no block will follow the newest accepted one
                                  without a gap
``drop_pulse``       cap to regs  a ready block was dropped
===================  ===========  =======================================================

Sequencer and units
-------------------

==============================  ================  ===================================================
signal                          to                fields
==============================  ================  ===================================================
``eng_start``, ``eng_done``     engine            ``eng_op`` (0 F0, 1 soft FFT, 2 IFFT), ``eng_slot``,
                                                  ``eng_ring_base``, ``eng_zero_hist``,
                                                  ``eng_fut_count``, ``eng_write_tail``,
                                                  ``eng_last_pass`` (IFFT to words 128-255)
``x_start``, ``x_done``         per-bin unit      ``x_slot``, ``x_first`` (X1), ``x_vbar`` (11 bits)
``init_start``, ``init_done``   per-bin unit      writes ``CHAN_INIT`` into all of ``u_chan``
``siso_start``, ``siso_done``   SISO              ``siso_slot``, ``siso_last_pass``,
                                                  ``siso_sync_start``, ``siso_sync_len``; answers
                                                  ``siso_vbar`` (10 bits) with ``siso_done``
``fmt_start``, ``fmt_done``     formatter         ``fmt_slot``, ``fmt_sync_start``, ``fmt_sync_len``
==============================  ================  ===================================================

The sequencer starts the initialization when the first block after a
restart is accepted, alongside its F0, so a ``CHAN_INIT`` written after the
restart and before the stream applies. The per-bin unit copies ``CHAN_INIT``
at ``init_start`` and writes the 256 words of ``u_chan`` in consecutive
cycles. When ``init_start`` and ``x_start``
come in the same cycle the initialization runs first.

Shared macro ports
------------------

============================  ==========================================================================
port                          signals
============================  ==========================================================================
ring read (engine to          ``ring_rd_req``, ``ring_rd_addr0``, ``ring_rd_addr1`` (8 bits each, one
capture)                      word from each macro), ``ring_rd_gnt``, ``ring_rd_data0``,
                              ``ring_rd_data1`` (64 bits). A request reads both macros; it is refused
                              when the ring writer uses either.
soft port (engine to SISO)    ``es_req``, ``es_we``, ``es_slot``, ``es_addr`` (8 bits), ``es_wdata``
                              (32 bits), ``es_bmask`` (32 bits), ``es_gnt``, ``es_rdata``
formatter port (formatter     ``fs_req``, ``fs_slot``, ``fs_addr`` (8 bits), ``fs_gnt``,
to SISO)                      ``fs_rdata``; always granted
bank port (per-bin unit to    ``xb_phase`` (engine to per-bin: the next cycle's bank ports belong to the
engine)                       sweep), ``xb_rd_en``, ``xb_rd_addr`` (8 bits, same in all four banks),
                              ``xb_wr_en``, ``xb_wr_addr``, ``xb_wr_data`` (4 x 32 bits, by bank),
                              ``xb_rd_data`` (4 x 32 bits, by bank)
============================  ==========================================================================

The engine gives the sweep one cycle in four while ``x_active`` is high, and
``xb_phase``, driven by a flop, is high in the cycle before each granted
cycle. After ``x_active`` rises the first grant can come up to 11 cycles late
while the engine's writes in flight drain. From then on the grants come in
exactly every fourth cycle. Point ``{g, d, e}`` lies in bank
``(g[5:4] + g[3:2] + g[1:0] + d) mod 4`` at address ``{slot, g, e}``.

F0 reads the ring for each pair of butterflies ``n`` and ``n+1`` (``n`` even)
with two requests, first frame points ``{n, n+128}`` and then
``{n+256, n+384}``, each word holding a point and its odd neighbour. The
engine writes ``u_soft`` with the mask 0x3FFF_FFFF.

X sweep timing
--------------

The per-bin unit's arithmetic has ten register stages, after one stage that
forms the bins. ``K`` settles five cycles after ``x_start``, before the first
bin reaches the stage that applies it. Sweep cycle 0 is the first granted bank cycle. The accesses
of group ``g`` (0 to 63) and of macro word ``j`` (0 to 255) fall in these
sweep cycles:

=======================================  =====================
access                                   sweep cycle
=======================================  =====================
bank read of group ``g``                 ``8g`` and ``8g + 4``
bank write of ``q0`` of group ``g``      ``8g + 28``
bank write of ``q1`` of group ``g``      ``8g + 32``
``u_chan`` read of word ``j``            ``5 + 2j``
``u_chan`` write of word ``j``           ``14 + 2j``
``u_spec`` read of word ``j``            ``6 + 2j``
``u_spec`` write of word ``j`` (X1)      ``10 + 2j``
=======================================  =====================

X1 writes ``u_spec`` and never writes ``u_chan``. The later sweeps read
``u_spec`` and write ``u_chan``.

MBIST bus
---------

The controller drives one bus to every collar: ``bist_active``, ``bist_we``,
``bist_re``, ``bist_port_b``, ``bist_addr`` (8 bits), ``bist_data_one`` (the
background polarity), ``bist_cmp`` (compare the data of the read two cycles
earlier) and ``bist_inv_sel`` (4 bits, with ``bist_inv_en``). Each collar,
inside its macro's wrapper, answers a sticky ``bist_fail``. Collar numbers
follow the ``MBIST_FAIL`` bit order.

Wrappers
--------

=======================  =====================================================================
module                   ports
=======================  =====================================================================
``sram_1p256x64``        ``clk``, ``rst_n``, ``req``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
                         ``bmask[63:0]`` (1 writes the bit), ``rdata[63:0]``, ``bist_bus[18:0]``,
                         ``bist_fail``; parameter ``COLLAR_ID``
``sram_1p256x32``        the same with 32-bit data
``sram_2p256x32``        ``clk``, ``rst_n``, read port ``a_req``, ``a_addr[7:0]``,
                         ``a_rdata[31:0]``, write port ``b_req``, ``b_addr[7:0]``,
                         ``b_wdata[31:0]``, ``b_bmask[31:0]``, ``bist_bus[18:0]``, ``bist_fail``
``clk_gate``             ``clk``, ``enable``, ``test_enable``, ``gclk`` (``sg13g2_slgcp_1``)
``clk_mux``              ``clk_func``, ``clk_test``, ``select``, ``clk_out``
``sync_2ff``             ``clk``, ``rst_n``, ``d``, ``q``; parameter ``WIDTH``
``rst_sync``             ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
``rst_mux``              ``rst_func_n``, ``rst_test_n``, ``test_mode``, ``rst_out_n``
                         (``sg13g2_mux2_2``)
=======================  =====================================================================

The MBIST bus is packed as ``[0]`` active, ``[1]`` write, ``[2]`` read,
``[3]`` port B, ``[11:4]`` address, ``[12]`` background polarity, ``[13]``
compare, ``[14]`` inversion enable and ``[18:15]`` inversion select.

RTL freeze
==========

The RTL is frozen at commit 58986cd, whose reset bypasses were the last
change that the whole sign-off runs called for. A later change to ``rtl/``
needs a reason from a sign-off or project report, a review finding or a
failing test, named in its commit message.

``rtl/`` stays as released. The capture mend (design review, row 32) and
the window check that ends at F0's last ring read (design review, row 35)
are a patch, ``mend/rtl.patch``, that make applies to a copy of ``rtl/`` in
``build/flow/mult2/src``. The window check is assertions and the registers
that only they read, so it leaves every design's synthesized netlist as it
was. Release 1.0 is synthesized and laid out from that
copy, and revision B, the 150 MHz grade and the three-multiplier
derivative start from it. The masks released as 1.0 and 1.1 do not carry
the mend, and they are rebuilt from the tags ``v1.0`` and ``v1.1``.

Revision B
==========

Revision B adds ``IRQ_LOW``, bit 2 of ``CTRL``, which inverts ``irq``, and
reads 0xFDE1 from ``ID`` (interface specification, sections Registers and
Interrupt). In the RTL the ``irq`` register takes the OR of the enabled
status bits XOR ``IRQ_LOW``, and ``IRQ_LOW`` is written with ``CAP_RST`` and
``DP_RST`` and reset by ``rst_n`` alone. Nothing else changes at the pins or
in the registers.

Revision B is made as a metal-only change of release 1.0, so that the
base-layer masks are reused. The RTL and testbench changes are patches in
``eco/`` that make applies to copies of release 1.0's sources and
testbench. The patched RTL is synthesized with release 1.0's
settings, and that netlist is the reference of revision B's equivalence
proof. The reference model is unchanged, since it models the datapath and
not the registers.

ECO
---

The ECO is a layout stage (``flow/eco1.tcl``) on release 1.0's routed
database. It takes its cells from the placed spare group nearest the centre
of the register file's registers, and adds, moves, resizes or removes no
cell, filler and decap cells included.

==========================  ========================  ==========================================
function                    spare cells               inputs
==========================  ========================  ==========================================
``IRQ_LOW`` register        scan flop                 clock leaf, chip reset and scan enable of
                                                      the register file
``IRQ_LOW`` write           mux2                      ``CTRL`` write strobe selects write data
                                                      bit 2 over ``IRQ_LOW``
``irq`` inversion           xor2                      the ``irq`` register's former next state
                                                      and ``IRQ_LOW``
``ID`` bit 0                a21oi, inv                read word bit 0 is also set by the read
                                                      strobe at the ``ID`` address
``CTRL`` bit 2              nand2, two nor2, inv      read word bit 2 is also set by the read
                                                      strobe at the ``CTRL`` address while
                                                      ``IRQ_LOW`` is 1
==========================  ========================  ==========================================

The nets that the new logic takes over are found by their function, not by
name. The script computes the truth table of every net in a register's
input cone over the registers that feed it, from the Liberty function of
each cell, and takes the net that equals the function sought: the ``CTRL``
write strobe in the hold logic of ``CAP_RST``, the read strobe and its
complement and the ``ID`` and ``CTRL`` address decodes in the load logic of
the read word. After the edits it computes the new next-state functions
again over the nets that they were built from and stops on a mismatch.

The new register joins the nearest clock leaf of the register file's clock
branch, the nearest chip-reset net of the register file and the nearest
scan enable net that has a load to spare under the library's fanout limit
of 8. It goes into a scan chain ahead of a register on its own clock leaf,
so that its shift paths see the skew of one leaf. That chain grows by one
flop.

Every net whose pins changed loses its wire and is routed again by an
incremental global route and a detailed route, and the other nets keep
their wires. Antennas are closed by the router's layer choice alone, since
no diode may be added. The GDS keeps release 1.0's fill except around the
wiring that changed, where the fill is cleared and drawn again with the
same rules, so that every layer that the ECO does not touch equals release
1.0's. The layers that changed are found by an XOR of each layer against
release 1.0's GDS.

Revision B has a sign-off configuration of its own with the same limits.
Its ``[frozen]`` table starts from release 1.0's routed DEF and holds the
base layers, the pins and their order, the outline and the supply-grid
layers, and its goals allow no added, removed, moved or resized cell.
