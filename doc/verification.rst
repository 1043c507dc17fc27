=========================================
atyrau-fdeq verification and own checks
=========================================

atyrau_fdeq is signed off by the ``signoff`` command. The command does not
measure everything that the project needs, and the project's own checks
cover the rest. Revision A was signed off in run 9 as released, and again
in run 32 as laid out with the capture mend. Each figure below names the
run that made it.

Sign-off run
============

Run 9 is one call of ``make signoff`` on a fresh clone of commit 1c6f89e
with an empty build folder. The call ran the flow from synthesis to the GDS
and the hand-off folder, the own checks, the whole sign-off run (``signoff
run signoff/atyrau_fdeq.toml``, all four modes at the slow, typical and fast
corners), the view check, the timing with the metal fill and the worst-path
tables. The release run (``signoff run signoff/atyrau_fdeq.toml
--release``) and the DRC with the kit's extra rules ran on the same build
afterwards. The routed layout of run 9 is run 8's, and only the fill of the
GDS differs. Both sign-off runs passed, and their reports are excerpted in
the record of run 9 ("Run 9: one-call sign-off, fill in the timing,
release", section Sign-off).

Run 32 ran the same steps, without the release run and the extra rules,
for release 1.0 laid out again with the capture mend and for revision B's
ECO on it (commit 9f2f50e), and both whole runs passed (record of run 32).
Run 35 ran ``make signoff`` for all four designs on commit 546d9ea, after the
window assertions changed and with the same netlists and layouts, and all
four whole runs passed (record of run 35). Run 37 ran the derivative's part
of ``make signoff`` (``make signoff-mult3``) on its new layout with the
close start bounded in core cycles from the block's last symbol and the
hold ECO, and its whole run passed (record of run 37).

The whole run writes ``runs/signoff.csv``, so its record item does not
apply, and the release run then holds its figures to that file. No item is
pending: ``signoff/pending`` has no rows, so the file is gone.

The chip is signed off flat, as one level, so flat timing across a
hierarchy of partitions does not apply. The sign-off command reads the routed layout flat
in every mode and corner.

Own checks
==========

Each own check was seen to fail on bad inputs kept beside it. In run 9 every
own check passed (record of run 9, section Own checks).

==========================  ========================================================  ==================
check                       what it holds                                              make target
==========================  ========================================================  ==================
floorplan and scan          utilization at the start of placement against 52 %,       ``check``,
                            keep-outs, pad slots and pin sides, macro orientation,     ``check-final-
                            four balanced chains, routing layers                       floorplan``
spare cells                 one group of 14 cells in every 250 um square of core       ``check-spares``
                            that has rows, unused inputs tied, used cells listed
                            and driven on every input
decap                       no free row site left that takes a decap cell              ``check-decap``
clock trees                 skew by branch and domain, insertion of ``clk``            ``check-clocks``
scan shift                  a pattern through every chain of the final netlist,        ``check-scan-shift``
                            chain order written as a hand-off view
four states                 no control output unknown after reset, from all-X,        ``check-four-state``
                            in the simulator's four-state mode
idle power                  standard cells between slices against 15 % of load,       ``check-idle-power``
                            from a simulation of the final netlist
memory test                 March C- on every macro of the final netlist, started     ``check-mbist``,
                            and read over SPI, and a stuck bit that fails its own      ``check-mbist-
                            macro alone                                                fault``
hand-off folder             GDS, LEF, Liberty of each corner with IOVDD at the pad     ``check-views``
                            supply, SPEF, SDC of every mode, what the models leave
                            out, netlist and chain order, against the layout and
                            the sign-off run
fill in the timing          setup and hold of ``func`` and ``mbist`` at the slow and  ``fill-timing``
                            fast corners with the GDS's metal fill extracted as
                            grounded wires
ECO masks                   XOR of every layer of revision B's GDS against release    ``gds-eco1``
                            1.0's, and no change outside Metal1 to Metal5 and the
                            vias between them
seal ring                   one closed ring on each of its 18 layers within 60 um of  ``check-seal-ring``
                            the die edge, around the core, and the die's boundary
                            on EdgeSeal; the tapeout checklist runs it
highest symbol rate         random streams of whole blocks through the RTL of each    ``check-high-
                            design at its shortest symbol period and its overrun      rate``
                            run's: no assertion fails, every complete block read
                            out or dropped and counted, every burst equal to the
                            model's block
==========================  ========================================================  ==================

The highest-rate check was added in run 35. It runs eight random cases of
five streams, each of two to four whole blocks and 1 to 200 idle symbols
after the one before, in the bench run ``overrun_streams``
(``checks/overrun_streams_tb.patch`` on a copy of each design's bench): at
51.9 and 55 ns on release 1.0, 51.9 ns on revision B, 46.2 and 48.88 ns on the
grade and 45 and 55 ns on the derivative. The bench prints every burst, and
``checks/overrun_streams.py`` finds for each, in stream order, the block of
the reference model that it equals, takes the blocks it skips as dropped
(the model then starts the next block of their stream from zero history) and
holds their number to ``DROP_CNT``. In run 35 all 56 runs passed: 101 bursts
matched and 23 blocks dropped at 51.9 ns on release 1.0, 100 and 24 at 46.1
ns on the grade (its shortest period before the step table gave the IFFT
with a sweep 1,052 cycles), 71 and 53 at 45 ns on the derivative. In run 37
the derivative's 16 runs passed again on its new RTL, 71 and 53 at 45 ns,
and the grade's 16 at 46.2 and 48.88 ns, 101 and 23 at 46.2 ns. On revision B's
sources with the earlier ``window_kept``, which held a window until F0 ended,
two of the eight runs at 51.9 ns failed on that assertion. ``make
check-high-rate-tests`` holds the judge to ten bad inputs (an LLR
changed, two bursts swapped, ``DROP_CNT`` one short, a burst missing, a
failed assertion, an ERROR line, BENCH FAIL, no count line, the complete
blocks miscounted), each ending as expected. The check does not cover
streams with short tails, for which the specification states no highest
rate.

The seal-ring check was added after run 10. It passed on the GDS of both
revisions of run 11, through their tapeout checklists, and its bad-input
test is ``make check-seal-ring-test`` (12 made-up cases, each ending as
expected).

Revision B
----------

Revision B's own checks are release 1.0's, run on its netlist and layout with
``make own-checks-eco1``, ``make check-views-eco1`` and ``make
fill-timing-eco1``, and their results go to folders of their own
(``build/checks/sim_eco1``, ``build/checks/layout_eco1``,
``build/fill_timing_eco1``). The memory test expects the ID 0xFDE1, and the
idle power is simulated through revision B's testbench. The spare check
counts the cells that the ECO used and holds each to a driven input, and the
chain views list the spare flop that the ECO put on a chain. The mask table
of ``flow/eco_gds.py`` fails on a base layer or a TopMetal layer that
differs, and ``make eco-gds-test`` shows it failing on its bad inputs. The
figures of run 10 stand in the hand-off reports (section Revision B) and in
the record of run 10. Run 11 ran every own check of both revisions again in
one call of ``make signoff`` and all passed with the same figures (record of
run 11).

Revision B's testbench is ``eco/tb.patch`` on a copy of ``tb/``. It expects
0xFDE1 from ``ID`` and three bits of ``CTRL``, and adds four runs, which
share the last plusargs line of ``eco/design.json``, since the sign-off
command takes twelve lines:

======================  ====================================================================
run                     what it holds
======================  ====================================================================
``irq_low_regs``        ``ID`` and every value of ``CTRL`` read back, ``IRQ_LOW`` cleared by
                        the chip reset and kept through writes to other registers
``irq_low_sources``     ``irq`` at both polarities with each of the four interrupt sources,
                        pending, disabled, cleared and with ``IRQ_LOW`` written in between
``irq_low_reset_chip``  the chip reset in mid-stream with ``IRQ_LOW`` set and an interrupt
                        pending, ``irq`` low during and after it, and a frame that starts as
                        ``rst_n`` rises
``irq_low_reset_soft``  each soft reset with ``IRQ_LOW`` set, with and without a pending
                        interrupt, ``irq`` unmoved, and a frame right after each release
======================  ====================================================================

Each of these runs checks that a write moves ``irq`` exactly once, four core
edges after the 32nd ``spi_sck`` edge of its frame. All sixteen runs pass on
revision B, and with revision A's RTL every run fails. Hand-made mutants of
the patched lines in scratch copies (``IRQ_LOW`` without reset, the XOR
left out, the read-back bit left out, ID bit 0 wrong, ``IRQ_LOW`` cleared by
either soft reset, ``irq`` one cycle early, ``irq`` without reset) were each
caught by at least one run.

Two mutants that glitch ``irq`` were then tried on 2026-12-23, each in a
scratch copy of commit 05e2078's patched sources, with the sign-off
command's bench check alone (``--only lock,design,bench``); each failed
only the line of the four ``IRQ_LOW`` runs:

- ``irq`` XORed with the write strobe, so that every register write pulses
  it for a cycle, failed with 14 errors, among them ``CTRL with every bit
  set: irq moved 2 times for one write``;
- ``irq`` XORed with ``|irq_set`` and with that term one cycle late, so
  that each interrupt event pulses it back for a cycle, failed with 6
  errors, among them ``IRQ_LOW 1, block done: irq moved 3 times for one
  event``.

So both once-only checks, after a write and after an event, have been seen
to fail.

The FIFO overflow cannot occur at the specified clocks, and the RTL asserts
so (``no_overflow`` in ``cap_fifo.sv``). To raise it, ``irq_low_sources``
runs ``clk`` at 50 ns with a symbol every 40 ns, and turns the design's
assertions off around that window with ``$assertoff``. They are on again
once both soft resets have ended.

Netlist simulations
-------------------

The netlist simulations give every flop a 0.1 ns output delay in a run-time
copy of the kit's cell models, since at zero delay a flop deeper in the
clock tree takes its neighbour's new value. The idle window has no symbol
clock, and glitch power is not counted.

Memory test
-----------

The memory test drives the pins alone, with the symbol clock running and no
symbols. It starts a run through ``MBIST_CTRL`` and reads ``MBIST_STATUS``
and ``MBIST_FAIL`` back once the done interrupt has reached ``irq``. Each
macro passes when its fail bit is clear, its BIST pins carry March C- (1,280
writes and 1,536 reads in 2,816 consecutive cycles) and every read returns
the background. The done interrupt must follow the last ``spi_sck`` edge of
the ``START`` write by 2,823 to 2,855 core cycles, which leaves 32 cycles for
the SPI synchronizer and the interrupt path. The table of every macro is
written to ``build/checks/sim/mbist/report.txt``, and run 9's table is given
in the hand-off reports (section Memory test).

The fault run binds a run-time copy of the two-port model, in which bit 17
of word 90 reads as 1 on port A, to ``u_bank2`` alone. It passes only when
``u_bank2`` is the one macro that fails. ``make check-mbist-tests`` holds the
check against damaged results, a broken netlist, a crash and a time-out.
Each run simulates about 37 us of chip time.

Testbench layers
================

The released testbench in ``tb/`` is not edited. ``bench/tb.patch`` makes
the bench of every design from it (``make sources-bench``), and revision B's
and the derivative's bench patches apply on top. The layer adds lists of
tests in one run, the short-stream tests and the latency check of every
case:

===================  ==========================================================
test                 case
===================  ==========================================================
``overwrite``        two streams of 390 symbols one idle symbol apart, then
                     twelve one-symbol streams one idle symbol apart
``short_streams``    ten one-block streams one idle symbol apart
``short_gaps``       one-block streams two and three idle symbols apart
``multi_block``      two-block streams one idle symbol apart and three-block
                     streams two apart
``overwrite_long``   the derivative's overwrite: 389 symbols, three idle, 418
                     symbols, then the twelve one-symbol streams
``follow_edge``      the derivative's streams 127 and 128 idle symbols apart
``tail_follow``      the derivative's streams that end up to 383 symbols after
                     a complete block and start again 1 to 128 idle symbols
                     later, on both sides of t + g = 128 (specification,
                     section Holds), a close stream without a complete
                     block, and the first shape again after a datapath soft
                     reset; in the run of ``reset_chip``
``stop_follow``      the derivative's streams whose ``sym_clk`` stops low
                     after three idle symbols: tails of 64, 124 and 99 with
                     the next start 12.38, 12.40 and 9.0 us after the first
                     idle symbol, starts 8 core cycles inside and outside the
                     1,664-cycle limit (specification, section Holds), and a
                     close stream without a complete block after a stop; in
                     the run of ``reset_chip``
===================  ==========================================================

Every case at 10.762 MHz checks each block's latency against 107,000 ns,
from the ``sym_clk`` edge that launches its last symbol (the case's
``.last`` file gives that stimulus line) to the ``llr_clk`` edge that takes
its last LLR. Each run prints its worst block as ``llr_latency_ns``, and the
run named after the workload plays the short-stream cases after the
workload, so ``bench_llr_latency_ns`` is the worst of those. The sign-off
power window ends with the workload (``FIGURE workload_end_ns``).

Surviving mutants
=================

Six mutants survive the bench, the same six as in run 8. With them, the
mutant check of run 9 catches 26 of 30 over all modules and 18 of 20 in
control logic, and every bench run passes. No bench test or assertion was
found that shows any of them at a pin or in a register read. The table gives
for each why it cannot show and what was tried. The reasons are arguments
backed by those runs, not sign-off proofs. Mutant 97 has a bench run of its
own (``reset_mbist``), which passes with the mutant in.

In the three-multiplier derivative's sign-off run (run 28) the same six
survived, and two more in control logic: mutant 92 (``bin_unit.sv`` line
139, ``starting`` inverted as the condition that loads ``u_core.u_bin.first``)
and mutant 99 (``cap_framing.sv`` line 242, the value of
``ready_follow_next`` after the stream-end step stuck at 1 under ``if
(complete_valid && !new_stream)``). Mutant 99 sets a ready block's follow
flag on every symbol that arrives while no block is complete, and at every
stream start, so a block that waits for its slot while the next stream
starts follows the block before it. Mutant 92 lets ``first`` fall to
``x_first`` during the ``u_chan`` initialization after a reset, so that
sweep makes an LMS update from whatever bin the pair registers hold, and
the next block's first weight scale moves by 0.1 to 0.6 %. The same draw
catches it in release 1.0, revision B and the grade, in their run
``reset_datapath`` at two passes.

The derivative's bench patch adds a test for each. ``slot_wait`` plays six
one-block streams 136 idle symbols apart at 62 ns a symbol, so that block 4
waits for its slot while the next stream starts; mutant 99 changes 118 LLRs
of its burst and 11 of block 5's, as the model gives for a set flag.
``reset_datapath_sweep`` lands a datapath soft reset 96 us into the
workload's stream, during a sweep, and then plays a whole seven-block
stream; mutant 92 changes 10 to 33 LLRs in each of its first five blocks.
Both were seen to fail on hand-made copies of the mutants and on run 28's
mutated netlist, and to pass on the clean RTL. With them the derivative's
mutant check catches 26 of 30 and 18 of 20, one more proved equivalent (the
test command's function checks on a fresh clone of commit 2a49e5e), and the
six of run 8 survive. The sign-off run of the derivative's new layout (run
37) gave the same: 26 of 30, 18 of 20 with two proved equivalent, and the
six of run 8 as survivors.

Two weaknesses of the bench came up in the same probes. Started from all X
in the project's simulator, the clean bench fails, because ``spi_miso``
reads X during the reset. Started from random register states
(``+verilator+rand+reset+2``), the clean RTL failed its first SPI read for
two of five seeds, which was not looked into. The sign-off runs start from
zeros and all ones, where neither shows.

The numbers are those of the sign-off command's draw. The probes and the
hand-made copies of each mutant ran in scratch copies of the RTL, which the
project does not keep. Every run was made from zeros and from all ones, the
start of the mutant check.

.. list-table::
   :header-rows: 1
   :widths: 6 20 37 37

   * - mutant
     - change
     - why no pin shows it
     - what was tried
   * - 3
     - ``bin_unit.sv`` line 457, the bound ``cycle <= LAST_CYCLE - 6`` of
       the q0 write stuck at 1
     - A sweep runs from cycle 0 to cycle 536 and then leaves the sweep
       state. The last q0 slot in that range is cycle 530, so the bound
       never decides.
     - A PDR proof on the per-bin unit alone, from reset with every input
       and macro output free, shows that no sweep cycle passes 536 and no
       q0 slot follows 530. The same proof with the bound at 535 fails at
       step 540. In the twelve bench runs the highest sweep cycle was 536.
   * - 4
     - ``fft_twiddle_rom.sv`` line 126, lane 1's unit-cosine compare made
       against 2,304
     - The compare clips the cosine of exponents 1 and 511 to 2,047. Lane 1
       takes twice the 7-bit twiddle step, an even exponent below 256, so
       its clip never acts.
     - All 1,024 ROM inputs against a copy with the mutant differ at
       exponents 1 and 511 alone, and none of lane 1's 256 inputs differs.
       In the bench runs the clip acted on lane 0 (up to 57 cycles a run)
       and never on lane 1.
   * - 9
     - ``fdeq_core.sv`` line 69, MBIST busy stuck at 1 in the enable of the
       ``bin`` clock branch
     - The extra edges come while the per-bin unit is idle. Its control
       flops hold there, and the pipeline and read-hold flops that move are
       written again before a sweep uses them. Only power changes.
     - With the mutant built by hand, the unit's outputs to the core (done
       pulses, bank read and write ports, write data, fail bits) equal the
       RTL's in every core cycle of all twelve runs. The branch had 49,733
       edges in place of 7,905 in the workload run.
   * - 22
     - ``siso_acs.sv`` line 61, bit 8 of survivor 1 stuck at 0 in the
       backward ACS's search for the least metric
     - A wrong least metric is subtracted from all four metrics alike, so
       the betas of a step move together by at most 256, and the LLR unit
       takes only differences within a step. The limit of 16,383 is out of
       reach, because the branch costs of one step spread by at most 1,440
       for any 10-bit z, so a metric stays at or below 2,880, or 3,136 with
       the shift.
     - In the twelve runs the mutant moved the least metric in about a
       quarter of the backward steps (1,343 of 5,352 in the workload run),
       the highest backward metric was 720, and every LLR matched. The
       spread of 1,440 was computed over all 1,024 values of z.
   * - 97
     - ``mbist_collar.sv`` line 51, u_spec0's BIST enable flop without reset
     - The value that the reset would clear reaches the macro at one edge,
       the first edge of the ``bin`` branch after the reset asserts. At that
       edge the macro's functional and BIST enables come from reset flops
       of the same branch, so it makes no access in either design, and the
       collar's fail bit stays 0 because its compare flop is reset too. From
       then on the flop loads the controller's bus, which is reset.
     - Bench run ``reset_mbist`` asserts the chip reset 900, 1,900 and
       2,700 cycles into an MBIST run with u_spec0 failing, so that the flop
       holds 1 at the reset. It then checks idle MBIST registers, no done
       interrupt, two blocks bit for bit and whole MBIST runs, and passes
       with the mutant on. On its own it catches 31 of the draw's 51
       mutants. A probe saw the enable differ from a reset flop at one edge
       for each reset that found it at 1 and nowhere else (3 edges in the
       twelve runs from zeros, all in ``reset_mbist``, and 15 from all
       ones), always with ``rst_n``, ``A_MEN`` and ``A_BIST_MEN`` low. A
       copy that also keeps the branch closed during the reset passes the
       run too.
   * - 106
     - ``siso_decoder.sv`` line 426, the SISO forward-write flag without
       reset
     - The flag outlives a reset by one edge of the ``soft`` branch. By
       then the reset has set the entry that it writes
       (``forward_exec_entry``) to 0, and the alpha store holds entries 1
       to 31 only.
     - A probe saw the flag differ from a reset flop only at edges during a
       reset, always with entry 0: in the runs with a reset during a forward
       pass (``reset_chip``, ``reset_datapath``) and at power-up from all
       ones.

Make targets
============

``make test`` is the test command that CI runs. It runs the model's tests,
the unit benches, the sign-off command's lock, design, bench, coverage and
mutant checks on the three-multiplier derivative, release 1.0's and
revision B's lock, design and bench checks on their patched benches, the flow through placement with its checks and their bad-input
tests, the equivalence check of the placed netlist and the early sign-off
run, and the bad-input tests of the tapeout checklist, the worst-path tables,
the fill timing, the size table, the ECO's mask table, the seal-ring check
and the endpoint table. For the 150 MHz grade it also runs the engine's unit
bench on the grade's modules, the check that ``grade150/design.json`` is
what its generator writes, the grade's bench at 6.666 ns and its flow
through placement with equivalence and the early sign-off run. For the
three-multiplier derivative it runs the check that ``mult3/design.json`` is
what its generator writes before its function checks, and its flow through
placement with equivalence and the early sign-off run. On a fresh clone of
commit 4b2719b it ended ``17 passed, 0 failed`` in 21 minutes. The
steps run in three lanes side by side, the layout flows at four threads
each, and the report tests last. It ends with a line ``N passed, N
failed``.

``make signoff`` builds everything from a clean checkout to the GDS and the
hand-off folder, runs the own checks and then the whole sign-off run, which
writes its figures to ``runs/signoff.csv``. It ends with the view check, the
fill timing and the worst-path tables, which read the run's folder. Each
step prints its start time. In run 9 the call took 60 minutes on eight
cores:

=========================================  =======
part of the call                           minutes
=========================================  =======
flow to the GDS and the hand-off folder    5
own checks                                 4
whole sign-off run                         40
view check, fill timing, worst paths       11
=========================================  =======

Most of the 40 minutes of the sign-off run went to the kit's DRC and LVS
decks.

The other targets are:

============================  ===========================================================
target                        result
============================  ===========================================================
``make handoff``              ``build/flow/mult2/handoff``: GDS, LEF, Liberty and SPEF of
                              each corner, SDC of each mode, the final netlist, the scan
                              chain order and ``SHA256SUMS``, and revision B's in
                              ``build/flow/mult2/eco1/handoff``
``make signoff-release``      after ``make signoff``, the release run (``--release``) of
                              release 1.0, revision B, the grade and the derivative on the
                              same build, in
                              ``build/signoff/release_NAME``; it stops at the first run
                              that does not end in SIGNOFF PASS
``make drc-extra``            the sign-off DRC alone with the kit's extra rules, in
                              ``build/signoff/drc_extra`` (over an hour)
``make checklist``            the tapeout checklist from the sign-off run, the
                              extra-rule DRC and the layout checks, the seal ring's
                              among them; ``make doc-checklist`` copies it to ``doc/``
``make fill-density``         each layer's density over the die and in 800 um windows
``make fill-timing-layers``   the fill timing with each layer's fill left out in turn
``make size-units``           cells and area by unit, for ``doc/size_units.rst``
``make signoff-eco1``         revision B's part of ``make signoff``: the patched sources
                              and their synthesis, the ECO stage, its GDS and mask table,
                              hand-off folder, own checks, sign-off run, view check and
                              fill timing
``make drc-extra-eco1``       the same DRC on revision B's GDS, in
                              ``build/signoff/drc_extra_eco1``
``make checklist-eco1``       revision B's tapeout checklist from its sign-off run and
                              its extra-rule DRC
``make TARGET GRADE=150``     a flow or check target on the 150 MHz grade, in
                              ``build/flow/grade150``, with its mode files and settings
``make signoff-150``          the grade's part of ``make signoff``: flow, timing ECO, GDS,
                              hand-off folder, own checks, sign-off run, view check, fill
                              timing and worst paths
``make endpoint-count``       setup endpoints of the placed design below
                              ``ENDPOINT_SLACK``, by unit and kind
``make macro-reads-150``      every macro's worst read (slow) and input hold (fast) on the
                              grade's sign-off run
``make drc-extra-150``        the extra-rule DRC on the grade's GDS, in
                              ``build/signoff/drc_extra_150``
``make checklist-150``        the grade's tapeout checklist from its sign-off run, layout
                              checks and extra-rule DRC (``doc-checklist-150`` copies it
                              to ``doc/checklist_150.rst``)
``make T DERIVATIVE=mult3``   a flow or check target T on the three-multiplier derivative,
                              in ``build/flow/atyrau_fdeq_mult3``, with its settings
``make signoff-mult3``        the derivative's part of ``make signoff``, as the grade's
``make picture-congestion``   the placed design's estimated congestion as a picture
``make sources-bench``        the common testbench, ``tb/`` with ``bench/tb.patch``, in
                              ``build/flow/bench/src/tb``
``make sources-release``      ``rtl/`` with ``mend/rtl.patch``, release 1.0's sources, in
                              ``build/flow/mult2/src/rtl``
``make grade-sources``        revision B's patched sources and the grade's copy of them
``make check-high-rate``      the highest-rate check of the four designs, in
                              ``build/checks/overrun`` (``check-high-rate-tests`` holds
                              its judge to bad inputs)
``make drc-extra-mult3``      the extra-rule DRC on the derivative's GDS, in
                              ``build/signoff/drc_extra_mult3``
``make checklist-mult3``      the derivative's tapeout checklist (``doc-checklist-mult3``
                              copies it to ``doc/checklist_mult3.rst``)
============================  ===========================================================
