============================
atyrau-fdeq hand-off reports
============================

atyrau_fdeq is the two-pass build (``NUM_MULT`` = 2) at 133.3 MHz in IHP
SG13G2. Release 1.0 was handed off from run 9: one call of ``make signoff``
on a clean clone of commit 1c6f89e, with the flow from synthesis to the GDS,
the project's own checks on that layout and the whole sign-off run, which
passed, as did the release run on the same build. The reports below
complete the sign-off run's figures for the memory test, the idle power,
the static IR drop and the tapeout checklist, and each figure names its
run. The integration notes give the views and the pins' use.

Release 1.0 with the capture mend
=================================

Release 1.0 and revision B at this checkout are laid out again with the
capture mend (specification, section RTL freeze) and handed off from run
32, in the same folders and with the same own checks as runs 9 and 10. The
sections after this one give the released layout's reports, whose methods
are unchanged.

================================  ===============================  ===============================
report                            release 1.0 (run 32)             revision B (run 32)
================================  ===============================  ===============================
memory test                       11 of 11 macros pass, 2,827.7    11 of 11 macros pass, 2,827.7
                                  cycles, ``MBIST_STATUS`` 0x0002  cycles, ``MBIST_STATUS`` 0x0002
memory test, fault run            ``u_bank2`` alone fails,         ``u_bank2`` alone fails,
                                  ``MBIST_FAIL`` 0x0010            ``MBIST_FAIL`` 0x0010
idle power (standard cells)       3.931 mW against 59.689 mW,      3.936 mW against 59.694 mW,
                                  6.6 %                            6.6 %
scan chains                       2,803, 2,804, 2,803, 2,803       2,803, 2,804, 2,803, 2,804
spare cells                       1,134 in 81 groups, none used    1,134 in 81 groups, 9 used in
                                                                   group 67
decap                             every free site that takes one   every free site that takes one
clock trees, ``clk`` skew slow    0.26 ns, insertion 2.16 to       0.26 ns, insertion 2.16 to
                                  2.41 ns                          2.41 ns
static IR drop, VDD and VSS       8.10 mV (0.68 %), 7.68 mV        8.10 mV (0.68 %), 7.68 mV
                                  (0.64 %)                         (0.64 %)
power under the workload          65.83 mW                         65.84 mW
fill timing, setup slow and hold  +0.079 ns, +0.087 ns             +0.079 ns, +0.087 ns
fast
final DEF and GDS                 1599cd729098, 17d2ec2a169b       ba0d14c33338, 0159081f3e71
================================  ===============================  ===============================

The power figures are estimates at the typical corner. Revision B's spare
group is 209 um from the register file's registers on this layout.

Memory test
===========

MBIST runs March C- on all eleven macros at once, through each macro's BIST
port, with a final read pass on port B of the two-port banks (specification,
section MBIST). The specification gives 2,823 core cycles for a run, or
21.2 us at 7.5 ns.

``make check-mbist`` simulates the final netlist with the kit's cell, pad and
SRAM models and drives only the pins, with ``test_mode`` and ``scan_en`` low
and the symbol pins idle. After the chip reset it writes 0x0001 to
``MBIST_CTRL`` over SPI, reads ``MBIST_STATUS`` until the done bit is set and
then reads ``MBIST_FAIL``, whose bits give the result of each macro. The
check fails unless every macro passes, and also when the simulation stops
early or a result cannot be read. In run 9 every macro passed, with the
figures below from the check's report. The run took 2,827.7 core cycles
(21.21 us) from the write of ``MBIST_CTRL`` to the done interrupt, and ended
with ``MBIST_STATUS`` 0x0002 and ``MBIST_FAIL`` 0x0000.

===================================  ========  =========  =========  ======  ==============  ======  =========  ======  =============
macro                                fail bit  type       algorithm  writes  reads           cycles  time (us)  result  fault run
===================================  ========  =========  =========  ======  ==============  ======  =========  ======  =============
``u_core.u_capture.u_cap0.u_macro``  0         1P 256x64  March C-   1,280   1,536 A         2,816   21.12      pass    pass
``u_core.u_capture.u_cap1.u_macro``  1         1P 256x64  March C-   1,280   1,536 A         2,816   21.12      pass    pass
``u_core.u_engine.u_bank0.u_macro``  2         2P 256x32  March C-   1,280   1,280 A, 256 B  2,816   21.12      pass    pass
``u_core.u_engine.u_bank1.u_macro``  3         2P 256x32  March C-   1,280   1,280 A, 256 B  2,816   21.12      pass    pass
``u_core.u_engine.u_bank2.u_macro``  4         2P 256x32  March C-   1,280   1,280 A, 256 B  2,816   21.12      pass    fail, 3 reads
``u_core.u_engine.u_bank3.u_macro``  5         2P 256x32  March C-   1,280   1,280 A, 256 B  2,816   21.12      pass    pass
``u_core.u_bin.u_spec0.u_macro``     6         1P 256x64  March C-   1,280   1,536 A         2,816   21.12      pass    pass
``u_core.u_bin.u_spec1.u_macro``     7         1P 256x64  March C-   1,280   1,536 A         2,816   21.12      pass    pass
``u_core.u_bin.u_chan.u_macro``      8         1P 256x64  March C-   1,280   1,536 A         2,816   21.12      pass    pass
``u_core.u_siso.u_soft0.u_macro``    9         1P 256x32  March C-   1,280   1,536 A         2,816   21.12      pass    pass
``u_core.u_siso.u_soft1.u_macro``    10        1P 256x32  March C-   1,280   1,536 A         2,816   21.12      pass    pass
===================================  ========  =========  =========  ======  ==============  ======  =========  ======  =============

Times are at 7.5 ns a core cycle (133.3 MHz).

``make check-mbist-fault`` is the check's bad input. It runs the same test
with a run-time copy of one macro's model in which one bit is stuck, bound to
that macro's instance alone, so the shipped models stay untouched. It passes
only when ``MBIST_FAIL`` names that macro and no other, which shows that a
fault reaches the register through its own collar and does not spread to the
others. In run 9 bit 17 of word 90 of ``u_core.u_engine.u_bank2.u_macro``
read 1 on port A. The test read that bit wrongly 3 times, and ended with
``MBIST_STATUS`` 0x0006 (done and fail) and ``MBIST_FAIL`` 0x0010, bit 4
alone, so the check passed (column fault run).

Idle power
==========

Between M/H time slices ``clk`` runs and no stream arrives, and the standard
cells must then draw at most 15 % of their power under the sustained
workload (specification, section Clock gating). ``make check-idle-power``
simulates the final netlist through the bench's workload, records the
activity of two windows and computes their power at the typical corner
(1.20 V, 25 C) in the ``func`` constraints, with parasitics extracted from
the routed layout. The load window runs from the first burst on
``llr_valid`` to the end of the stream, and the idle window from 2 us after
the last burst to the next register access.

=======  ===========================  ==========  =============  ========  ==============  ========  ========
window   time (ns)                    sequential  combinational  clock     standard cells  macros    pads
=======  ===========================  ==========  =============  ========  ==============  ========  ========
load     126,753.9 to 274,247.1,      29.09 mW    13.86 mW       18.68 mW  61.62 mW        13.90 mW  5.91 mW
         5 bursts
idle     353,033.8 to 363,010.2       1.91 mW     0.04 mW        2.42 mW   4.36 mW         0.002 mW  2.39 mW
=======  ===========================  ==========  =============  ========  ==============  ========  ========

In run 9 the standard cells draw 4.36 mW between slices against 61.62 mW
under load, 7.1 % against the limit of 15 %. Macros and pads are reported
apart and are not part of the ratio. In the idle window the clock gates of
every branch are closed, and what remains is the ungated clock tree and its
flops (the sequencer, the register file, the FIFO's read side, the clock and
reset control and the ``llr_clk`` divider).

These figures are estimates. They rest on the typical corner alone, and the
simulation switches the cells in zero time, apart from a 0.1 ns output delay
on every flop, so glitch power is not counted. The idle window has no symbol
clock. A front end that keeps ``sym_clk`` running between slices adds the
power of the symbol domain's clock tree (417 sinks), which is not counted
here.

Static IR drop
==============

The sign-off run analyses the static drop of VDD and VSS on the routed power
grid, with ideal supplies at the five pad pins of each rail on TopMetal2.

======  ==========  ===============  ===========================================  ==========
rail    worst drop  share of 1.2 V   worst point                                  limit
======  ==========  ===============  ===========================================  ==========
VDD     8.34 mV     0.70 %           ``clkbuf_leaf_216__000664_`` at (1,739.02,   1.6 %
                                     1,348.97)
VSS     7.77 mV     0.65 %           ``clkbuf_leaf_352__000667_`` at (1,791.32,   1.6 %
                                     1,579.74)
======  ==========  ===============  ===========================================  ==========

Both figures are from run 9 and are estimates, since the power behind them
rests on the typical corner.

Power of the analysis
---------------------

The check spreads 63.1 mW over the cells of each rail, as its log states
(total power 6.31e-02 W, 52.6 mA at 1.2 V). This is the power that the
sign-off run's power check found for the bench's workload (run
``test=workload``, 373.0 us, ``func`` mode, typical corner), 67.3 mW in all,
less the pads' 4.10 mW and the 0.11 mW leakage of the decap cells, which
the check leaves out. The check applies no factor to it.

The specification sets the limit at 2 % of the supply on each rail at 1.25
times the power of the sustained workload (section Power). Static drop is
linear in the current, so that limit is the same as 1.6 % at the workload's
own power, which is the bar that the sign-off check applies
(``ir_drop_pct``). Run 9's 0.70 % on VDD at the workload's power is 0.87 % at
1.25 times that power, against 2 %.

The workload run's 63.1 mW is an average over the whole run, which includes
the start and the read-out of the last block. The load window of the
idle-power check, with blocks flowing, draws 75.5 mW in the standard cells
and macros, 1.20 times that average (an estimate from another simulation of
the same netlist), so the factor of 1.25 covers the step from the run's
average to a sustained stream.

Three passes
------------

The limit is specified for the three-pass workload, and this chip makes two
passes (specification, section Size and the number of multipliers). With
three passes a block takes more work from the engine, the per-bin unit and
the SISO decoder and none more from the capture, the formatter or the
registers. From the block schedule (specification, sections Step lengths and
Cycle budget):

==================================  =========================  =========================  =====
unit                                two passes                 three passes               ratio
==================================  =========================  =========================  =====
engine, butterflies a block         4 steps of 512, 2,048      6 steps of 512, 3,072      1.50
engine, busy cycles a block         about 3,466 (72.8 %)       about 3,685 (77.5 %)       1.06
per-bin unit, sweep cycles          2 sweeps of 539, 1,078     3 sweeps of 539, 1,617     1.50
SISO decoder, S step cycles         2 of about 800             3 of about 800             1.50
==================================  =========================  =========================  =====

The arithmetic and macro accesses of each unit grow with its work, 1.5 times,
and the clock of the engine's branch with its busy cycles, 1.06 times. The
blocks arrive at the same rate in both builds, so power grows with the work a
block. A factor of 1.5 on the whole power of the analysis is therefore an
upper bound, and since it scales every current alike, the drop scales with
it exactly. Read once from the sign-off run's power of each instance, the
engine, the per-bin unit and the SISO decoder with their macros, logic and
clock branches draw about 55.8 mW of the 63.1 mW (88 %, by instance name and
by the units that each unnamed cell's outputs reach). That reading was not
rebuilt by make. Scaled by 1.5 alone, it gives a factor of 1.44.

=====================================================  ==========  ==================  ==================  ======
case                                                   power       VDD drop            VSS drop            limit
=====================================================  ==========  ==================  ==================  ======
run 9, two passes, the workload's power                63.1 mW     8.34 mV, 0.70 %     7.77 mV, 0.65 %     1.6 %
three passes, the datapath's 55.8 mW times 1.5         91.1 mW     12.0 mV, 1.00 %     11.2 mV, 0.93 %     1.6 %
three passes, all of the power times 1.5 (bound)       94.7 mW     12.5 mV, 1.04 %     11.7 mV, 0.97 %     1.6 %
three passes, 1.25 times the load window times 1.5     141.6 mW    18.7 mV, 1.56 %     17.4 mV, 1.45 %     2 %
=====================================================  ==========  ==================  ==================  ======

These rows were estimates, scaled from run 9's drop before any three-pass
build was laid out. The datapath row assumed that the worst point stays where
it is. At the workload's own power the bound put the three-pass drop at
1.04 % on VDD against 1.6 %.

The three-multiplier derivative (derivative specification) is the build
that runs the sustained three-pass workload, and its sign-off run (run 37)
gives the analysed figure against the limit as the requirements state it.
The power check found 77.98 mW over the workload of the bench's run at three
passes (the first 380.1 us of the run, ``func`` mode, typical corner), 4.01
mW of it in the pads, and the static drop check on that power read:

======  ==========  ===============  ===========================================  ==========
rail    worst drop  share of 1.2 V   worst point                                  limit
======  ==========  ===============  ===========================================  ==========
VDD     9.07 mV     0.76 %           ``_115228_`` at (1,496.64, 1,417.92)         1.6 %
VSS     8.73 mV     0.73 %           ``clkbuf_7_12__f__000669_`` at (1,483.16,     1.6 %
                                     1,420.98)
======  ==========  ===============  ===========================================  ==========

That is 0.95 % on VDD at 1.25 times the workload's power, against 2 %. The
analysed drop lies 0.28 points below the bound's 1.04 % and 0.24 points
below the datapath estimate's 1.00 %, because the three-pass workload drew
1.16 times release 1.0's power (78.0 against 67.3 mW), not 1.44 to 1.5
times. A block arrives at the same rate and the engine's clock branch runs
only 6 % more cycles, so a large part of the power does not scale with the
passes. The worst points lie east of the die's centre (run 37).
These figures rest on the typical corner and a simulation without cell
delays, so they are estimates too, and the derivative's grid and pads are
release 1.0's.

Revision B
==========

Revision B is handed off from run 10, in a folder of its own (``make
handoff-eco1``, ``build/flow/mult2/eco1/handoff``), with the same views as
release 1.0's. Its GDS differs from release 1.0's on eight masks alone, Via1
and Metal2 to Metal5 with the vias between them (record of run 10, section
Masks). The own checks ran on its netlist and layout, and their figures stand
beside release 1.0's. Run 11, one call of ``make signoff`` for both
revisions, rebuilt the same DEF and GDS of each and gave the figures of the
table again (record of run 11).

================================  ===============================  ===============================
report                            release 1.0 (run 9)              revision B (run 10)
================================  ===============================  ===============================
memory test                       11 of 11 macros pass, 2,827.7    11 of 11 macros pass, 2,827.7
                                  cycles, ``MBIST_STATUS`` 0x0002  cycles, ``MBIST_STATUS`` 0x0002
memory test, fault run            ``u_bank2`` alone fails,         ``u_bank2`` alone fails,
                                  ``MBIST_FAIL`` 0x0010            ``MBIST_FAIL`` 0x0010
idle power (standard cells)       4.36 mW against 61.62 mW, 7.1 %  4.36 mW against 61.63 mW, 7.1 %
scan chains                       2,803, 2,804, 2,803, 2,803       2,803, 2,804, 2,804, 2,803
spare cells                       1,134 in 81 groups, none used    1,134 in 81 groups, 9 used in
                                                                   group 57
decap                             every free site that takes one   every free site that takes one
clock trees, ``clk`` skew slow    0.25 ns                          0.25 ns
static IR drop, VDD and VSS       8.34 mV (0.70 %), 7.77 mV        8.35 mV (0.70 %), 7.77 mV
                                  (0.65 %)                         (0.65 %)
power under the workload          67.35 mW                         67.36 mW
fill timing, setup slow and hold  +0.104 ns, +0.110 ns             +0.104 ns, +0.110 ns
fast
================================  ===============================  ===============================

The memory test of revision B expects the ID 0xFDE1, and its idle power is
simulated through revision B's testbench. Both power figures are estimates
at the typical corner, as for release 1.0.

Revision B's tapeout checklist comes from its own sign-off run and layout
checks of run 32 (``make checklist-eco1``, copied here by ``make
doc-checklist-eco1``). The DRC with the kit's extra rules found no
violation of its 863 rules on the released GDS (record of run 11), and has
not run on run 32's GDS, so its row reads not yet run.

.. include:: checklist_eco1.rst

Tapeout checklist
=================

``make checklist`` writes the table below into ``build/checklist`` from the
whole sign-off run's report (``SIGNOFF_REPORT``), the kit's density table of
the same run (``DENSITY_REPORT``) and the findings of the decap, spare-cell,
floorplan and seal-ring checks, which it runs again on the routed layout and
its GDS. It first makes sure that the sign-off run judged the same DEF and
GDS, and it stops on an input that is missing or cannot be read. ``make
doc-checklist`` copies the table here. The extra DRC rules run apart, and
their row is filled when ``EXTRA_DRC_DIR`` names that run's folder, whose
report must have judged the same GDS, as the generator checks by its
SHA-256. The table below is run 32's. The extra rules passed on run 9's
GDS, the released one, and have not run on run 32's, so that row reads not
yet run. ``make checklist-test`` shows the generator failing on each of its
bad inputs.

The density figures are each layer's share of the die, which the kit's
density deck reports with its limits. Its window rules count among the DRC
rules of the main deck.

.. include:: checklist.rst

150 MHz grade
=============

The 150 MHz grade is handed off from run 34 in a folder of its own (``make
handoff-150``, ``build/flow/grade150/handoff``), with the views of release
1.0. Its routed layout carries the capture mend, with final DEF and GDS
SHA-256 4b02df9e361e and 44cec028edce. Its own checks ran on its netlist and
layout (``make own-checks-150``, run 34), the memory test at 6.666 ns and
expecting revision B's ID, and the idle power through revision B's
testbench at 150 MHz.

=============================  ==================================================================
report                         150 MHz grade (run 34)
=============================  ==================================================================
memory test                    11 of 11 macros pass, 2,827.4 cycles (18.85 us),
                               ``MBIST_STATUS`` 0x0002
memory test, fault run         ``u_bank2`` alone fails, ``MBIST_FAIL`` 0x0010
idle power (standard cells)    4.727 mW against 64.166 mW under load, 7.4 % (limit 15 %)
scan chains                    2,816, 2,815, 2,816, 2,815
spare cells                    1,134 in 81 groups, none used
decap                          143,611 decap cells, no free run of 4 sites without one
clock trees, slow corner       register skew 0.243 ns in the worst branch and 0.279 ns over
                               ``clk`` (limit 0.30 ns); insertion up to 2.92 ns (limit 3.0
                               ns); macro leads 0.45 to 0.60 ns (window 0.3 to 0.7 ns), 0.20
                               to 0.25 ns at the fast corner (window 0.1 to 0.7 ns)
static IR drop                 8.78 mV (0.73 %) on VDD, 8.35 mV (0.70 %) on VSS
power under the workload       71.41 mW
=============================  ==================================================================

The power figures are estimates at the typical corner. The three-pass bound
of section Three passes (a factor of 1.5 on the analysed power) puts the
grade's drop at 1.10 % against the limit of 1.6 %. With the metal fill in
the timing setup is +0.176 ns at the slow corner and hold +0.071 ns at the
fast corner (run 34, ``make fill-timing`` with the grade's settings). The
kit's extra DRC rules have not run on this GDS, and the tapeout checklist
``doc/checklist_150.rst`` (``make doc-checklist-150``, run 34) has 9 items
met and the extra rules not yet run.

Three-multiplier derivative
===========================

The three-multiplier derivative is handed off from run 37 in a folder of its
own (``make handoff-mult3``, ``build/flow/atyrau_fdeq_mult3/handoff``), with
the views of release 1.0. Its routed layout carries the capture mend and
the close start of three passes with the stream's tail counted and the wait
bounded in core cycles from the block's last symbol, with final DEF and GDS
SHA-256 3d1fa8e3c08a and 7080876f05fd. Its own checks ran on its netlist
and layout in run 37 (``make own-checks-mult3``), the memory test expecting ``ID``
0xFDE2, and the idle power through the derivative's testbench at three
passes.

=============================  ==================================================================
report                         three-multiplier derivative (run 37)
=============================  ==================================================================
memory test                    11 of 11 macros pass, 2,827.7 cycles (21.21 us),
                               ``MBIST_STATUS`` 0x0002
memory test, fault run         ``u_bank2`` alone fails, ``MBIST_FAIL`` 0x0010
idle power (standard cells)    4.207 mW against 70.648 mW under the three-pass load, 6.0 %
                               (limit 15 %)
scan chains                    2,819, 2,819, 2,818, 2,819
spare cells                    1,134 in 81 groups, none used
decap                          146,822 decap cells, no free run of 4 sites without one
clock trees, slow corner       ``clk`` insertion 2.428 to 2.638 ns, 0.210 ns over the domain
                               (limit 0.70 ns), 0.189 ns in the worst branch
static IR drop                 9.07 mV (0.76 %) on VDD, 8.73 mV (0.73 %) on VSS, at the
                               three-pass workload's power (section Three passes)
power under the workload       77.98 mW at three passes
=============================  ==================================================================

The power figures are estimates at the typical corner. With the metal fill
in the timing setup is +0.265 ns at the slow corner, and hold +0.086 ns at
the fast corner and +0.036 ns at the slow one (run 37, ``make fill-timing``
with the derivative's settings). The kit's extra DRC rules have not run on
this GDS: ``make drc-extra-mult3`` ended without a verdict when the extra
deck had not finished after 180 minutes (run 37, beside other runs); they
passed on the derivative's GDS of run 36. Its tapeout checklist (``make doc-checklist-mult3``, run 37) has 9
items met and the extra rules not yet run:

.. include:: checklist_mult3.rst
