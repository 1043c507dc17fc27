=======================================================
Run 9: one-call sign-off, fill in the timing, release
=======================================================

A fresh clone of commit 1c6f89e with an empty build folder, and one call of
``make signoff`` with the thread counts of the Makefile (4, and 8 for routing
and the sign-off run). The call built the chip from synthesis to the GDS,
wrote the hand-off folder, ran the project's own checks and the whole
sign-off run with ``--record``, then the view check, the timing with the
metal fill and the worst-path tables. On the same build,
``signoff run signoff/atyrau_fdeq.toml --release`` and ``make drc-extra``
(the sign-off DRC with the kit's extra rules) ran afterwards.

Against run 8 the routed layout is unchanged: the final DEF has the same
SHA-256 (a57fe417b229) as that of a trial of the same call at commit a02edc4,
whose flow, own checks and sign-off run also passed. The GDS differs in its
fill, which now keeps clear of the nets of the near-critical setup paths
(commit 1c6f89e), and in its headers, which carry no dates. Two builds of
the GDS from the same DEF gave the same SHA-256 (2a5a5b0e3acc).

The trial call at a02edc4 passed in 67 minutes. On its build, the release
run and the hand-off and view check of commit d5e4474 passed too. The trial
showed two gaps that this run closes. The view
check holds the GDS to the sign-off run's report, so ``make signoff`` now
runs it after the sign-off run, with the hand-off folder built before the
own checks (commit c269ae1). The fill timing, run on the trial's build,
failed at -0.052 ns (section Timing with fill), which led to the keep-out of
commit 1c6f89e, and ``make signoff`` now ends with it and the worst-path
tables.

Stages
======

Times are from the ``step`` lines of the call and the build's file times.

================================================  ==========  ==========
stage                                             start       time
================================================  ==========  ==========
synthesis                                         05:19:59    14 s
floorplan, scan swap, power grid, placement       05:20:13    22 s
clock tree                                        05:20:35    22 s
global route                                      05:20:57    20 s
detailed route, final                             05:21:17    13 s
GDS: fill nets, seal ring, fill                   05:21:30    2 min 45 s
hand-off folder with the views                    05:24:15    30 s
own checks                                        05:24:45    3 min 34 s
whole sign-off run                                05:28:19    40 min 20 s
view check                                        06:08:39    2 min 21 s
timing with the metal fill                        06:11:00    7 min 34 s
worst-path tables                                 06:18:34    1 min 7 s
whole call                                        05:19:59    59 min 42 s
================================================  ==========  ==========

The sign-off run's longest items were the RTL check (1,149 s from its start),
routing (1,642 s), mutants (1,898 s), DRC (1,932 s) and LVS (2,406 s), which
run side by side.

Sign-off
========

::

    PASS  bench        17 of 17 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  slack        84 of 84 items passed, 304 s
    PASS  gatesim      24 of 24 items passed, 562 s
    PASS  power        5 of 5 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 1932 s
    PASS  ir           2 of 2 items passed, 1989 s
    PASS  lvs          25 of 25 items passed, 2406 s
    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record item is not applicable in a run that writes ``runs/signoff.csv``.
The 16 figures it wrote equal run 8's, so the file did not change. The
release run on the same build (06:21 to 07:01, 40 minutes, ``-j 8``) holds
the release bars and the figures of ``runs/signoff.csv`` (record, 18 of 18
items), and ended::

    SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================  ==========  ==========  ==========  ==========  ==========  ==========
mode                    setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
======================  ==========  ==========  ==========  ==========  ==========  ==========
``func``, ``mbist``     +0.132      +2.855      +4.404      +0.340      +0.189      +0.096
``scan_capture``        +13.060     +14.043     +14.391     +0.340      +0.189      +0.096
``scan_shift``          +13.060     +14.043     +14.391     +0.340      +0.189      +0.096
======================  ==========  ==========  ==========  ==========  ==========  ==========

Slacks are in ns; hold includes removal. The remaining figures (cells,
area, power, IR drop, wire length, coverage and mutants) equal run 8's,
since the layout and the bench's figures are the same. The bench has one run
more (``reset_mbist``), so bench and gate-level simulation count 17 and 24
items against 16 and 22.

Own checks
==========

::

    spares: 6 passed, 0 failed
    decap: 1936946 row sites: 990478 under 149263 decap cells, 64797 free (43779 fill cells); the smallest decap (sg13g2_decap_4) takes 4 sites
    clocks: 70 passed, 0 failed
    floorplan: 111 passed, 0 failed
    mbist: PASS, 11 macros pass March C- in 2828 cycles, table in build/checks/sim/mbist/report.txt
    mbist fault: PASS, the stuck bit fails u_core.u_engine.u_bank2.u_macro alone, table in build/checks/sim/mbist_fault/report.txt
    scan shift: PASS, 4 chains of [2803, 2804, 2803, 2803] flops, balanced, falling-edge flops at the heads, shifted whole
    four-state reset: PASS, 9 outputs known in every sample during and after the reset
    idle power: PASS, idle 4.358 mW against 61.623 mW under load, 7.1 % with a limit of 15 %
    views: PASS, files, lef, liberty, spef, sdc, exceptions, chains, gds
    fill timing: PASS, 454 s

Timing with fill
================

The fill timing extracts the routed DEF with the sign-off's rules, once as it
is and once with the GDS's metal fill added as grounded wires, and times the
``func`` and ``mbist`` modes at the slow and fast corners on each. Its
extraction without fill gives the sign-off run's parasitics again, and its
timer gives the sign-off run's slack again on them (column "again").
Grounded fill is an upper bound on the capacitance of floating fill.

The trial at commit a02edc4 timed the fill as run 8 drew it, 0.43 um from all
drawn metal. It added 10.6 % to the capacitance of all nets and failed:

::

    func          setup slow        +0.132    +0.132     -0.052    -0.184             1
    FAIL func setup slow: -0.052 ns with the fill

The worst path reads ``u_spec0``'s macro output ``A_DOUT[12]`` into its
register over net4532, which grew from 350 to 416 fF, while the clock
nets of the path gained up to 63 fF. Leaving out each layer's fill in turn
(``make fill-timing-layers``) gave Metal5 32 % of the added capacitance,
Metal3 23 %, Metal4 22 %, Metal2 10 % and TopMetal1 8 %, and on net4532 34 fF
from Metal5, 12 fF from Metal3 and 9 fF from TopMetal1, that is from the
layer of the wire and from the layers above and below it.

A wider space to all drawn metal on Metal2 to Metal5 failed density: at
0.8 um the lowest window of Metal2 fell to 24.58 % and at 1.2 um to 19.80 %,
against 25 %. The fill now keeps clear of the nets of the setup paths that
the router's timer puts within 0.7 ns (2,583 nets on 386 endpoints), 2 um on
their own layer and 1 um beside them on the layers above and below. A first
try with 1,477 nets within 0.5 ns, 1.5 um and 0.5 um left +0.093 ns. Run 9
uses the wider keep-out:

=====================  =================  ==================  ==================
check                  sign-off, no fill  fill of run 8       fill of run 9
=====================  =================  ==================  ==================
setup, slow corner     +0.132             -0.052              +0.104
hold, fast corner      +0.096             +0.097              +0.110
setup, fast corner     +4.404             +4.382              +4.402
hold, slow corner      +0.340             +0.303              +0.346
capacitance, all nets  894.9 pF           989.8 pF (+10.6 %)  984.8 pF (+10.0 %)
=====================  =================  ==================  ==================

Slacks are in ns, worst of ``func`` and ``mbist``, which agree. With run 9's
fill the worst path stays the same and loses 0.028 ns. The largest loss among
the 14 endpoints listed is 0.105 ns, on ``chan_out[27]``, which keeps
+0.189 ns. No endpoint is negative at either corner.

=========  ====================  ====================
layer      run 8 fill (%)        run 9 fill (%)
=========  ====================  ====================
Metal2     39.71, window 29.40   39.51, window 28.95
Metal3     50.40, window 31.28   50.03, window 30.52
Metal4     51.81, window 31.29   51.39, window 30.58
Metal5     50.18, window 30.05   49.73, window 29.05
TopMetal1  40.50                 40.49
=========  ====================  ====================

The densities are over the die and in the lowest 800 um window (``make
fill-density``), against 35 % and 25 %. The other layers are unchanged.

Worst paths
===========

The 50 worst setup paths of ``func`` at the slow corner and the 20 worst hold
paths at the fast corner, one for each endpoint, timed again on the
sign-off run's parasitics (``make worst-paths``, which found the sign-off
run's +0.132359 and +0.096142 ns again).

=================  ==========  ==========  =====  =====  ==========
setup, unit        macro read  multiplier  other  paths  worst (ns)
=================  ==========  ==========  =====  =====  ==========
transform engine               11          1      12     0.162
per-bin unit       3           35                 38     0.132
all units          3           46          1      50     0.132
=================  ==========  ==========  =====  =====  ==========

=================  =====  ============  ==============  ==========
hold, unit         paths  at scan data  at macro input  worst (ns)
=================  =====  ============  ==============  ==========
transform engine   11     8             3               0.104
SISO decoder       3      3                             0.111
memory BIST        6      2             4               0.096
all units          20     13            7               0.096
=================  =====  ============  ==============  ==========

No path of the reciprocal, the crossbar, a clock-gate enable or a port is
among them. The SISO decoder, sequencer, formatter, capture and register
file have no setup path among the 50. The 50 setup paths lie within
0.127 ns of each other (0.132 to 0.259 ns), so the next 0.2 ns needs all
three groups to move:

- Macro reads of ``u_spec0``. The read registers sit 290 to 570 um from the
  macro, and the worst net (350 fF) is driven by a ``buf_2``, whose wire
  takes 0.68 to 0.76 ns. Registers placed at the macro's pins, or a stronger
  driver, take most of that out of the three paths.
- The engine's twiddle multipliers. ``step_inverse`` fans out to the twiddle
  select of both lanes and reaches it 1.14 ns after its clock edge. A decode
  registered one cycle earlier, or a copy of ``step_inverse`` for each lane,
  takes that wire out of the multiplier's cycle.
- The per-bin unit's products (``z_out``, ``estimate_re`` and ``estimate_im``,
  ``gradient_im``). Their launch registers are clocked 0.24 to 0.33 ns late
  against the capture side. Timing repair with a setup margin of about
  0.3 ns, a register inside ``bin_cmult``, or useful skew on those launch
  registers gives the margin.

The three readings are from the path reports of run 8's layout, which run 9
repeats exactly. None was tried, and the RTL stays as frozen.

Extra DRC rules
===============

``make drc-extra`` ran the sign-off DRC alone with the kit's extra rules on
run 9's GDS (SHA-256 2a5a5b0e3acc, the same DEF), with two threads, from
05:28 beside the sign-off and release runs. The extra deck ran on one thread
for most of it, and the run took 10,643 s against 4,367 s with four threads
on run 8's GDS::

    PASS  drc          3 of 3 items passed, 10643 s
            note: not counted: 841 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Its deck item reads "ran 863 KLayout rules, density", with no violation, so
no marker needed a fix. The tapeout checklist (``make checklist``) takes its
row from this run.

Not checked here
================

The inside of the macros, pads and bond pads, and the 841 markers where a
bond pad meets its I/O cell. Fill is in the timing only through the fill
timing above, as grounded metal, not in the sign-off run's extraction. The
fill's nets are chosen by the router's timer, whose slack reads 0.085 ns
above the sign-off run's.
