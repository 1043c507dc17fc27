====
Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5 % OCV and 0.23 ns setup
uncertainty in, and ideal clocks up to placement. Area is the standard-cell
area at the start of placement, scan flops counted, without macros and pads.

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
