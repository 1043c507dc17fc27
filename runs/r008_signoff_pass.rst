=========================================
Run 8: scan stitch, fill, and sign-off
=========================================

The flow from synthesis to the GDS at commit bae3984 (the RTL of the freeze,
58986cd), then the project's own checks and the whole sign-off run with
``--record``. Against run 7 it holds the stitch that joins each chain to the
scan-out gate's tied input (commit 734db5f) and the new density fill
(commit bae3984). The stages were run one by one (``make gds``, ``make
views``, each own check, then ``signoff run``), which is what ``make
signoff`` does in one call.

Flow
====

=============================================  ==================================
figure                                         run 8
=============================================  ==================================
utilization at the start of placement          51.4 %
placed setup WNS (ideal clocks, slow)          +0.377 ns
scan chains                                    2,803, 2,804, 2,803, 2,803 flops
removal delay cells in the scan-mode session   98
global route                                   117 edges over the adjusted
                                               capacity, none over the tracks
router markers, antenna violations             0, 0
flow's extracted WNS slow, hold fast           +0.217 ns, +0.062 ns
=============================================  ==================================

Sign-off
========

::

    PASS  crossings    13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   37 of 37 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       32 of 32 items passed
    PASS  sdc          40 of 40 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================  ==========  ==========  ==========  ==========  ==========  ==========
mode                    setup slow  setup typ   setup fast  hold slow   hold typ    hold fast
======================  ==========  ==========  ==========  ==========  ==========  ==========
``func``, ``mbist``     +0.132      +2.855      +4.404      +0.340      +0.189      +0.096
``scan_capture``        +13.060     +14.043     +14.391     +0.340      +0.189      +0.096
``scan_shift``          +13.060     +14.043     +14.391     +0.340      +0.189      +0.096
======================  ==========  ==========  ==========  ==========  ==========  ==========

Slacks are in ns; hold includes removal.

=====================================  ==============================================
figure                                 run 8
=====================================  ==============================================
die, core                              2,868 um (8.23 mm2), 2,147.04 um
synthesized, placed cells              87,214, 107,847
cell area                              1.600 mm2
power (typical corner, workload)       67.3 mW: 48.2 internal, 19.0 switching,
                                       0.13 leakage; 13.6 clock, 7.1 macros,
                                       4.1 pads
static IR drop                         VDD 8.34 mV (0.70 %), VSS 7.77 mV (0.65 %)
wire length                            6.10 m
coverage, mutants                      98.5 % lines, 97.8 % branches; 26 of 30,
                                       18 of 20
=====================================  ==============================================

The IR drop per rail is the largest drop in the check's voltage file of each
net. Power and IR rest on the typical corner and the bench's workload
without cell delays, so glitch power is left out.

Own checks on the same layout
=============================

::

    scan shift: PASS, 4 chains of [2803, 2804, 2803, 2803] flops, balanced, falling-edge flops at the heads, shifted whole
    four-state reset: PASS, 9 outputs known in every sample during and after the reset
    1134 spare cells in 81 groups (0 drive other logic), 81 squares of 250 um need one
    1936946 row sites: 990478 under 149263 decap cells, 64797 free (43779 fill cells); the smallest decap takes 4 sites
    floorplan: 111 passed, 0 failed
    clocks: 70 passed, 0 failed (clk skew 0.247 ns over the domain, insertion 2.397 to 2.644 ns at the slow corner)
    views: PASS, lef, liberty, spef, sdc
    idle power: PASS, idle 4.358 mW against 61.623 mW under load, 7.1 % with a limit of 15 %

The bad-input tests of the simulation checks (``make check-sim-tests``) ran
on this layout's netlist as well: each of the 10 cases failed as it should.

Not checked here
================

The kit's extra DRC rules (``decks.extra_rules = false``), which include the
fill-to-fill space. The inside of the macros, pads and bond pads, and the 841
markers where a bond pad meets its I/O cell. Fill in the timing extraction.
