=====================================================================
Run 37: the derivative's close start is bounded from the last symbol
=====================================================================

Run 37 changed the derivative's close start (commit 302bdd3, with its
model, case and bench), built the derivative from synthesis to the GDS,
added a hold ECO after the first layout missed hold (commit 7ee0d50), and
signed the second layout off with ``make signoff-mult3``.

Cause
=====

With three passes the last complete block k of a stream waits for the next
stream's first block when fewer than 128 symbols, its stream's tail and the
idle ones, lie between them. The wait ended when that count reached 128 or
1,664 core cycles after the stream's end reached the core. The idle symbols
reach the core only on ``sym_clk`` edges, so while ``sym_clk`` stood still in
the gap, as it may between time slices, the cycles alone ended the wait,
and they ran from the end of the stream, not from k's last symbol. A start
within them made k wait for its tail, the whole stop and then 448 symbol
periods of the new stream before its last sweep.

Change
======

``mult3/rtl.patch``, ``cap_framing``: the timer ``gap_timer``, which ran
from the stream end, becomes ``block_age``, the core cycles since the last
symbol of the newest complete block reached the core, which stops at
``FOLLOW_WAIT`` (1,664). The wait ends when the symbol count reaches 128 or
``block_age`` reaches 1,664, whichever comes first, and a start that reaches
the core 1,664 cycles or more after k's last symbol does not follow. At
10.762 MHz 128 symbol periods are 1,586 cycles, so the count still decides
while ``sym_clk`` runs, and every earlier case keeps its order and its bits.
The register count is unchanged (11 bits for 11 bits).

The reference model applies the time condition (``chip.close_start``,
``chip.arrival_cycle``, which ``schedule.Timing`` shares), reads ``sym_clk``
stops as ``chip.Stream.stops`` and ends the wait 1,664 cycles after k's last
symbol (``schedule.follow_wait_end``). The tests ``StoppedClock`` in
``model/tests/test_follow.py`` hold it to the stops of the case below and to
a slow symbol rate without a stop; 9 of their subtests failed on a scratch
copy of the model with the earlier rule.

The bench reads ``stop LINE NS`` from a case's control file and holds
``sym_clk`` low for that long after the falling edge of that line's cycle.
It refuses a stop fewer than three idle symbols after a stream and a case
with both stops and resets, checks the length of each stop at the pins and
measures every block's latency from the edge it saw launch the last
symbol. The case ``stop_follow`` (``LMS_STEP`` 0x4000, three passes) plays:

- tails of 64 and 124 symbols, three idle symbols, a stop, and the next
  stream 12.38 and 12.40 us after the first idle symbol;
- a tail of 99 with the next stream 9.0 us after it;
- starts 1,656 core cycles after k's last symbol for tails of 0, 64 and 124,
  and 1,672 cycles after it for a tail of 64;
- a close stream without a complete block after a stop.

It runs in the bench run of ``reset_chip``. Simulator runs on scratch copies
of the derivative's sources:

=======================================  ===========  ===========  ===========
block of ``stop_follow``                 earlier RTL  model        run 37 RTL
=======================================  ===========  ===========  ===========
0 (tail 64, start 12.38 us later)        109,904 ns   83,722 ns    within
3 (tail 124, start 12.40 us later)       115,498 ns   83,775 ns    within
6 (tail 99, start 9.0 us later)          109,797 ns   83,745 ns    within
9, 15, 18 (start 1,656 cycles later)     within       102,172 to   within
                                                      102,218 ns
worst block                              115,498 ns   102,218 ns   103,937 ns
bursts equal to the model                13 of 22                  22 of 22
=======================================  ===========  ===========  ===========

The bench prints the worst block of a case and each block over the limit;
the model's column is the cycle model's latency with the new rule, an
estimate that lies 1 to 2 us below the bench's (specification, section
Cycle budget). On the earlier RTL the bursts of blocks 1 to 6, 11, 13 and
20 differed from the model.

The earlier RTL is the patch of commit 231ce7a. Two bad inputs of the bench
failed as they should: a stop moved into a stream was refused at loading,
and a bench that ignores the stop failed all 8 stop checks and 9 bursts.
Every case written before regenerates byte for byte. The highest-rate check
of the derivative (``make high-rate-derivative``) passed 16 of 16 runs at 45
and 55 ns, and its bad-input tests 10 of 10.

First layout
============

Synthesis counted 90,140 cells in the flow (90,107 in the sign-off count;
90,127 in run 36), and placement started at 52.1 %. The layout went through
with run 36's settings:

=====================  ===================  ===================
stage                  setup WNS, slow      hold WNS, fast
=====================  ===================  ===================
placement              +0.578 ns
clock tree             +0.409 ns            +0.061 ns
global route           +0.277 ns            +0.065 ns
detailed route         +0.288 ns            +0.066 ns
timing ECO             +0.400 ns            +0.066 ns
=====================  ===================  ===================

The global route left no edge short of tracks::

    [INFO GRT-9010] 159 gcell edges exceed the adjusted capacity by 165 tracks; all have free tracks.

``make signoff-mult3`` on commit eac7c20 failed one check of 29::

    fail hold/func/slow_1p08V_125C: -0.00108 ns (at least 0), sym_data[8] to u_core.u_capture.u_ddr_input.i_fall[8]$_DFF_NN0_/D
    fail hold/scan_capture/fast_1p32V_m40C: -0.11036 ns (at least 0), u_core.u_capture.u_fifo.read_entry[21]$_DFFE_PN0P_/Q to u_core.u_capture.u_fifo.storage[7][3]$_DFFE_PP_/SCD; 4 of 23895 endpoints miss, by 0.3241 ns in all
    SIGNOFF FAIL atyrau_fdeq_mult3 (not signed off): 28 passed; failed: slack

The same misses appeared in ``mbist`` and ``scan_shift``. The scan paths run
from core-clock flops into the capture FIFO's symbol-clock flops, whose
clock in the scan modes comes through ``u_sym_clk_mux``. The tree's
test-mode hold repair had left +0.150 ns at the fast corner on estimated
wires; on the routed wires the symbol clock's leaves came later (its
insertion at the fast corner rose from 0.74 to 0.84 ns after the tree to 0.87 to 1.13 ns after
routing), and the flow's own timing of the routed database read -0.071 ns
(14 endpoints under 0.10 ns), against sign-off's -0.110 ns. No stage after
the tree repairs hold in the test modes. The functional path from
``sym_data[8]`` read +0.114 ns in the flow and -0.001 ns at sign-off, whose
extraction put 0.09 ns more on the symbol clock's pad branch. The bench,
coverage (98.7 / 98.2 %), mutants (26 of 30, 18 of 20) and every other check
passed.

Hold ECO
========

Commit 7ee0d50 adds ``flow/eco_hold.tcl``, run after the timing ECO in the
``func``, ``scan_capture`` and ``scan_shift`` modes (derivative only), and
moves the timing ECO's procedures and its end into ``flow/eco_procs.tcl``
and ``flow/eco_route.tcl``. The refactored timing ECO wrote the same DEF on
run 37's routed database, and the grade's timing ECO, run again with it,
gave the same DEF and GDS (4b02df9e361e, 44cec028edce). Trials in a scratch
folder, each from the same routed database:

- The router's own hold repair (``repair_timing -hold``) found no room in
  rows that decap fills (RSZ-9913), and in the functional mode padded 58
  endpoints that met the margin.
- ``sg13g2_dlygate4sd3_1`` in front of each endpoint under 0.10 ns: no
  clear spot for the one at ``storage[8][0]`` within 20, 50 or 150 um.
- Macro inputs under 0.10 ns (``A_DIN``, ``B_ADDR``) are left out: they keep
  the 0.10 ns margin of the repairs before routing as clock uncertainty, and
  sign-off passed them.
- ``sg13g2_dlygate4sd1_1`` on scan data pins under 0.08 ns, in up to three
  rounds, and ``sg13g2_buf_1`` on the ``sym_data[8]`` path under 0.20 ns:
  9 delay cells and 1 buffer, every spot found, no router marker; the
  flow's hold after it +0.066 ns (fast) in the test modes and +0.208 ns
  (slow) in ``func``.

The second layout, ``make signoff-mult3`` on commit 7ee0d50, stopped at the
own decap check: one free run of 4 sites at (624.48, 1160.46) held only plain
fill, since the timing ECO's filler placement had cut the gap beside a new
delay cell. Commit 97562a1 removes the plain fill ahead of the hold ECO's
edits, and its own filler placement fills every gap again.

Sign-off
========

``make signoff-mult3`` ran on commit 97562a1::

    PASS  bench        17 of 17 items passed, 728 s
    PASS  slack        84 of 84 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 3028 s
    PASS  lvs          25 of 25 items passed, 3539 s
    figures: bench_block_cycles=3503 ... power_mw=77.981 period_ns=7.5 setup_slack_ns=0.34412 hold_slack_ns=0.055857
    SIGNOFF PASS atyrau_fdeq_mult3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ==================  ==================
figure                                  run 36              run 37
======================================  ==================  ==================
synthesized cells (sign-off count)      90,094              90,107
start of placement                      52.1 %              52.1 %
setup, slow                             +0.171 ns           +0.344 ns
hold, fast                              +0.032 ns           +0.056 ns
setup / hold with the fill (own)        +0.112 / +0.055 ns  +0.265 / +0.036 ns
``clk`` skew at the slow corner (own)   0.205 ns            0.210 ns
static IR drop, VDD / VSS               0.79 / 0.72 %       0.76 / 0.73 %
power under the workload                77.18 mW            77.98 mW
idle power (own)                        6.1 %               6.0 %
coverage, lines / branches              98.7 / 98.2 %       98.7 / 98.2 %
mutants, all / control                  26 / 18             26 / 18
rtl compare points on random cycles     632 of 36,784       630 of 36,784
worst block in the bench                103,721 ns          103,937 ns
======================================  ==================  ==================

The worst setup path is ``u_core.u_bin.bin_current[9]`` to
``u_core.u_bin.u_pipeline.estimate_re[6]``, and the worst hold is in the
scan modes at the fast corner. With the fill, hold is +0.036 ns at the slow
corner on the path from ``sym_data[8]`` (+0.094 ns without it). The bench's
worst blocks: ``stop_follow`` 103,937 ns, ``follow_edge`` 103,721 ns,
``tail_follow`` 103,433 ns. The six surviving mutants are those of run 8.
The own checks, the view check (GDS 7080876f05fd, DEF 3d1fa8e3c08a) and the
worst-path tables passed. ``runs/signoff.csv`` holds the run's figures.

The test command on a fresh clone of commit 302bdd3 ended ``17 passed, 1
failed``: the highest-rate check's judge called the case generator's
control lines without the stream that they take since that commit
(commit eac7c20 mends the call). On fresh clones of commits e6134a1 and
5e6a300 (the latter with the grade's highest-rate runs at 46.2 ns) it ended
``18 passed, 0 failed`` in 19.3 and 19.4 minutes, beside the extra-rule DRC.

Step table and the grade's highest rate
=======================================

The engine's unit bench (``tests/unit/fft/run.sh``, and with ``--grade
150``) was run again with 30 random seeds, each of which starts the
background sweep at another phase (10 for the grade). With two multipliers
F0 and the soft FFT took 1,051 cycles and the IFFT 1,052 at every seed, in
release 1.0's engine and in the grade's; with three, F0 and the IFFT 717 and
the soft FFT 716. The step table gave 1,051 and 717 for every step. F0 can
wait behind an IFFT, so the highest-rate bound takes 1,052: release 1.0's
shortest period stays 51.9 ns (51.88 before rounding up), and the grade's
becomes 46.2 ns (46.11), 21.65 MHz, with 5.1 ns of I and Q setup. The
grade's highest-rate runs (``make high-rate-grade``) passed 16 of 16 at 46.2
and 48.88 ns: 101 bursts matched and 23 blocks dropped at 46.2 ns.

Extra-rule DRC
==============

``make drc-extra-mult3`` ran on the GDS of this run (7080876f05fd) from
15:26, beside two runs of the test command, and ended after 11,127 s with no
verdict::

    ERROR drc          2 of 3 items passed, 11126 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The wells and front-end decks and density passed; the extra deck did not
finish. On run 36's GDS it ran alone and passed in 9,873 s. The tapeout
checklist reads the extra rules not yet run.
