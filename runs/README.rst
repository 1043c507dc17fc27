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
revision, run 11, as the sign-off command's ``--record`` option writes them
(``make signoff``). Runs 9, 10 and 11 wrote release 1.0's figures of run 8
again, and run 11 revision B's figures of run 10.
Rows B1 and B2 are trials of revision B's ECO in scratch folders.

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
