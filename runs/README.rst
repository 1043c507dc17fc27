====
Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5 % OCV and 0.23 ns setup
uncertainty in, and ideal clocks up to placement. Area is the standard-cell
area at the start of placement, scan flops counted, without macros and pads.
From run 4 on, WNS and hold come from the flow's extracted timing after
detailed routing, or from the sign-off run where the row is one (worst over
every mode; hold at the fast corner). The commit of runs 4 and 5 is the one
that holds their stage scripts; their RTL is run 3's.

``signoff.csv`` holds the figures of the last whole sign-off run of each
design, as the sign-off command's ``--record`` option writes them (``make
signoff``): run 35 for release 1.0, revision B and the grade, whose figures
equal those of runs 32 and 34 on the same layouts, and run 37 for the
derivative's new layout (``make signoff-mult3``). Runs 9 to 23 wrote release 1.0's and revision
B's figures of the released layouts.
Rows B1 and B2 are trials of revision B's ECO in scratch folders.

Runs 12 and later build the 150 MHz grade at 6.666 ns (``GRADE=150``), and
their slack is against that period. Their cell area is taken from the start
of placement's utilization over the core, less the macros. Rows T1 to T4 are
trials of the grade in scratch folders or on uncommitted settings.

Runs 24 to 26, 28, 36 and 37 build the three-multiplier derivative at 7.5 ns
(``DERIVATIVE=mult3``), and run 29 the grade again at 6.666 ns. Their WNS
and hold come from the sign-off command's slack check on the routed layout,
or from the whole sign-off run where the row is one. Run 27 is a bench run
of every design, and run 30 the function checks of release 1.0 and revision
B on their released layouts. Runs 31 and 32 lay out release 1.0 again with
the capture mend, run 33 checks the derivative's new bench tests and the
test command, and run 34 builds the grade with its clock leaves moved off
the macros. Trial T5 is run 34's clock step alone, in a scratch copy. Run 35
changes the window assertions, whose netlists and layouts stay as they were,
adds the highest-rate check and runs ``make signoff`` for all four designs;
its row gives release 1.0's figures. Run 36 lays out the derivative again
with the close start that counts the stream's tail, and run 37 with the
close start bounded in core cycles from the block's last symbol and a hold
ECO on the routed wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 1
     - dfc7cab
     - placement, ``NUM_MULT`` = 3
     - +0.500
     - 0
     - not timed
     - not routed
     - not routed
     - 1.479
     - ``r001_first_placement.rst``
   * - 2
     - dfc7cab
     - placement, ``NUM_MULT`` = 2
     - +0.424
     - 0
     - not timed
     - not routed
     - not routed
     - 1.453
     - ``r001_first_placement.rst``
   * - 3
     - f84b4a2
     - placement, ``NUM_MULT`` = 2, integrated RTL
     - +0.364
     - 0
     - not timed
     - not routed
     - not routed
     - 1.435
     - ``r003_integrated_placement.rst``
   * - 4
     - 8d6e1d4
     - GDS, stage scripts on the RTL of run 3
     - +0.208
     - 0
     - +0.038
     - none; 133 edges over the adjusted capacity
     - 0 router markers
     - 1.435
     - ``r004_route_to_gds.rst``
   * - 5
     - 8d6e1d4
     - whole sign-off of run 4's GDS
     - +0.113
     - 0
     - +0.057
     - as run 4
     - density only
     - 1.435
     - ``r005_first_signoff.rst``
   * - 6
     - 5e213e1
     - GDS and whole sign-off
     - +0.198
     - 0
     - -1.406 (scan removal)
     - none; 90 edges over the adjusted capacity
     - density only
     - 1.496
     - ``r006_port_budgets_and_resets.rst``
   * - 7
     - f8a0420
     - GDS and whole sign-off
     - +0.104
     - 0
     - +0.028
     - none; 124 edges over the adjusted capacity
     - density only
     - 1.496
     - ``r007_scan_removal.rst``
   * - 8
     - bae3984
     - GDS, own checks and whole sign-off: SIGNOFF PASS
     - +0.132
     - 0
     - +0.096
     - none; 117 edges over the adjusted capacity
     - 0
     - 1.496
     - ``r008_signoff_pass.rst``
   * - 9
     - 1c6f89e
     - one call of ``make signoff`` from a clean clone, release run, extra
       DRC rules: SIGNOFF PASS
     - +0.132 (+0.104 with the fill)
     - 0
     - +0.096 (+0.110 with the fill)
     - none; 117 edges over the adjusted capacity (run 8's layout)
     - 0
     - 1.496
     - ``r009_one_call_release.rst``
   * - B1
     - 0693262
     - revision B's ECO stage on run 9's database, partial sign-off (logic
       and timing groups): PASS
     - +0.132
     - 0
     - +0.096
     - none (ECO: 26 nets rerouted)
     - 0 router markers
     - 1.496
     - ``r010_revision_b.rst``
   * - B2
     - 0693262, layers lowered
     - the ECO's routing held to Metal2 to Metal4: dropped
     - not timed
     - not timed
     - not timed
     - none
     - 15,070 router markers, 189 antenna violations
     - 1.496
     - ``r010_revision_b.rst``
   * - 10
     - 3db469e, 88a9d02
     - one call of ``make signoff`` from a clean clone: release 1.0 SIGNOFF
       PASS, then revision B (its own checks after 88a9d02)
     - +0.132
     - 0
     - +0.096
     - none; run 8's layout, ECO as B1
     - 0
     - 1.496
     - ``r010_revision_b.rst``
   * - 11
     - 1908e38
     - one uninterrupted call of ``make signoff`` from a clean clone: SIGNOFF
       PASS on both revisions with every own check, then both release runs
     - +0.132
     - 0
     - +0.096
     - none; run 8's layout, ECO as run 10
     - 0
     - 1.496
     - ``r011_one_call_both_revisions.rst``
   * - 12
     - 1bb3089
     - release 1.0's RTL placed with the grade's constraints; endpoint count
     - +0.200
     - 0
     - not timed
     - not routed
     - not routed
     - 1.466
     - ``r012_grade150_endpoint_count.rst``
   * - 13
     - 38314f0
     - grade placement: revision B's RTL, bands of 45, 45 and 10 %
     - -0.181
     - -0.527
     - not timed
     - not routed
     - not routed
     - 1.447
     - ``r013_grade150_read_registers_and_clock.rst``
   * - T1
     - 38314f0
     - as run 13 with release 1.0's bands, scratch folder
     - +0.202
     - 0
     - not timed
     - not routed
     - not routed
     - 1.447
     - ``r013_grade150_read_registers_and_clock.rst``
   * - 14
     - 127dcee
     - read registers in regions at the macros' pins; routed with release
       1.0's tree (placed +0.308)
     - -0.077
     - -0.153
     - +0.068
     - none
     - 0
     - 1.447
     - ``r013_grade150_read_registers_and_clock.rst``
   * - T2
     - 38314f0 and the tree stage of 02c33c4
     - macro clocking without the regions, to the tree
     - +0.049
     - 0
     - +0.150
     - not routed
     - not routed
     - 1.447
     - ``r013_grade150_read_registers_and_clock.rst``
   * - 15
     - 02c33c4
     - macros clocked 0.36 to 0.66 ns ahead of their read registers
     - +0.003
     - 0
     - +0.058
     - none
     - 0
     - 1.447
     - ``r013_grade150_read_registers_and_clock.rst``
   * - 16
     - f02a810
     - the grade's engine; setup margin 0.10 ns in the tree and global
       route (placed +0.286)
     - +0.191
     - 0
     - +0.071
     - none
     - 0
     - 1.475
     - ``r016_grade150_engine_and_margins.rst``
   * - T3
     - f02a810, placement margin 0.10 ns
     - uncommitted settings (placed +0.254)
     - +0.197
     - 0
     - +0.054
     - none
     - 0
     - 1.475
     - ``r016_grade150_engine_and_margins.rst``
   * - T4
     - bd3dc65 (branch)
     - per-bin ``G*K`` and ``GX*E`` staged, N = 4, 332 flops; placement only
     - +0.323
     - 0
     - not timed
     - not routed
     - not routed
     - 1.490
     - ``r016_grade150_engine_and_margins.rst``
   * - 17
     - b08c5b0
     - placement repair up to +0.3 ns (placed +0.332)
     - +0.230
     - 0
     - +0.038
     - none
     - 0
     - 1.475
     - ``r016_grade150_engine_and_margins.rst``
   * - 18
     - 2a7d535
     - timing ECO on the routed database, spares in the regions; whole
       sign-off run: SIGNOFF PASS
     - +0.078
     - 0
     - +0.004
     - none
     - 0
     - 1.475
     - ``r018_grade150_eco_and_signoff.rst``
   * - 19
     - 8fa0514
     - the ECO's far flop on a copy of its leaf driver, decap refilled;
       own checks and whole sign-off run: SIGNOFF PASS
     - +0.077
     - 0
     - +0.004
     - none
     - 0
     - 1.475
     - ``r018_grade150_eco_and_signoff.rst``
   * - 20
     - 68b0523
     - a three-buffer delay below the macros' nodes, macro roots, far
       registers moved to near leaves, decap refill in the ECO; own checks
       pass; partial sign-off run (no DRC, LVS or RTL checks)
     - +0.074
     - 0
     - +0.064
     - none
     - not run
     - 1.475
     - ``r020_grade150_macro_lead.rst``
   * - 21
     - 68b0523
     - one call of ``make signoff`` for all three designs on a fresh clone:
       three SIGNOFF PASS; the grade's fill timing fails (setup -0.008 ns),
       so the call ends with exit 2
     - +0.074
     - 0
     - +0.064
     - none
     - 0
     - 1.475
     - ``r021_one_call_three_designs.rst``
   * - 22
     - c22babe
     - the grade's fill kept clear of the 16 worst paths to each endpoint;
       fill timing setup +0.052 ns, hold +0.062 ns; whole sign-off run of
       the grade: SIGNOFF PASS
     - +0.074
     - 0
     - +0.064
     - none
     - 0
     - 1.475
     - ``r021_one_call_three_designs.rst``
   * - 23
     - c22babe
     - one call of ``make signoff`` for all three designs on a fresh clone
       and a new machine: three SIGNOFF PASS, every own check, view check
       and fill timing passes, exit 0; then the release runs of all three
       (SIGNOFF PASS) and the grade's extra-rule DRC (0 violations)
     - +0.074
     - 0
     - +0.064
     - none
     - 0
     - 1.475
     - ``r023_one_call_release_1_2.rst``
   * - 24
     - 94e1e3a
     - the derivative on release 1.0's settings: no endpoint placed below
       +0.3 ns (+0.461 ns worst); to the GDS; capacitance (3 pins) and
       scan-mode removal (-0.056 ns) fail, and the fill costs 0.32 ns
       (setup -0.047 ns with it)
     - +0.102
     - 0
     - -0.056
     - none
     - 0
     - 1.443
     - ``r024_mult3_first_layout.rst``
   * - 25
     - c662b91
     - the derivative's own settings: slack and electrical checks pass,
       setup +0.230 ns and hold +0.102 ns with the fill; every own check
       passes
     - +0.311
     - 0
     - +0.102
     - none
     - 0
     - 1.443
     - ``r025_mult3_settings.rst``
   * - 26
     - 7a46e97
     - ``make signoff-mult3`` on run 25's build: SIGNOFF PASS
       atyrau_fdeq_mult3, every own check, view check and fill timing
       passes, exit 0; extra-rule DRC on run 25's GDS (0 violations);
       release run
     - +0.311
     - 0
     - +0.102
     - none
     - 0
     - 1.443
     - ``r026_mult3_signoff.rst``
   * - 27
     - e203e3e
     - the bench of every design with the short-stream tests and the
       latency of every block: release 1.0 and revision B fail
       ``overwrite``; the grade and the derivative pass every run (worst
       block 89,711 and 103,721 ns); the derivative without its mends
       lost a block and reached 164,476 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - ``r027_short_streams_bench.rst``
   * - 28
     - e203e3e, a5d7f1a, 1defdba
     - the derivative with its mends to the GDS: the first layout misses
       hold from ``scan_in[2]`` (-0.108 ns) and removal (-0.048 ns); with
       delay cells against 0.50 ns, ``make signoff-mult3``: SIGNOFF PASS
       atyrau_fdeq_mult3, every own check, view check and fill timing
       passes
     - +0.257
     - 0
     - +0.038
     - none; 45 congested gcell edges
     - 0
     - 1.443
     - ``r028_mult3_mends.rst``
   * - 29
     - e203e3e, 1defdba
     - the grade with the capture mend to the GDS: the first layout misses
       hold from ``scan_in[2]`` (-0.051 ns); with delay cells against 0.40
       ns, the whole sign-off run; the own clock check fails (skew 0.324
       ns over ``clk`` against 0.30 ns)
     - +0.146
     - 0
     - +0.027
     - none; 74 congested gcell edges
     - 0
     - 1.470
     - ``r029_grade150_mend.rst``
   * - 30
     - 0efc0aa
     - function checks of release 1.0 and revision B on their released
       layouts: SIGNOFF PARTIAL, open on the pending rows of ``overwrite``
       (bench, netlist simulations, coverage, mutants)
     - not timed
     - not timed
     - not timed
     - run 23's layouts
     - not run
     - 1.496
     - ``r030_release_b_function.rst``
   * - 31
     - 9f2f50e (before its settings)
     - release 1.0 with the capture mend to the GDS, revision B's ECO on it:
       sign-off hold misses from ``scan_in[2]`` (-0.020 ns); the grade and
       the derivative rebuilt with the common port-hold settings to the same
       DEF and GDS
     - +0.200
     - 0
     - -0.020
     - not read
     - 0
     - 1.494
     - ``r031_release_mend_layout.rst``
   * - 32
     - 9f2f50e
     - release 1.0 and revision B with the capture mend and delay cells
       before the scan chain heads: both whole sign-off runs pass
     - +0.148
     - 0
     - +0.064
     - none; 41 congested gcell edges
     - 0
     - 1.494
     - ``r032_release_b_mend_signoff.rst``
   * - 33
     - 2a49e5e
     - the derivative's bench with ``slot_wait`` and
       ``reset_datapath_sweep``: bench, coverage, mutants (26 of 30, 18 of
       20) and netlist simulations pass on run 28's layout; the test
       command on a fresh clone, 17 passed
     - not timed
     - not timed
     - not timed
     - run 28's layout
     - not run
     - 1.443
     - ``r033_mult3_mutant_tests.rst``
   * - T5
     - 9f2f50e with the clock step
     - the grade with its clock leaf across ``u_bank1`` moved to its own
       side: the own clock check passes (0.277 ns), sign-off setup misses by
       0.020 ns to ``gain_scale[10]``, whose driver cannot grow
     - -0.020
     - not read
     - +0.050
     - not read
     - not run
     - 1.470
     - ``r034_grade150_clock_leaves.rst``
   * - 34
     - 5cf9317
     - the grade with the clock step and buffers beside slow data edges in
       its timing ECO, to the GDS and ``make signoff-150``'s steps: SIGNOFF
       PASS atyrau_fdeq_150, every own check passes (``clk`` skew 0.279 ns)
     - +0.151
     - 0
     - +0.049
     - none; 80 congested gcell edges
     - 0
     - 1.470
     - ``r034_grade150_clock_leaves.rst``
   * - 35
     - 546d9ea
     - the window check to F0's last ring read (same netlists), the
       highest-rate check, ``make signoff`` for all four designs: SIGNOFF
       PASS for each
     - +0.148
     - 0
     - +0.064
     - as run 32 (same layout)
     - 0
     - as run 32
     - ``r035_window_check_highest_rate.rst``
   * - 36
     - 3ee7e0b, 839317f, d98dd7d
     - the derivative's close start counts the stream's tail, to the GDS:
       the first layout's ECO set a clock driver copy 457 um from its flop
       (clock slew 225 ps against 150 ps); with the copy placed before the
       repair, ``make signoff-mult3``: SIGNOFF PASS atyrau_fdeq_mult3,
       every own check, view check and fill timing passes
     - +0.171
     - 0
     - +0.032
     - none; 247 gcell edges over the adjusted capacity
     - 0
     - 1.452
     - ``r036_mult3_tail_follow.rst``
   * - 37
     - 302bdd3, 7ee0d50, 97562a1
     - the derivative's close start bounded from the block's last symbol, to
       the GDS: the first layout failed sign-off hold (-0.110 ns on scan
       paths into the capture FIFO, -0.001 ns from ``sym_data[8]``); with
       the hold ECO, ``make signoff-mult3``: SIGNOFF PASS
       atyrau_fdeq_mult3, every own check, view check and fill timing passes
     - +0.344
     - 0
     - +0.056
     - none; 159 gcell edges over the adjusted capacity
     - 0
     - 1.452
     - ``r037_mult3_stop_follow.rst``
