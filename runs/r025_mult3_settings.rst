==================================================
Run 25: the derivative's own settings, own checks
==================================================

Run 25 built the derivative again from its floorplan on commit c662b91,
with the four settings that run 24's faults called for
(``flow/mult3.tcl``): 20 % of capacitance in hand, removal delay cells
against 0.30 ns, an ECO setup margin of 0.40 ns and the fill kept clear of
the 16 worst paths to each endpoint. Synthesis and placement did not change,
so the endpoint count stands (no endpoint below +0.3 ns, start of
placement 51.9 %).

Routing
=======

=========================  ==================  ==================
stage, slow corner         setup WNS           hold WNS (fast)
=========================  ==================  ==================
clock tree                 +0.286 ns           +0.052 ns
global route               -0.413 ns           +0.073 ns
detailed route             +0.370 ns           +0.067 ns
timing ECO, nominal wires  +0.403 ns           +0.067 ns
=========================  ==================  ==================

Global routing timed the per-bin paths from ``gain_im`` into
``unbiased_im`` at -0.41 ns with its own wire estimate, and the extraction
after detailed routing put them above +0.37 ns, as in run 24, where the same
paths read +0.06 ns at global route. The global route ended with 113
overflowing tracks on 101 gcell edges and no edge short of tracks. The scan
capture mode's removal repair placed 241 delay cells, against 136 in run 24.
The ECO resized 3 cells and routed 6 nets again, with no router marker and
no antenna fault.

Sign-off checks
===============

::

    PASS  slack        84 of 84 items passed, 214 s
    PASS  electrical   37 of 37 items passed, 214 s
    figures: period_ns=7.5 setup_slack_ns=0.31055 hold_slack_ns=0.10187

The fill timing against that partial run (``make fill-timing
DERIVATIVE=mult3``) passed::

    func          setup slow        +0.311    +0.311     +0.230    -0.080             0
    func          hold fast         +0.102    +0.102     +0.107    +0.005             0
    fill timing: PASS, 352 s

The worst loss to the fill is now 0.185 ns on the paths from ``gain_re[9]``
into ``unbiased_re``, which keep +0.230 ns.

====================================  ===========  ===========
figure                                run 24       run 25
====================================  ===========  ===========
setup, slow corner                    +0.102 ns    +0.311 ns
setup with the fill                   -0.047 ns    +0.230 ns
removal, scan modes, fast corner      -0.056 ns    passes
hold, fast corner                     +0.107 ns    +0.102 ns
capacitance over the limit            3 pins       none
====================================  ===========  ===========

Own checks
==========

``make handoff-mult3 own-checks-mult3`` passed every own check on the final
netlist and layout:

- memory test: 11 macros pass March C- in 2,828 cycles, with the chip
  identifier 0xFDE2 read over SPI; the planted stuck bit fails
  ``u_core.u_engine.u_bank2.u_macro`` alone
- scan shift: 4 chains of 2,811, 2,811, 2,810 and 2,811 flops, shifted whole
- four-state reset: 9 outputs known in every sample during and after the
  reset
- idle power: 4.354 mW against 70.558 mW under the three-pass workload,
  6.2 % (limit 15 %), typical corner, an estimate
- spares: 1,134 spare cells in 81 groups, one in each 250 um square, none
  used (7 items)
- decap: 146,082 decap cells on 967,392 of 1,936,946 row sites, 67,694
  sites under plain fill (2 items)
- clocks: ``clk`` insertion 2.450 to 2.813 ns at the slow corner, 0.363 ns
  over the domain (limit 0.70 ns), worst branch ``u_cg_bin`` 0.355 ns (70
  items)
- final floorplan: 111 items
