==========================================================
Run 11: one uninterrupted call for both revisions, release
==========================================================

Run 11 is one call of ``make signoff`` on a fresh clone of commit 1908e38
with an empty build folder. It built release 1.0 from synthesis to its GDS
and hand-off folder, ran its own checks and its whole sign-off run, its view
check, fill timing and worst-path tables, and then revision B's part: the
patched sources and their synthesis, the ECO stage on release 1.0's routed
database, the ECO's GDS and mask table, its hand-off folder, own checks,
whole sign-off run, view check and fill timing. The call ended with exit 0
after 2 hours 1 minute (18:44:27 to 20:45:59). Nothing that the call runs
changed between commit 1908e38 and the release commit: the later commits
touch the tapeout checklist's generator and its test, the generated
checklists and the documents.

The two release runs (``signoff run ... --release``) then ran one after the
other on the same build.

Two attempts came first. The first, on commit 05e2078, was stopped by hand
after 20 minutes, to start again on commit 7ae40c4, which adds ``make
drc-extra-eco1``. The second, on commit 7ae40c4, was killed at 18:15 by the
kernel for want of memory, in the middle of release 1.0's sign-off run,
because the extra-rule DRC of revision B (``make drc-extra-eco1`` on run
10's build, 13 GB for its KLayout process and 4 GB for the sign-off command)
was running beside it. That DRC was then ended, after about 53 minutes, and
run 11 started again alone. The extra rules have still not run on revision
B's GDS.

Verdicts
========

From the call::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

From the release runs, release 1.0's (20:48 to 21:33) and then revision B's
(21:33 to 22:33), each with ``-j 8`` and its own ``--out`` folder::

    SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS atyrau_fdeq_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each release run's record item passed 18 of 18, holding the figures to
``runs/signoff.csv``. Revision B's frozen check passed 8 of 8 and its goals
8 of 8 again.

Release 1.0 rebuilt to the same final DEF and GDS as runs 9 and 10
(SHA-256 a57fe417b229 and 2a5a5b0e3acc), and revision B's ECO stage to the
same DEF and GDS as run 10 (98ffba21541d and 9e66ac214623). Each whole run
wrote its figures to ``runs/signoff.csv``, which did not change. Every
figure of both reports equals run 10's but the RTL simulation's run time.

Revision B's frozen check (8 of 8) found no change to the base layers, pins,
pin order, outline, TopMetal1, TopMetal2, TopVia1 and TopVia2. Its goals
(8 of 8) read 0 cells added, removed, moved or resized and 26 nets
rerouted. Its mask table again found twelve layers changed on eight masks,
Via1 and Metal2 to Metal5 with the vias between them.

Stage times
===========

=========================================  ==========  ==========
stage                                      start       time
=========================================  ==========  ==========
release 1.0: synthesis to placement        18:44:28    46 s
release 1.0: clock tree to GDS             18:45:14    3 min 51 s
release 1.0: hand-off folder               18:49:05    35 s
release 1.0: own checks                    18:49:40    4 min 7 s
release 1.0: whole sign-off run            18:53:47    38 min 13 s
release 1.0: view check                    19:32:00    1 min 54 s
release 1.0: timing with the metal fill    19:33:54    7 min 21 s
release 1.0: worst-path tables             19:41:15    1 min 6 s
revision B: patched sources, synthesis     19:42:21    16 s
revision B: ECO stage                      19:42:37    9 s
revision B: GDS and mask table             19:42:46    3 min 56 s
revision B: hand-off folder                19:46:42    39 s
revision B: own checks                     19:47:21    4 min 35 s
revision B: whole sign-off run             19:51:56    44 min 4 s
revision B: view check                     20:36:00    2 min 15 s
revision B: timing with the metal fill     20:38:15    7 min 44 s
=========================================  ==========  ==========

Own checks
==========

Every own check of both revisions passed in the call.

======================  ==========================================  ==========================================
check                   release 1.0                                 revision B
======================  ==========================================  ==========================================
spares                  81 groups of 14, 0 cells used               81 groups of 14, 9 cells of group 57 used
decap                   149,263 cells, no free run of 4 sites       the same cells
clocks                  ``clk`` skew 0.25 ns over the domain,       the same; branch ``u_pad_n03`` has 621
                        insertion 2.40 to 2.64 ns (slow corner)     sinks with the new flop
scan shift              2,803, 2,804, 2,803, 2,803 flops            2,803, 2,804, 2,804, 2,803 flops
four states             9 outputs known during and after reset      the same
memory test             11 of 11 in 2,827.7 cycles; fault run:      the same
                        ``u_bank2`` alone (MBIST_FAIL 0x0010)
idle power              4.358 mW against 61.623 mW, 7.1 %           4.363 mW against 61.628 mW, 7.1 %
views                   PASS, 104,088 signal nets in the SPEF       PASS, 104,096, one net of one pin not
                                                                    required
fill timing             setup +0.104 ns slow, hold +0.110 ns fast   the same
======================  ==========================================  ==========================================

Idle power rests on the typical corner and a simulation without cell
delays, so it is an estimate. The worst-path tables of release 1.0 read
setup +0.132359 ns at the slow corner and hold +0.096142 ns at the fast
corner, the sign-off run's figures.

After the call, the tapeout checklists of both revisions were made from its
build (``make doc-checklist`` and ``make doc-checklist-eco1`` with
``CHECKLIST_RUN=11``), with the new own seal-ring check: on each GDS, one
closed ring on each of its 18 layers, 25.0 to 34.2 um inside the die edge,
and the die boundary on EdgeSeal. Release 1.0's table takes run 9's
extra-rule DRC, whose report judged the same GDS (the table's generator
compares the SHA-256), and reads 10 met. Revision B's reads 9 met, and its
extra rules not yet run.

CI's test command on a fresh clone of commit 1908e38, beside the call,
ended ``11 passed, 0 failed`` in 14 minutes.

Revision B's extra-rule DRC
===========================

The kit's extra DRC rules ran on revision B's GDS later, alone on the
machine, on a build of commit 11f85f8 made from an empty folder (``make
gds-eco1``, then ``make drc-extra-eco1``), which gave revision B's released
GDS again (SHA-256 9e66ac214623). The run took 9,756 s (2 h 43 min) with two
threads and ended::

    PASS  drc          3 of 3 items passed, 9756 s
        note: not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck ran 863 KLayout rules with density and found no violation, as on
release 1.0's GDS in run 9, and the 841 markers where a bond pad meets its
pad cell lie inside the kit's black boxes, as there.
