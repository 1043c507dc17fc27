======================================================
Run 34: the grade with its clock leaves off the macros
======================================================

Run 34 built the grade from synthesis to the GDS on commit 5cf9317 and ran
``make signoff-150``'s steps: hand-off folder, own checks, whole sign-off
run, view check, fill timing and worst paths. Trial T5 came before it in a
scratch copy.

Cause
=====

Run 29's own clock check failed on the skew over ``clk`` at the slow corner
(0.324 ns against 0.30 ns). The latest registers, seven ``u_spec1`` read
registers at 2.978 ns, hang on ``clkbuf_leaf_354`` (``sg13g2_buf_4``) above
``u_spec1``, 10 to 58 um away with a clock slew of 0.084 ns, so the leaf
itself was sound. Its driver ``clkbuf_6_51__f`` sits below ``u_bank1``, and
the macros close Metal2 to Metal4, the only vertical clock layer among them
being Metal4. The net ran round the west end of the two macros, 1,504 um of
wire for 478 um between its pins and 0.187 pF against the tree's estimate
of 0.106 pF. The leaf's input slew was 0.194 ns, and its registers came
0.128 ns later than the tree had estimated.

Trial T5
========

The tree stage moves a leaf buffer whose driver sits across a macro to
another child of the driver's parent on its own side, under the fanout
limit, where no load moves by more than 0.05 ns. Only ``clkbuf_leaf_354``
moved, to ``clkbuf_6_49__f`` (its registers 0.026 ns earlier, the other
loads 0.007 ns later); the nearest sibling, ``clkbuf_6_50__f``, gave 0.314
ns of skew in a routed trial and was not taken. The clock check passed
(skew 0.277 ns slow, 0.201 ns fast), but sign-off setup failed::

    fail setup/func/slow_1p08V_125C: -0.01975 ns, u_core.u_bin.ratio_lead[3] to u_core.u_bin.gain_scale[10]

The path did not touch the moved leaf. Its last stage, an ``sg13g2_and3_2``
above ``u_spec0``, drove ``gain_scale[10]`` below ``u_bank0`` over 2,220 um
round both macros (0.295 pF, a 0.95 ns edge at D). The and3, the a21o
before it and the flop were at their largest sizes, so the timing ECO's
size repair took back every step and left the path at +0.100 ns in the
flow's timing. Sign-off's extraction gave the net 1,499 ohm and 0.331 pF
against the flow's 1,026 ohm and 0.295 pF, 0.103 ns more wire delay and
0.028 ns more setup time, and the two clock shifts cancelled. In run 29 the
repair on global routes had put an inverter pair on that net, which the
changed tree no longer gave.

Fix
===

Commit 5cf9317 adds, in the grade's timing ECO before the sizing, an
``sg13g2_buf_8`` beside every driver on a path below the ECO margin whose
edge at the slow corner is slower than 0.50 ns. Five nets got one, the four
``gain_scale`` nets and ``u_bank3.a_rdata[17]``, and sizing then changed 11
cells. The flow's slow setup rose from +0.100 to +0.302 ns. Both steps run
only under the grade's settings, and release 1.0, revision B and the
derivative, rebuilt with the new scripts, came to their same DEF and GDS.

Sign-off
========

The whole sign-off run passed::

    PASS  slack        84 of 84 items passed, 719 s
    PASS  drc          3 of 3 items passed, 2426 s
    figures: ... power_mw=71.406 period_ns=6.666 setup_slack_ns=0.15089 hold_slack_ns=0.048815 ...
    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now ``u_bin.u_pipeline.z_out[20]`` (func and mbist,
slow corner), and the ``gain_scale`` endpoints have +0.57 to +0.64 ns. The
worst hold is +0.049 ns into a scan input of ``u_chan``'s collar in the scan
modes at the fast corner.

=================================  ===============  ===============
figure                             run 29           run 34
=================================  ===============  ===============
setup, slow, 6.666 ns              +0.146 ns        +0.151 ns
hold, fast                         +0.027 ns        +0.049 ns
fill timing, setup / hold (own)    +0.103 / +0.094  +0.176 / +0.071
``clk`` skew, slow / fast (own)    0.324 / 0.213    0.279 / 0.203
insertion, slow (own)              2.65 to 2.98 ns  2.64 to 2.92 ns
macro leads, slow (own)            0.455 to 0.606   0.451 to 0.601
power under the workload           71.41 mW         71.41 mW
static IR drop, VDD / VSS          0.73 / 0.70 %    0.73 / 0.70 %
idle power (own)                   7.4 %            7.4 %
coverage, lines / branches         98.9 / 98.1 %    98.9 / 98.1 %
mutants, all / control             27 / 18          27 / 18
rtl check, random compare points   397 of 36,748    397 of 36,748
final DEF                          2947cd3162fb     4b02df9e361e
final GDS                          1710a0891c2b     44cec028edce
=================================  ===============  ===============

Every own check passed: the memory test and its fault run (2,827.4 cycles),
scan chains of 2,815 and 2,816 flops, four states, idle power, spares,
decap, floorplan and clocks. The view check passed.

The test command on a fresh clone of commit c3a3ec5, which holds this
run's documents, ended ``17 passed, 0 failed`` in 17 minutes.

Not run: the DRC with the kit's extra rules on this GDS, and the release
run.
