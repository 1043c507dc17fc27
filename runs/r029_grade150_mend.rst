=======================================
Run 29: the 150 MHz grade with its mend
=======================================

Run 29 built the grade's sources with the capture mend (commit e203e3e,
``grade150/rtl.patch``: the ring positions given back at a stream end) from
synthesis to the GDS with the settings of run 23, and signed it off.

=====================================  ===============  ===============
figure                                 run 23           run 29
=====================================  ===============  ===============
synthesized cells                      91,705           91,749
start of placement                     52.6 %           52.5 %
placed setup WNS, slow                 +0.332 ns        +0.308 ns
scan chains                            2,815 to 2,816   2,815 to 2,816
=====================================  ===============  ===============

First layout
============

The timing ECO left +0.171 ns of setup and +0.014 ns of hold in the flow's
timing. Sign-off's slack check failed the hold of one path in every mode,
at the typical and fast corners::

    fail hold/func/fast_1p32V_m40C: -0.05074 ns (at least 0), scan_in[2] to u_core.u_formatter.fetch_position[5]$_DFF_PN0_/SCD; 1 of 23708 endpoints miss
    fail hold/scan_shift/typ_1p20V_25C: -0.046276 ns (at least 0), scan_in[2] to u_core.u_formatter.fetch_position[5]$_DFF_PN0_/SCD; 1 of 23866 endpoints miss

It is the same kind of path as the derivative's in run 28, and the run was
stopped after the slack check. A rebuild of this layout after the
derivative's settings had changed (commit a5d7f1a, which named no port for
the grade) gave the same hand-off files.

Second layout
=============

Commit 1defdba gives the paths from ``scan_in`` delay cells before their
chain heads against 0.40 ns in the test-mode repair (``port_hold_margin``),
with the grade's removal margin left at 0.15 ns. The scan capture mode's
repair placed 327 delay cells. The timing ECO then left +0.263 ns of setup
and +0.089 ns of hold in the flow's timing, and sign-off's slack and
electrical checks passed::

    PASS  electrical   37 of 37 items passed, 456 s
    PASS  slack        84 of 84 items passed, 457 s
    figures: period_ns=6.666 setup_slack_ns=0.14607 hold_slack_ns=0.027278

The grade's own clock check failed on the register skew of the ``clk``
domain at the slow corner::

    FAIL  slow clk domain: skew 0.324 ns over 10754 sinks, limit 0.30 ns

The latest registers are the read registers of ``u_core.u_bin.u_spec1`` on
``clkbuf_leaf_354__000667_`` (2.978 ns), within 60 um of their leaf and
with a clock slew of 0.084 ns, so the ECO's copy of a leaf driver does not
apply to them. The earliest are on the pad's own branch (2.654 ns). In run
23 the same skew was 0.293 ns.

The whole sign-off run on this layout (commit 1defdba) passed::

    PASS  slack        84 of 84 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 2741 s
    PASS  drc          3 of 3 items passed, 3665 s
    PASS  lvs          25 of 25 items passed, 3951 s
    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===============  ===============
figure                             run 23           run 29
=================================  ===============  ===============
setup, slow, 6.666 ns              +0.074 ns        +0.146 ns
hold, fast                         +0.064 ns        +0.027 ns
power under the workload           69.58 mW         71.41 mW
static IR drop, VDD                0.72 %           0.73 %
coverage, lines / branches         98.9 / 98.1 %    98.9 / 98.1 %
mutants, all / control             27 / 18          27 / 18
rtl check, random compare points   397 of 36,748    397 of 36,748
``bench_llr_latency_ns``           89,691 ns        89,691 ns
final GDS                          b24f7d067fdd     1710a0891c2b
=================================  ===============  ===============

The power now covers the workload alone (``[power] to_ns``), where run 23
took the whole workload run. The worst block over every case of the bench
is 89,711 ns (``sync_mid``). The view check passed. Every own check but the
clock check passed: the memory test and its fault run, scan chains of 2,815
and 2,816, four states, idle power 7.4 %, spares, decap and floorplan.

A trial of the timing ECO that gave clock leaves more than 0.28 ns late a
larger buffer counted the clock gates' latches among the registers, so it
measured every leaf against their early clock pins and upsized 1,528
leaves. It was dropped, and the grade was built again from the tree with
commit 1defdba's settings. The one late leaf, ``clkbuf_leaf_354__000667_``,
had no room for ``sg13g2_buf_8`` within the ECO's reach of 20 um in that
trial either. The clock skew of the grade stays open.
