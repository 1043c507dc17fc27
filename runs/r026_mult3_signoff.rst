=====================================================
Run 26: the derivative's sign-off, extra DRC, release
=====================================================

Run 26 is ``make signoff-mult3`` on run 25's build, at commit 7a46e97, with
the derivative's final bench patch (the run ``reset_capture_accepted``
joined to ``reset_capture``). The layout stages were up to date and did not
run again. The call ran the own checks, the whole sign-off run with
``--record``, the view check, the fill timing and the worst-path tables, and
ended with exit 0 after 68 minutes:

======================================  ========
step                                    starts
======================================  ========
own checks                              00:38
whole sign-off run                      00:43
view check                              01:35
fill timing                             01:37
worst-path tables                       01:44
======================================  ========

Sign-off
========

::

    PASS  bench        17 of 17 items passed, 123 s
    PASS  ir           2 of 2 items passed, 2411 s
    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  rtl          7 of 7 items passed, 2263 s
            note: not a full proof: 634 of 36691 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3097 s
    figures: bench_block_cycles=3503 bench_llr_latency_ns=94057 synth_cells=89564 ... power_mw=77.892
             period_ns=7.5 setup_slack_ns=0.31055 hold_slack_ns=0.10187 ...
    SIGNOFF PASS atyrau_fdeq_mult3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==========================================================
item                          figure
============================  ==========================================================
setup, slow corner            +0.311 ns (``u_core.u_bin`` multiplier paths)
hold, fast corner             +0.102 ns
static IR drop, three passes  VDD 9.28 mV (0.77 %), VSS 9.08 mV (0.76 %), limit 1.6 %
power under the workload      77.89 mW (``test=workload,passes=3``), typical corner
coverage                      98.81 % of lines, 98.21 % of branches
mutants                       26 of 30 (86.7 %), 17 of 20 in control (85 %), one proved
                              equivalent
============================  ==========================================================

The IR drop is the first analysed figure at the three-pass workload. The
hand-off reports' bound for it had been 1.04 % on VDD (section Three
passes). The power and drop rest on the typical corner, so they are
estimates.

Seven mutants survive, the six of release 1.0 and mutant 92
(``bin_unit.sv`` line 139, ``starting`` inverted as the condition of the
branch that loads ``u_core.u_bin.first``). The same draw catches mutant 92
in release 1.0, revision B and the grade, in their run ``reset_datapath`` at
two passes. A scratch test with a datapath soft reset 96 us into the
workload stream catches it at three passes, so it is not equivalent, but the
derivative's bench patch holds only the identifier and the added case, so
the test is not in the bench. It stays open in the README (verification and
own checks, section Surviving mutants).

After the run
=============

- view check: PASS, the 15 views, LEF, Liberty, SPEF, SDC, exceptions,
  chains and the GDS (21a9e804a024) that the sign-off run judged
- fill timing: PASS, setup +0.230 ns at the slow corner and hold +0.107 ns
  at the fast corner with the fill
- worst paths: 50 setup paths, 30 of them in the per-bin unit (+0.311 ns)
  and 5 in the engine (+0.370 ns)
- own checks: every one passed again, with run 25's figures

The kit's extra DRC rules (``make drc-extra-mult3``, ``-j 8``) ran on run
25's GDS from 23:15 to 00:38, with no sign-off run beside it::

    PASS  drc          3 of 3 items passed, 4787 s

The tapeout checklist (``make doc-checklist-mult3 CHECKLIST_RUN=26
EXTRA_DRC_RUN=25``) has 10 items met.

The release run (``make signoff-release SIGNOFF_RELEASE_NAMES=atyrau_fdeq_mult3``)
on the same build ended::

    SIGNOFF PASS atyrau_fdeq_mult3: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 49 minutes, from 01:57 to 02:46, and its record item held the
figures to those that the whole run had written to ``runs/signoff.csv``.

Rebuilds
========

Fresh clones built release 1.0, revision B and the grade to the GDS on
commit 4908eae and again on commit 7a46e97, which moved the timing ECO rule
into the Makefile and gave the removal margin a setting of its own. Both
came to the released final DEF and GDS of all three (a57fe417b229 and
2a5a5b0e3acc, 98ffba21541d and 9e66ac214623, 2fee0d0710f0 and
b24f7d067fdd). The clone of 7a46e97 also rebuilt the derivative to run 25's
DEF and GDS (931bebf2b57a and 21a9e804a024).

Not run
=======

One call of ``make signoff`` that builds and signs off all four designs from
a clean checkout, and ``make signoff-release`` for all four on its build,
were not run. The released designs' sign-off runs stand from run 23.
