===============================================
Run 23: one call for all three, release 1.2
===============================================

Run 23 is one uninterrupted call of ``make signoff`` on a fresh clone of
commit c22babe (the grade's fill fix of run 22) on a new machine, with an
empty build folder, from 14:25 to 18:03 (218 minutes, the Makefile's thread
counts: 4, and 8 for routing and sign-off). It built and signed off release
1.0, revision B and the 150 MHz grade in turn and ended with exit 0.

Verdicts
========

From the call::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  =================  =================  ===================
step                               release 1.0        revision B         150 MHz grade
=================================  =================  =================  ===================
final DEF, SHA-256                 a57fe417b229       98ffba21541d       2fee0d0710f0
GDS, SHA-256                       2a5a5b0e3acc       9e66ac214623       b24f7d067fdd
own checks                         pass               pass               pass
whole sign-off run                 SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
view check                         PASS               PASS               PASS
fill timing, setup slow            +0.104 ns          +0.104 ns          +0.052 ns
fill timing, hold fast             +0.110 ns          +0.110 ns          +0.062 ns
start of the design's steps        14:25              15:47              16:53
start of its sign-off run          14:34              15:58              17:06
sign-off run, minutes              60                 46                 46
=================================  =================  =================  ===================

Release 1.0 and revision B rebuilt to their released DEF and GDS, and the
grade to run 22's. ``runs/signoff.csv`` was written again by each run's
``--record`` and did not change, so every figure equals run 21's (release
1.0 and revision B: run 11's). The flow from an empty folder to the GDS and
the hand-off folder took 5 to 8 minutes a design; the sign-off runs took
most of the call. Release 1.0's sign-off run took 60 minutes because the
extra-rule DRC of the grade ran beside it (below); the other two ran alone.

The grade's figures
===================

Own checks (``make own-checks-150`` inside the call):

============================  ===============================================================
check                         result
============================  ===============================================================
scan shift                    PASS, chains of 2,816, 2,815, 2,816 and 2,815 flops
four-state reset              PASS, no output unknown in any of 4,012 samples
MBIST                         PASS, 11 of 11 macros, 2,827.4 cycles (18.85 us at 6.666 ns),
                              ``MBIST_STATUS`` 0x0002
MBIST with a stuck bit        PASS, ``u_bank2`` alone fails (``MBIST_FAIL`` 0x0010)
idle power at 150 MHz         PASS, 4.876 mW against 61.597 mW under load, 7.9 % (typical
                              corner, an estimate)
spares                        PASS, 1,134 cells in 81 groups, none used
decap                         PASS, 145,278 decap cells
clocks                        PASS, 140 of 140: register skew 0.225 ns in the worst branch
                              (per-bin, 2.233 to 2.458 ns) and 0.293 ns over ``clk`` (limit
                              0.30 ns), insertion 2.46 ns (limit 3.0 ns); macro leads 0.477
                              to 0.642 ns slow (window 0.3 to 0.7 ns), 0.195 to 0.277 ns
                              fast (window 0.1 to 0.7 ns)
============================  ===============================================================

Whole sign-off run: setup +0.074 ns at the slow corner (``func`` and
``mbist``), hold +0.064 ns at the fast corner, static drop VDD 8.69 mV
(0.72 %) and VSS 8.42 mV (0.70 %) with a limit of 1.6 %, 69.58 mW under the
workload (typical corner), 98.9 % of lines and 98.1 % of branches, 27 of 30
and 18 of 20 mutants caught. Its rtl check passed with a note that 397 of
36,748 compare points (``u_core.u_bin.ratio_full`` and others) rest on
20,000 random cycles rather than a proof.

Worst paths (``make worst-paths`` with the grade's settings): of the 50 worst
setup paths, 39 end in the per-bin unit (36 multiplier, from
``gain_scale[3]`` to ``unbiased_re/im`` first) and 9 in the engine's
crossbar; of the 20 worst hold paths, the worst is +0.064 ns in the SISO
decoder and 16 end at scan data pins.

Macro reads (``make macro-reads-150`` on the call's sign-off run):

=========  ===================  ===================
macro      read setup, slow     input hold, fast
=========  ===================  ===================
u_chan     +1.002 ns            +0.199 ns
u_spec0    +0.622 ns            +0.217 ns
u_spec1    +0.894 ns            +0.166 ns
u_cap0     +0.717 ns            +0.172 ns
u_cap1     +0.730 ns            +0.159 ns
u_bank0    +0.906 ns            +0.172 ns
u_bank1    +0.896 ns            +0.195 ns
u_bank2    +0.944 ns            +0.159 ns
u_bank3    +0.938 ns            +0.117 ns
u_soft0    +1.143 ns            +0.178 ns
u_soft1    +1.111 ns            +0.159 ns
=========  ===================  ===================

These are run 20's figures to the picosecond.

The grade's fill timing (``make fill-timing`` with the grade's settings)::

    mode          check           sign-off     again  with fill    change  ends below 0
    func          setup slow        +0.074    +0.074     +0.052    -0.023             0
    func          hold fast         +0.064    +0.064     +0.062    -0.002             0
    func          setup fast        +3.688    +3.688     +3.680    -0.008             0
    func          hold slow         +0.313    +0.313     +0.280    -0.033             0
    mbist         setup slow        +0.074    +0.074     +0.052    -0.023             0
    mbist         hold fast         +0.064    +0.064     +0.062    -0.002             0

Extra-rule DRC beside the call: a failure
=========================================

``make drc-extra-150 DRC_EXTRA_THREADS=2`` was started in a second build of
the same commit at 14:27, beside the call, to save time. It built the same
GDS (b24f7d067fdd) and passed the density, well, front-end and back-end
parts, but the kernel ended its KLayout run of the extra deck after 110
minutes (``klayout exited with -9``, 13.8 GB resident, out of memory at
16:29 with the sign-off runs' 20 to 30 GB beside it), so the run ended
``ERROR drc`` and gave no verdict. The extra deck is one flat KLayout run on
one core whatever the job count. It runs alone below.

Release runs
============

``make signoff-release`` on run 23's build, one design at a time, with
nothing else running, after pulling the checkout forward to commit 3843329
(documents and the target itself; no input of the flow or of a check
changed, and ``runs/signoff.csv`` was unchanged):

=================  ============  =======  =================================================================
design             start         minutes  verdict
=================  ============  =======  =================================================================
150 MHz grade      18:03         42       ``SIGNOFF PASS atyrau_fdeq_150: 30 passed; not applicable:
                                          frozen, rebuilt, levels, faults``
release 1.0        20:08         44       ``SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable:
                                          frozen, rebuilt, levels, faults``
revision B         20:53         42       ``SIGNOFF PASS atyrau_fdeq_eco1: 31 passed; not applicable:
                                          rebuilt, levels, faults``
=================  ============  =======  =================================================================

The record item passed 18 of 18 in each: the figures equal those in
``runs/signoff.csv``. The extra-rule DRC (below) ran between the grade's
release run and release 1.0's.

Extra-rule DRC without a sign-off run beside it
===============================================

``make drc-extra-150 DRC_EXTRA_THREADS=8`` on run 23's build, with no
sign-off run beside it, from 18:45 to 20:08 (4,958 s), on the grade's final GDS b24f7d067fdd::

    PASS  drc          3 of 3 items passed, 4958 s

The deck item ran 863 KLayout rules with density and found no violation; the
841 markers inside black boxes, where a bond pad meets its pad cell, are not
counted, as in runs 9, 11 and 20. The machine had at most 29 GB in use,
with the test command running beside the DRC for 22 minutes (14 passed, 0
failed, on a fresh clone of commit cd25474). The grade's tapeout checklist was then generated from run 23 (``make doc-checklist-150
CHECKLIST_RUN=23``): ``checklist: PASS, 10 met, 0 failed, 0 not run or not
checked``.

Release 1.2
===========

Release 1.2 is tag ``v1.2``: the 150 MHz grade signed off beside release 1.0
and revision B, with run 23's one call and the three release runs above on
its build, and the hand-off folders of all three.
