====================================================================
Run 32: release 1.0 and revision B with the capture mend, signed off
====================================================================

Run 32 ran the steps of ``make signoff`` for release 1.0 and revision B on
commit 9f2f50e: release 1.0's flow to the GDS with the scan inputs' delay
cells against 0.40 ns, its hand-off folder, own checks, whole sign-off run,
view check, fill timing and worst paths, and then ``make signoff-eco1``,
which ran revision B's ECO on that layout and the same steps for it. The
grade and the derivative were not run again (run 31).

Timing
======

With the delay cells the test modes' repair left +0.150 ns of hold at the
fast corner in both scan modes, and the flow's routed timing +0.238 ns of
setup and +0.057 ns of hold in the functional mode. Sign-off::

    PASS  slack        84 of 84 items passed, 834 s
    figures: ... setup_slack_ns=0.14844 hold_slack_ns=0.064195 ...
    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B
==========

The ECO took its nine cells from spare group 67, 209 um from the register
file's registers, and changed the pins of 25 nets. Its GDS differs from
release 1.0's on Via1 and Metal2 to Metal5 alone (``masks: PASS``)::

    PASS  frozen       8 of 8 items passed, 726 s
    PASS  lvs          25 of 25 items passed, 3102 s
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
=======

=================================  ===============  ===============  ===============
figure                             run 23, 1.0      run 32, 1.0      run 32, B
=================================  ===============  ===============  ===============
synthesized cells                  87,214           87,685           87,759
setup, slow                        +0.132 ns        +0.148 ns        +0.148 ns
hold, fast                         +0.096 ns        +0.064 ns        +0.064 ns
fill timing, setup / hold (own)    +0.104 / +0.110  +0.079 / +0.087  +0.079 / +0.087
power under the workload           67.35 mW         65.83 mW         65.84 mW
static IR drop, VDD / VSS          0.70 / 0.65 %    0.68 / 0.64 %    0.68 / 0.64 %
idle power (own)                   7.1 %            6.6 %            6.6 %
coverage, lines / branches         98.5 / 97.8 %    98.5 / 97.8 %    98.8 / 98.1 %
mutants, all / control             26 / 18          26 / 18          26 / 18
rtl check, random compare points   554 of 36,601    559 of 36,601    555 of 36,604
bench runs                         12 of 12         12 of 12         12 of 12
nets rerouted by the ECO           26 (run 10)                       25
final DEF                          a57fe417b229     1599cd729098     ba0d14c33338
final GDS                          2a5a5b0e3acc     17d2ec2a169b     0159081f3e71
=================================  ===============  ===============  ===============

Run 23's bench had no short-stream tests. Run 32's benches hold them, and
``overwrite`` passes in both designs. The power covers the workload alone.
Every own check passed on both layouts: the memory test and its fault run
(2,827.7 cycles), scan chains of 2,803 and 2,804 flops, four states, idle
power, spares, decap, floorplan and clocks (``clk`` skew 0.26 ns at the slow
corner, insertion 2.16 to 2.41 ns). The view checks passed.

Not run: the DRC with the kit's extra rules on either GDS, and the release
runs.
