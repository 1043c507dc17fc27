=================================================================
Run 35: the window check to F0's last ring read, the highest rate
=================================================================

Run 35 changed the capture's window assertions (commit 546d9ea), added the
highest-rate check (commits 15d0cdc to 23d6708), and ran ``make signoff``
for all four designs, started on commit 546d9ea. The later commits of the
run add the check and documents and change no input of the flow or of the
sign-off runs.

Cause
=====

``window_kept`` held each window from its block's acceptance until F0 ended
(``f0_done``). F0 reads the window in its first stage alone, as 128 granted
ring reads, so a block that is accepted just before its drop deadline needs
its window for F0's wait and first stage only. With the whole F0 in place of
the first stage, the shortest symbol period at which the assertion held for
such a block was 82.7 ns with two multipliers and 73.5 ns for the grade,
longer than the period at which blocks start to be dropped, so no overrun
run could both drop blocks and keep to it. Found by reading the assertion
against the derivation of the highest rate.

Change
======

``mend/rtl.patch`` (every design): ``cap_framing`` takes the ring read
grant (new input ``ring_rd_gnt`` from ``sym_capture``), counts F0's granted
reads of the oldest accepted window, and ``window_kept`` stops checking that
window after 128 of them. ``window_reads_counted`` (every granted ring read is
one of the 128 of the oldest accepted window) and ``window_read_whole`` (F0
ends only after all 128) tie the count to F0. ``mult3/rtl.patch`` was made
again against the new revision B copy; only its hunk offsets changed.

The change is assertions and registers that only they read. Synthesis of
the new sources gave the same netlists, byte for byte:

==========================  ================
design                      ``synth.v``
==========================  ================
release 1.0                 9c807e870dd9
revision B                  62ad4b3ef48b
grade                       17523b84a03f
derivative                  34877a6113f3
==========================  ================

Every later stage kept its key, and the final DEF and GDS are those of
runs 32, 34 and 28.

The highest-rate check
======================

``make check-high-rate`` (``checks/overrun.mk``, commit fa7797f, targets
renamed in 23d6708) generates eight cases, ``streams_1`` to ``streams_8``,
each five streams of two to four whole blocks with 1 to 200 idle symbols
after each, and plays each through the RTL in the bench run
``overrun_streams``, which ``checks/overrun_streams_tb.patch`` adds to a
copy of each design's bench. The simulator runs with registers from 0. The
judge (``checks/overrun_streams.py``) passes a run when no assertion fails,
the bench counts every complete block read out or dropped, and every burst
equals the reference model's output for one block, in stream order, with
the blocks between matches taken as dropped and their number equal to
``DROP_CNT``.

::

    high-rate release: PASS, 16 of 16 runs pass (clk 7.5 ns, 2 passes)
    high-rate revision-b: PASS, 8 of 8 runs pass (clk 7.5 ns, 2 passes)
    high-rate grade: PASS, 16 of 16 runs pass (clk 6.666 ns, 2 passes)
    high-rate derivative: PASS, 16 of 16 runs pass (clk 7.5 ns, 3 passes)

==============  ========  ==============  ==================
design          period    bursts matched  blocks dropped and
                                          counted
==============  ========  ==============  ==================
release 1.0     51.9 ns   101             23
release 1.0     55 ns     108             16
revision B      51.9 ns   101             23
grade           46.1 ns   100             24
grade           48.88 ns  108             16
derivative      45 ns     71              53
derivative      55 ns     85              39
==============  ========  ==============  ==================

``make check-high-rate-tests`` held the judge to ten bad inputs made from
the model's own bursts; each ended as expected. The whole check took two
minutes with four jobs.

Bad inputs of the design, from the same script on scratch copies of the
sources (``checks/overrun_streams.py run`` with a design file naming the
copy):

- Revision B's sources with ``window_kept`` as before, at 51.9 ns: 2 of 8
  runs failed on it (the simulator's assertion failure at
  ``cap_framing.sv:439``, exit status 1; Tools, section RTL runs
  of the bench, quotes the message); the other six passed.
- The grade's sources with ``window_kept`` as before: 3 of 8 runs failed on
  it at 46.1 ns and 2 of 8 at 48.88 ns, the grade's overrun period.
- Release 1.0's ``rtl/`` without the capture mend and with the new window
  check, bench test ``overwrite``: the new ``window_kept`` fails at
  ``cap_framing.sv:429`` in the simulator (exit status 1), and in the
  sign-off command's bench (``--only bench`` on a scratch design file):
  ``Assertion failed in ...g_window_check[0].window_kept``. The new form
  still catches the overwrite of design review row 32.
- Release 1.0 with a drop deadline of 896 positions in place of 768 (a
  scratch edit of ``DROP_CHUNKS``), in the bench's ``overrun`` run on four
  of the cases at 52 and 56 ns (a scratch copy of the bench that takes the
  case from a plusarg): 5 of 8 runs failed, each on ``single_ready``.

Release 1.0's sources at symbol periods beyond the stated bound, with the
same script and cases (``--periods 30 36 40 44``): 32 of 32 runs passed,
with 66, 75, 82 and 89 bursts matched and 58, 49, 42 and 35 blocks dropped.
The bound of the specification is a worst case of F0's wait and first
stage; at 44 ns and below the I and Q inputs keep less than the 4.5 ns of
setup that the capture flops need, so no rate above the bound is stated.

Sign-off
========

``make signoff``, started at 22:41 on commit 546d9ea, ended at 03:11 with
exit status 0. The flow stages kept their keys and were not redone; the
hand-off views, own checks, whole sign-off runs, view checks, fill timing
and worst-path tables ran for each design::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_mult3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==============  ==============  ==============  ==============
figure                          release 1.0     revision B      grade           derivative
==============================  ==============  ==============  ==============  ==============
setup, slow                     +0.148 ns       +0.148 ns       +0.151 ns       +0.257 ns
hold, fast                      +0.064 ns       +0.064 ns       +0.049 ns       +0.038 ns
coverage, lines / branches      98.5 / 97.8 %   98.8 / 98.1 %   98.9 / 98.2 %   98.7 / 98.2 %
mutants, all / control          26/30, 18/20    26/30, 18/20    27/30, 18/20    26/30, 18/20
rtl check, random-cycle points  556 of 36,601   555 of 36,604   398 of 36,748   632 of 36,763
IR drop, estimate               0.68 %          0.68 %          0.73 %          0.77 %
power, estimate                 65.8 mW         65.8 mW         71.4 mW         77.0 mW
final DEF                       1599cd729098    ba0d14c33338    4b02df9e361e    9d1cc46da520
final GDS                       17d2ec2a169b    0159081f3e71    44cec028edce    cff3c2037b2c
==============================  ==============  ==============  ==============  ==============

Each figure equals that of the design's last whole run (runs 32, 34 and
28), except the random-cycle points of the rtl check (559, 397 and 633
before) and the grade's branch coverage (98.1 % before), and
``runs/signoff.csv`` did not change. The survivors are those of runs 32,
34 and 33. Every own check passed, among them idle power 6.6, 6.6, 7.4 and
6.2 % and the memory test with its planted fault; the four view checks,
fill timings and worst-path tables passed. The four tapeout checklists were
made again from this run (``make doc-checklist*`` with ``CHECKLIST_RUN=35``);
the derivative's had named run 9 in its run column, wrongly, and now names
run 35.

The test command on a fresh clone of commit 59bd475, which runs the
highest-rate check in its bench lane, ended ``18 passed, 0 failed`` in 15.5
minutes.

Extra-rule DRC
==============

After ``make signoff``, ``make drc-extra`` on release 1.0's GDS
(17d2ec2a169b), with four threads: PASS, 0 violations of 863 rules, 5,484
s. Release 1.0's tapeout checklist was made again with it and reads 10 met.
Revision B's, started beside it, was stopped by hand after 25 minutes when
the two runs held 41 of the machine's 47 GB; it gave no verdict. The extra
rules have not run on revision B's, the grade's or the derivative's GDS of
this checkout.
