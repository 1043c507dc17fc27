=============
Design review
=============

The plan was reviewed before design work by engineers who had no part in it,
working concrete cases through it and recomputing its budgets. Each finding
below holds a failing case of the plan, the fix that the specification now
states and the test or run that covers it. Rows 14 to 18 come from a second
review of the plan, and rows 19 and later from architecture changes made
during implementation, which were reviewed the same way.

The status column says what the covering test showed at the commit named in
the README. "closed" means that the test exists and passes on the integrated
chip; "open" means that the finding still needs work or a later stage.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 20 6

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The next block read equalizer outputs in place of soft symbols: the
       last-pass z of block k was written over the words that block k+1 read
       as its overlap tail, before the last pass had replaced them.
     - serious
     - Last-pass z goes to words 128 to 255 of ``u_soft``. The tail is block
       k's pass-2 soft symbols, now copied into a tail register file of its
       own (row 15).
     - bench run ``workload`` bit for bit against the model over six or more
       blocks
     - closed
   * - 2
     - The channel estimate and the tail depended on the schedule, so a model
       that processes blocks in order could not match bit for bit.
     - moderate
     - Holds fix every version: the sweep order of the Holds table and the
       tail rule.
     - bench runs ``workload`` and ``phase`` (symbol clock phase moved, same
       LLRs)
     - closed
   * - 3
     - The capture FIFO overflowed while F0 read both ring macros for up to
       171 cycles with an 8-entry FIFO.
     - serious
     - 16-entry FIFO, and the ring writer has priority over F0 on ``u_cap``.
     - FIFO overflow flag in ``IRQ_STATUS`` checked in every run; assertion
       in ``sym_capture``
     - closed
   * - 4
     - The LLR read-out starved on ``u_soft`` while other steps used the
       macro in long bursts.
     - serious
     - The formatter has priority on ``u_soft`` whenever its 8-entry
       prefetch buffer has room.
     - bench assertion that ``llr_valid`` never breaks inside a burst, in
       every run
     - closed
   * - 5
     - Unit clock gates stopped macros that another unit was using (X1 on the
       banks with the engine idle, the read-out with the SISO idle, MBIST).
     - serious
     - A branch's enable is the OR of every user of its macros, MBIST opens
       every branch, BIST clock pins are tied to the functional ones.
     - bench runs ``workload`` (first block after reset, last block read out
       after the stream ends) and ``mbist``
     - closed
   * - 6
     - ``u_chan`` was read before anything wrote it, after power-up and after
       MBIST.
     - serious
     - The sequencer writes ``CHAN_INIT`` into all of ``u_chan`` after every
       restart, before any sweep.
     - bench runs ``reset_chip`` and ``mbist`` (first block after each
       matches the model)
     - closed
   * - 7
     - The first SPI access after reset was lost while the SPI reset was
       released through a synchronizer on SCK.
     - serious
     - The SPI frame logic is reset by ``rst_n`` low or ``spi_csn`` high and
       leaves reset when ``spi_csn`` falls.
     - bench runs ``reset_chip`` and ``reset_spi`` (an access in the first
       frame after each reset)
     - closed
   * - 8
     - Sync symbols broke the trellis layout and the LLR framing.
     - serious
     - Pad ``sym_sync`` marks them. The equalizer uses a two-level soft
       symbol for them, the SISO skips them, and no LLR leaves for them.
     - bench run ``sync`` (segment sync mid-block and across an edge, field
       sync segment)
     - closed
   * - 9
     - The die left out the bond pads and the seal ring.
     - serious
     - The floorplan derives the die from the synthesized area and the kit's
       offsets.
     - floorplan script and the floorplan check in CI
     - closed
   * - 10
     - Latency and slot margins were half the plan's figures at the start of
       a stream.
     - serious
     - A ready block waits in the ring for a slot and is dropped only at its
       deadline; the latency comes from the cycle model.
     - cycle model in the reference model, bench figure ``llr_latency_ns``,
       bench run ``overrun``
     - closed
   * - 11
     - After a dropped block the next block took wrong overlap history.
     - moderate
     - The block after a drop, a discard or a capture soft reset has zero
       history for samples and soft symbols.
     - bench runs ``overrun`` and ``reset_capture``
     - closed
   * - 12
     - A datapath soft reset could cut ``llr_clk`` short.
     - moderate
     - The core/8 divider takes the chip reset only, and a datapath reset
       ends a burst.
     - bench run ``reset_datapath`` with every ``llr_clk`` phase checked
     - closed
   * - 13
     - The symbol and LLR pads did not fit in half an edge.
     - moderate
     - Symbol pads take the 13 southernmost west slots, LLR pads the 12
       northernmost east slots.
     - floorplan check of every signal pad's slot in CI
     - closed
   * - 14
     - The overlap was all on the past side, so with a pre-cursor echo 40
       symbols ahead the last 40 outputs of every block were equalized with
       wrapped samples of the previous block, and a model written from the
       same plan matched that error bit for bit.
     - serious
     - The window is centred on the block with 64 symbols each side, stored
       rotated so that frame 0 is the block's first symbol. A block becomes
       ready 64 symbols after its end.
     - model test of the equalization error at the block edges with a
       pre-cursor echo; the ``workload`` case holds a pre-cursor echo
     - closed
   * - 15
     - The hold of I1(k+2) on F3(k+1) formed a loop longer than a block
       period, so the backlog grew until blocks were dropped at an engine
       load of 79 %.
     - serious
     - The tail is copied into its own register file as the last soft-symbol
       transform reads it; only F2 of the next block waits, and no step waits
       on a later block.
     - cycle model over 20 blocks (latency stays bounded), bench run
       ``workload``
     - closed
   * - 16
     - ``spi_csn`` rising 10 ns after the last SCK edge could reset a write
       before the core took it.
     - serious
     - The write address, data and request are reset by ``rst_n`` only and
       held until the core has taken them. ``spi_csn`` resets only the bit
       counter and command state.
     - bench run ``reset_spi`` with ``spi_csn`` rising 10 ns after the 32nd
       edge
     - closed
   * - 17
     - After a datapath soft reset or MBIST with ``sym_valid`` high, the next
       block waited for a tail that no longer existed, and MBIST overwrote
       the ring and the tail.
     - serious
     - A datapath soft reset and MBIST discard every block, in slots, ready
       and under capture. Capture restarts with zero history.
     - bench runs ``reset_datapath`` and ``mbist`` with the stream running
     - closed
   * - 18
     - After a short gap the order of X1(k+1) and X3(k) depended on the
       clock-crossing delay, so the model could not predict the LLRs.
     - moderate
     - The order follows the stream: without a gap X3(k) waits for X1(k+1)
       or for the news that k+1 will not come; after a gap X1(k+1) waits for
       X3(k).
     - bench run ``gap`` (a 65-symbol gap) and ``phase``
     - closed
   * - 19
     - A step-level rather than stage-level interleave at the engine and a
       pass-level one at the SISO expose up to 240 cycles of pipeline latency
       per block.
     - minor
     - Accepted: the plan already budgets 240 cycles of exposed latency.
       Steps run to their end, which keeps the holds simple.
     - cycle model engine occupancy, bench figure ``block_cycles``
     - closed
   * - 20
     - On the shared single-port macros (``u_soft``, ``u_cap``) a grant in the
       request cycle keeps the two-cycle read latency, but the macro inputs
       then come from a priority multiplexer of the requesters' flops, not
       from one flop each.
     - minor
     - Accepted: the multiplexer adds 0.8 ns at most in front of the macro
       pins at the slow corner. Registering it would make every shared read
       three cycles and change the engine.
     - placed timing (run 3) and the sign-off slack check of the routed chip
       (run 7)
     - closed
   * - 21
     - A gated branch whose reset is already asserted when the clock starts
       sees no clock edge, so its flops with a reset found only by an edge in
       simulation kept their start values (the first IFFT never ended).
     - serious
     - Each branch's clock gate is also enabled while that branch's reset is
       asserted.
     - bench run ``workload`` and every other run
     - closed
   * - 22
     - The first synthesis counted about 2.7 times the planned 32,000
       instances, which widens the core from 1,780 um to 2,117 um.
     - moderate
     - ``NUM_MULT`` = 2 as the sizing rule asks. The per-bin unit's
       multipliers and the SISO decoder's register files are the places to
       reduce; not done yet.
     - instance count of every synthesis (runs table)
     - open
   * - 23
     - Passes 2 and 3 did not lower the error rate, because the cancellation
       ``Z = S + G*E`` kept each symbol's own soft symbol in its estimate at
       the weight ``1 - gamma``. On the workload case the model gave 0.0099
       after pass 1 and 0.0097 after pass 2 with two multipliers, and 0.0082,
       0.0084 and 0.0084 with three.
     - serious
     - The weight is scaled by ``K = 1 / gamma``, formed once a sweep at the
       mean channel power and applied in a new pipeline stage, so that ``Z``
       is the unbiased estimate. X1 is scaled too. The workload case now
       gives 0.0050 and 0.0037 with two multipliers, and 0.0036, 0.0036 and
       0.0022 with three. The sweep keeps its length and bank cycles.
     - model tests of the own soft symbol's weight (zero, against 0.24
       unscaled) and of ``K``; unit bench scenario ``scale``; every bench run
       against the regenerated cases
     - closed
   * - 24
     - Synthesis folded each test-mode reset bypass (``test_mode ? rst_n :``
       the synchronized reset) into the logic behind it, so in the
       functional mode ``rst_n`` reached the clock gates' enables and the
       datapath directly, and case analysis on ``test_mode`` could not cut it
       out.
     - serious
     - Every bypass is a kept mux cell in the ``rst_mux`` wrapper, as the
       clock muxes are.
     - sign-off crossings check (runs 6 and 7)
     - closed
   * - 25
     - 150 MHz grade: macro reads have no room at 6.666 ns even with the
       read register at the pins. A slow-corner 256x64 read takes 5.15 to
       5.46 ns (5.41 to 5.73 ns derated), and release 1.0's skew limit of
       0.70 ns, derived from a 7.5 ns read path, would let a tree pass its
       own check and fail every macro read.
     - serious
     - Read registers at the pins of all eleven macros, the macros' clock
       pins about 0.5 ns ahead of their read registers, and a macro-read
       budget at 6.666 ns from the slow-corner Liberty that sets the grade's
       own skew, insertion and lead limits (grade specification, sections
       Macro reads and Clock tree limits).
     - the grade's macro-read budget; the placed slack of every macro read
       (runs 13 and 14) and the signed-off slack (run 20, +0.62 ns or more
       at the slow corner, every macro input's hold +0.117 ns or more at the
       fast corner); the grade's clock check with its own limits, which
       failed the lead of 8 macros in run 19 and passes from run 20 on
       (leads 0.48 to 0.64 ns slow, 0.20 to 0.28 ns fast)
     - closed
   * - 26
     - 150 MHz grade: a placed-slack target of +0.2 ns is below the loss that
       release 1.0 measured between placement and sign-off with the fill
       (0.25 to 0.27 ns), and placement with ideal clocks hides late launch
       registers.
     - serious
     - Placed target of at least +0.3 ns at the slow corner, every endpoint
       below it counted by unit and kind on release 1.0's RTL at 6.666 ns
       (run 12), and placement repair up to it in the grade.
     - the endpoint count of run 12; the placed, routed and signed-off slack
       of each grade run (runs table): run 19 placed at +0.332 ns and signed
       off at +0.077 ns
     - closed
   * - 27
     - 150 MHz grade: splitting every per-bin multiplier adds 1,160 to 1,230
       scan flops and puts the start of placement past the floorplan check's
       53 %.
     - serious
     - Only the products whose endpoints fail the placed count get a stage.
       None failed on release 1.0's RTL (run 12), so the per-bin unit keeps
       its pipeline, and the grade's placement repair holds its products at
       the target (run 17).
     - the floorplan check on the grade's placement (52.6 % at the start in
       runs 17 and 19); the grade's size table by unit
     - closed
   * - 28
     - Three-multiplier derivative: an overrun run at the grade's symbol
       period of 48.88 ns and 7.5 ns drops block 2 before any burst, since
       its drop deadline (cycle 10,010) comes before block 0's last inverse
       transform ends (about 10,162), and the run then fails.
     - serious
     - The derivative's overrun run keeps revision B's 55 ns, at which block
       0's last transform ends near cycle 10,560, before block 2's deadline
       at 11,264.
     - the derivative's bench run ``overrun`` at 55 ns, in its sign-off run
       (run 26: 6 blocks read out, 1 dropped) and in the test command
     - closed
   * - 29
     - Three-multiplier derivative: with three passes the case ``rate`` no
       longer puts a capture soft reset on an accepted block waiting for its
       first transform. The reset lands before block 3 is accepted, which is
       discarded (5 bursts, 1 discarded), and no other case covers that
       reset.
     - moderate
     - The derivative's bench patch adds the run ``reset_capture_accepted``
       with a three-pass case of the case generator, ``capture_accepted``,
       whose capture reset comes after block 3 is accepted.
     - that run in the derivative's bench (run 26), and its case summary
       line: capture reset on accepted block 3 awaiting F0, accepted in
       symbol cycle 2,064, reset at 2,085, F0 at 2,105
     - closed
   * - 30
     - Three-multiplier derivative: the memory-test check of the final
       netlist carries its own expected identifier, revision B's 0xFDE1, and
       fails on 0xFDE2. The grade's engine modules at three lanes would put
       the start of placement near 52.6 to 52.9 % against the floorplan
       check's 53 %.
     - moderate
     - The identifier change names both the bench and the memory-test check
       (``MBIST_CHIP_ID=FDE2``). The grade's engine modules were not needed:
       the derivative's first placement left no endpoint below +0.3 ns
       (run 24).
     - the derivative's memory-test check on its final netlist (runs 25 and
       26, 11 of 11 macros); the floorplan check on its placement (51.9 %
       at the start)
     - closed
   * - 31
     - The cycle model times the SISO step about 106 cycles shorter than the
       RTL (796 against 902 cycles for block 0's first S step, at two and at
       three passes). With three passes the model's schedule runs ahead of
       the RTL while blocks queue, so a reset window that the case generator
       derives there can miss its scenario in the RTL: a first version of
       ``capture_accepted`` had the RTL accept block 3 at symbol cycle 1,735
       against the model's 1,693, and the reset discarded it.
     - moderate
     - ``capture_accepted`` starts its middle stream after 400 idle symbols,
       where model and RTL agree again, and its reset lands about 20 cycles
       clear of both. The model is not corrected, so its drop rates and
       latencies in the cycle budget are optimistic by the difference.
     - the derivative's bench run ``reset_capture_accepted``; the bench's
       ``block_cycles`` and latency, which are measured on the RTL
     - open
   * - 32
     - Short streams after a block overwrote its window before F0 read it.
       A stream start moved the writer to the next multiple of 128, so one
       symbol streams one idle symbol apart moved it 128 positions in two
       symbol periods, and after two streams of 390 symbols twelve such
       streams wrote over block 1's symbols 0, 1, 128, 129, 256 and 257.
       Nothing kept the writer off the window of an accepted block.
     - serious
     - A stream end gives back the positions of the block that it cuts
       short, so the writer moves on by one position a symbol and one
       rounding to 128 for each complete block (specification, section
       Capture, drops and discards). Every design carries the change
       (``mend/rtl.patch``, specification, section RTL freeze), and release
       1.0 and revision B are laid out again with it.
     - bench tests ``overwrite`` (all designs) and ``overwrite_long``
       (derivative) bit for bit against the model, with the RTL's
       assertion ``window_kept``: failed on release 1.0 and revision B
       before the change (run 27), pass on every design (runs 27 and 31)
     - closed
   * - 33
     - Three passes: one-block streams a few idle symbols apart queued,
       since each block after a gap waited for the last sweep of the block
       before it, and its steps from X1 to X3 take longer than a block
       period. Ten such streams one symbol apart reached 156 us and lost a
       block.
     - serious
     - With three passes the first block of a stream that starts close to
       the one before follows that stream's last complete block as in one
       stream, and the last sweep of that block waits a bounded time for
       such a start (specification, section Holds, with the count of row
       36).
     - the derivative's bench cases ``short_streams``, ``short_gaps``,
       ``multi_block`` and ``follow_edge`` with the latency of every block
       against 107,000 ns (run 27: worst 103,721 ns); the model's tests of
       the holds and of the queue without the rule
     - closed
   * - 34
     - The bench checked the latency in its workload run alone, on one
       contiguous stream, so the latency goal said nothing of short streams
       with gaps.
     - moderate
     - Every case at 10.762 MHz checks the latency of every block from its
       last symbol's line, and each run prints its worst block as
       ``llr_latency_ns``; the workload's run also plays the short-stream
       cases.
     - the bench of every design (run 27)
     - closed
   * - 35
     - The capture's assertion ``window_kept`` held each window until F0 had
       ended, though F0 reads the window in its first stage alone. A block
       accepted just before its drop deadline needs its window for F0's wait
       and first stage only, and the assertion's longer hold put its highest
       symbol rate (shortest periods 82.7 ns with two multipliers, 73.5 ns
       for the grade) below the rate at which blocks are dropped, so no
       overrun run could keep to it. In random streams of whole blocks it
       fired in two of eight runs at 51.9 ns on revision B and in two of
       eight at the grade's overrun period of 48.88 ns (run 35).
     - moderate
     - ``window_kept`` keeps a window from its block's acceptance until F0's
       128 granted ring reads; ``window_reads_counted`` and
       ``window_read_whole`` tie the count to F0 (specification, section
       Capture, drops and discards, which states each design's highest
       symbol rate). The change is assertions and registers that only they
       read, in ``mend/rtl.patch``: every design's synthesized netlist is
       unchanged.
     - the highest-rate check (``make check-high-rate``), 56 runs at each
       design's shortest period and overrun period, all passing (run 35);
       with the earlier assertion it failed on revision B and the grade as
       above; the new assertion fails the bench test ``overwrite`` on
       release 1.0's sources without the capture mend (run 35)
     - closed
   * - 36
     - Three passes: the close start counted idle symbols alone. A stream
       that ended up to 383 symbols after its last complete block and
       started again fewer than 128 idle symbols later kept that block's
       last sweep waiting for the next stream's first block, ready only 448
       symbols after its start, and a close stream without a complete block
       held it until that stream ended. With a tail of 383 symbols and one
       idle symbol the block's last LLR left 127.3 us after its last symbol
       (run 36).
     - serious
     - The capture passes idle symbols 2 to 128 of a gap to the core as
       idle entries, and the framing adds them to the stream's tail after
       its last complete block. The next stream's first block follows only
       when fewer than 128 symbols lie between, so while ``sym_clk`` runs a
       block waits at most 128 symbol periods longer than in one stream
       (specification, sections Holds and Cycle budget; row 37 for a stop of
       ``sym_clk``). The change is in
       ``mult3/rtl.patch``, and the derivative is laid out again with it.
     - the derivative's bench case ``tail_follow`` bit for bit against the
       model, with the latency of every block: on the earlier RTL three
       blocks missed the limit (worst 127,304 ns) and 13 of 15 bursts
       differed, with the change every block matches (worst 103,433 ns, run
       36); the model's tests of the rule at its edges
     - closed
   * - 37
     - Three passes: the wait for a close start was bounded by 1,664 core
       cycles from the stream end, and the idle count runs only on
       ``sym_clk`` edges. When ``sym_clk`` stopped in the gap, as it may
       between time slices, a start within those cycles made the last
       complete block wait for its tail, the whole stop and 448 symbol
       periods of the next stream: 109.9 to 115.5 us for tails of 64 to 124
       and starts about 12.4 us after the end (run 37).
     - serious
     - The time limit counts core cycles from the cycle in which the block's
       last symbol reaches the core, its tail included, and ends the wait
       after 1,664 of them whether ``sym_clk`` runs or not; a start at most
       1,662 cycles after the block's last symbol follows, one 1,665 or
       more after it does not (specification, sections Holds and Cycle
       budget). At 10.762 MHz the 128-symbol count still decides. The change
       is in ``mult3/rtl.patch``, and the derivative is laid out again with
       it.
     - the derivative's bench case ``stop_follow`` bit for bit against the
       model, which applies the time condition, with the latency of every
       block: on the earlier RTL three blocks missed the limit (109,904,
       115,498 and 109,797 ns) and 9 of 22 bursts differed, with the change
       every block matches (run 37); the model's tests of the time limit
     - closed
