====================================================
Run 36: the derivative's close start counts the tail
====================================================

Run 36 changed the derivative's close start (commit 3ee7e0b), its model,
case and bench (commits bbfa489 to c1165e8), built the derivative from
synthesis to the GDS, and signed it off with ``make signoff-mult3``.

Cause
=====

With three passes the first block of a stream followed the last complete
block k of the stream before it whenever the new stream started fewer than
128 idle symbols after the end of the old one, whatever the old stream held
after k. The last sweep of k then waited for X1 of the new stream's first
block, which is ready only 448 symbols after its start. A stream that ended
383 symbols after k and started again one idle symbol later made k wait
about 832 symbol periods instead of about 448, and a close stream without a
complete block held k until that stream ended. In the bench on the earlier
RTL, from a chip reset at 10.762 MHz, the block before a 383-symbol tail
left its last LLR 127,304 ns after its last symbol, against the limit of
107,000 ns.

Change
======

``mult3/rtl.patch``: ``cap_ddr_input`` gives an idle entry (start and end
bits set) for idle symbols 2 to 128 of a gap, in place of the close flag on
the start entry. ``cap_framing`` starts a count at the stream end from the
symbols after the last complete block (``current_count``), adds the idle
entries (``gap_left``), and stops waiting for a close start once they reach
128, or after 1,664 core cycles as before. A block whose tail is 127 symbols
or more does not wait. The first block of the next stream follows only while
the wait lasts.

The reference model (``chip.close_start``, ``schedule.follow_wait_end``)
applies the same rule. ``model/tests/test_follow.py`` tests it at its edges,
and 15 of its subtests failed on the earlier model.

The case ``tail_follow`` (three passes) plays, from a chip reset, 767
symbols, one idle symbol and 768 symbols, a close stream without a complete
block, tails of 64, 126 and 127 with t + g = 127 and 128, whole blocks 127
and 128 idle symbols apart, and the first shape again after a datapath soft
reset. Its registers (``LMS_STEP`` 0x4000) make every edge of the rule
change the LLRs of the block concerned. It runs in the bench run of
``reset_chip``.

==================================  ==============  ==============
block of ``tail_follow``            earlier RTL     run 36 RTL
==================================  ==============  ==============
0 (tail 383, one idle symbol)       127,304 ns      86,324 ns
3 (close stream without a block)    118,610 ns      86,330 ns
5 (tail 126, one idle symbol)       103,432 ns      103,432 ns
12 (block 0's shape, after reset)   127,249 ns      86,328 ns
bursts equal to the model           2 of 15         15 of 15
==================================  ==============  ==============

The earlier RTL ran in a scratch copy of the derivative's sources with the
patch of commit 64de06d. The bench on the new RTL passed all twelve runs,
and its other figures did not change: ``block_cycles`` 3,503 and the
workload run's worst block 103,721 ns (``follow_edge``). The highest-rate
check of the derivative passed 16 of 16 runs at 45 and 55 ns.

First layout
============

Synthesis counted 90,127 cells (89,735 in run 28), and placement started
at 52.1 %. The layout went through with run 28's settings:

=====================  ===================  ===================
stage                  setup WNS, slow      hold WNS, fast
=====================  ===================  ===================
placement              +0.345 ns
clock tree             +0.262 ns            +0.053 ns
global route           -0.028 ns            +0.028 ns
detailed route         -0.066 ns            +0.007 ns
timing ECO             +0.311 ns            +0.007 ns
=====================  ===================  ===================

The global route left no edge short of tracks::

    [INFO GRT-9010] 247 gcell edges exceed the adjusted capacity by 279 tracks; all have free tracks.

Sign-off's clock check failed on one pin in each mode::

    fail slew/func/typ_1p20V_25C: 225.2 ps (at most 150), u_core.u_capture.u_ddr_input.valid_fall$_DFF_NN0_/CLK; 1 of 11275 pins over

The tree had left ``valid_fall``, a falling-edge flop, 318 um from its leaf
inverter, and the timing ECO gave it a copy of that inverter. The copy was
set beside the flop, but the timing repair that follows moves a cell that
overlaps another to the nearest free site, and after decap insertion that
was 457 um away. The run was stopped after the clock check; its slack,
electrical, bench, coverage, mutant and IR checks had passed.

Second layout
=============

Commit 839317f gives the copy its spot before the repair, in the same way
as the resized cells: the nearest spot within the ECO reach where only
decap cells stand. The copy then stood 9 um from the flop and stayed there.
The ECO changed or added 354 cells and routed 926 nets again, with no
router marker and no antenna fault, and left setup at +0.310 ns and hold at
+0.007 ns in the flow's own timing. The grade's timing ECO, which adds no
copy, was run again with the new script and gave the same DEF and GDS
(4b02df9e361e, 44cec028edce).

Sign-off
========

``make signoff-mult3`` ran on commit d98dd7d, whose inputs to the flow and
the sign-off run are those of commit 839317f and the bench of c1165e8::

    PASS  bench        17 of 17 items passed, 291 s
    PASS  clocks       32 of 32 items passed, 2618 s
    PASS  slack        84 of 84 items passed, 2167 s
    PASS  mutants      2 of 2 items passed, 3045 s
    PASS  lvs          25 of 25 items passed, 3085 s
    figures: bench_block_cycles=3503 ... power_mw=77.182 period_ns=7.5 setup_slack_ns=0.1713 hold_slack_ns=0.032096
    SIGNOFF PASS atyrau_fdeq_mult3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================  ==================  ==================
figure                                  run 28              run 36
======================================  ==================  ==================
synthesized cells (sign-off count)      89,702              90,094
start of placement                      51.9 %              52.1 %
setup, slow                             +0.257 ns           +0.171 ns
hold, fast                              +0.038 ns           +0.032 ns
setup / hold with the fill (own)        +0.192 / +0.092 ns  +0.112 / +0.055 ns
``clk`` skew at the slow corner (own)   0.340 ns            0.205 ns
static IR drop, VDD / VSS               0.77 / 0.74 %       0.79 / 0.72 %
power under the workload                76.97 mW            77.18 mW
idle power (own)                        6.2 %               6.1 %
coverage, lines / branches              98.7 / 98.2 %       98.7 / 98.2 %
mutants, all / control                  26 / 16             26 / 18
rtl compare points on random cycles     632 of 36,763       632 of 36,784
======================================  ==================  ==================

The worst setup path is ``u_core.u_bin.ratio_lead[2]`` to
``u_core.u_bin.gain_scale[3]`` in the per-bin unit, and the fill costs it
0.060 ns. The six surviving mutants are those of run 8. The own checks, the
view check (GDS b37157485292, DEF ef2c3eaf9faa) and the worst-path tables
passed. ``runs/signoff.csv`` holds the run's figures.

The test command on a fresh clone of commit d98dd7d ended ``18 passed, 0
failed`` in 19.9 minutes, beside the sign-off run.

The extra-rule DRC (``make drc-extra-mult3``) ran alone afterwards on the
same GDS and passed, 0 violations of 863 rules in 9,873 s, and the tapeout
checklist (``doc/checklist_mult3.rst``) reads 10 met.

Not run
=======

No case stops ``sym_clk`` in a gap, so the 1,664-cycle limit of the close
start is not simulated. The release run of the derivative was not repeated.
