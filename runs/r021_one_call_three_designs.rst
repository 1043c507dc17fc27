=====================================================
Run 21: one call for all three designs, and the fill
=====================================================

Run 21 is one call of ``make signoff`` on a fresh clone of commit 68b0523
(run 20's flow) with an empty build folder, from 07:10 to 10:22. It built and
signed off release 1.0, revision B and the 150 MHz grade in turn, and then
stopped with exit 2 in the grade's fill timing, its last step but one: the
grade's worst paths were not written.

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
GDS, SHA-256                       2a5a5b0e3acc       9e66ac214623       06e35ddbeb6f
own checks                         pass               pass               pass
whole sign-off run                 SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
view check                         PASS               PASS               PASS
fill timing                        PASS, setup        PASS, setup        FAIL, setup
                                   +0.104 ns, hold    +0.104 ns, hold    -0.008 ns slow,
                                   +0.110 ns          +0.110 ns          hold +0.061 ns
start of the step (clock)          07:10              08:11              09:16
=================================  =================  =================  ===================

Release 1.0 and revision B rebuilt to their released DEF and GDS, and their
figures in ``runs/signoff.csv`` did not change. The grade rebuilt to run 20's
DEF and GDS, and its own checks gave run 20's figures (record of run 20). Its
whole sign-off run gave setup +0.074 ns at the slow corner, hold +0.064 ns at
the fast corner, a static drop of 8.69 mV (0.72 %), 69.58 mW under the
workload at the typical corner, 98.9 % of lines and 98.1 % of branches, and
27 of 30 and 18 of 20 mutants caught; it wrote the grade's figures into
``runs/signoff.csv``.

Revision B's tapeout checklist was generated again on this build (``make
doc-checklist-eco1 CHECKLIST_RUN=21 EXTRA_DRC_RUN=11``), with the extra-rule
DRC of its released GDS copied in from the earlier build: 10 met.

The grade's fill timing
=======================

The fill costs the grade 0.083 ns of setup at the slow corner, against 0.020
ns in run 19::

    mode          check           sign-off     again  with fill    change  ends below 0
    func          setup slow        +0.074    +0.074     -0.008    -0.083             3
    func          hold fast         +0.064    +0.064     +0.061    -0.003             0
    mbist         setup slow        +0.074    +0.074     -0.008    -0.083             3

The three endpoints below 0 are ``z_out[1]``, ``z_out[3]`` and ``z_out[0]``
of the per-bin pipeline, each from ``unbiased_re[0]``: +0.305 to +0.312 ns in
sign-off and 0.31 ns less with the fill. The fill keeps clear of the nets of
each endpoint's worst path within 0.7 ns as the flow times it, on nominal
wires. The flow times ``z_out[1]`` worst from ``error_pipe[9][19]``
(+0.422 ns) and the path from ``unbiased_re[0]`` at +0.596 ns, behind five
others, while sign-off, with the slow corner's maximum RC, times that path
worst at +0.305 ns; three of its nets with the most added capacitance
(``_064185_`` +4.2 fF, ``_069641_`` +3.0 fF, ``_060780_`` +1.5 fF) were not on the
fill's list. Taking the 4, 16, 64 or 256 worst paths to each endpoint puts
5,808, 7,204, 9,240 or 11,906 nets on the list (4,876 with one), and from
4 paths on two of those three nets.

Fix, for the grade alone (``fill_net_paths`` in its settings; release 1.0 and
revision B keep one path): the 16 worst paths to each endpoint.

Run 22 (commit c22babe) rebuilt the grade's GDS on run 21's build with this
fix. The list then holds 7,204 nets on 12,246 paths, and ``make fill-timing``
with the grade's settings, against run 21's sign-off run, passed::

    mode          check           sign-off     again  with fill    change  ends below 0
    func          setup slow        +0.074    +0.074     +0.052    -0.023             0
    func          hold fast         +0.064    +0.064     +0.062    -0.002             0
    mbist         setup slow        +0.074    +0.074     +0.052    -0.023             0
    mbist         hold fast         +0.064    +0.064     +0.062    -0.002             0

The routed layout is run 21's (final DEF 2fee0d0710f0), and the GDS changes
in its fill alone (b24f7d067fdd). The paths from ``unbiased_re[0]`` to
``z_out`` still lose 0.23 ns to the fill, the most of any path, and keep
+0.076 ns or more with it: a weakness of the grade's layout, whose wires on
these paths feel capacitance more than any other.

On the same build, a whole sign-off run of the grade after the fill fix
(``signoff run signoff/atyrau_fdeq_150.toml -j 8 --record``) ended::

    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with run 21's figures: setup +0.074 ns slow, hold +0.064 ns fast, 8.69 mV
(0.72 %), 69.58 mW, 98.9 % of lines and 98.1 % of branches, 27 of 30 and
18 of 20 mutants caught. The kit's extra DRC rules were started on the GDS
b24f7d067fdd, but the machine was replaced before they ended, with the
build folder: no verdict was seen, and run 23 builds everything again.
