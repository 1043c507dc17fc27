========================================================
Run 31: release 1.0 laid out again with the capture mend
========================================================

Run 31 built release 1.0 from synthesis to the GDS on a copy of the
released RTL with ``mend/rtl.patch`` (commit 9f2f50e before its settings
change), the stream-end rewind of the ring position that the grade and the
derivative already carried. Revision B's ECO then ran on that layout.

Benches
=======

Release 1.0's and revision B's bench checks, run on the mended sources
before the layout, passed every run, ``overwrite`` included::

    PASS  bench        17 of 17 items passed, 204 s
    figures: bench_block_cycles=3315 bench_workload_end_ns=3.73e+05 bench_llr_latency_ns=95718

The run on release 1.0 also failed on the pending row of ``overwrite``,
under which nothing failed any more, so ``signoff/pending`` lost its ten
rows for the two designs.

First layout
============

=====================================  ===============  ===============
figure                                 run 23           run 31
=====================================  ===============  ===============
synthesized cells                      87,214           87,685
start of placement                     51.4 %           51.6 %
placed setup WNS, slow                 not compared     +0.601 ns
scan chains                            2,803 to 2,804   2,803 to 2,804
=====================================  ===============  ===============

The flow's timing after detailed routing left +0.338 ns of setup and
+0.003 ns of hold in the functional mode. Sign-off's slack check
(``--only parasitics,slack``) failed hold on one path in every mode::

    fail hold/scan_shift/typ_1p20V_25C: -0.019745 ns (at least 0), scan_in[2] to u_core.u_bin.u_pipeline.bin_pipe[9][4]$_DFF_P_/SCD; 1 of 23771 endpoints miss
    fail hold/scan_shift/fast_1p32V_m40C: -0.00758 ns (at least 0), scan_in[2] to u_core.u_bin.u_pipeline.bin_pipe[9][4]$_DFF_P_/SCD; 1 of 23771 endpoints miss
    figures: period_ns=7.5 setup_slack_ns=0.20016 hold_slack_ns=-0.019745

It is the path from a scan input into its chain head that the grade's and
the derivative's first layouts missed in runs 28 and 29. The released layout
had passed it by chance (+0.096 ns in run 23).

Fix
===

Commit 9f2f50e moves the grade's delay cells before the scan chain heads,
against 0.40 ns, into the common settings (``port_hold_starts``,
``port_hold_margin``), and the grade's settings no longer set them. The
derivative keeps its own 0.50 ns. Since the common settings are an input of
every stage, the grade and the derivative were built again from synthesis
with this commit, and they came to the same final DEF and GDS:

==============  ============  ============
design          DEF           GDS
==============  ============  ============
150 MHz grade   2947cd3162fb  1710a0891c2b
derivative      9d1cc46da520  cff3c2037b2c
==============  ============  ============

Their sign-off runs 29 and 28 therefore stand for this commit. The second
layout of release 1.0, with the delay cells, is run 32.
