===========================================
Run 5: the first whole sign-off run
===========================================

``signoff run signoff/atyrau_fdeq.toml -j 8`` on the GDS, DEF and netlist of
run 4, in all four modes at the slow, typical and fast corners. It took 75
minutes, most of it in the kit's DRC and LVS decks (35 and 39 minutes). The
verdict was FAIL, with 25 checks passed::

    SIGNOFF FAIL atyrau_fdeq (not signed off): 25 passed; failed: crossings, routing, drc, sdc, record;
    not applicable: frozen, rebuilt, levels, faults

Figures
=======

=====================================  ===========================================
figure                                 run 5
=====================================  ===========================================
die, core                              2,837 um square (8.05 mm2), 2,116.8 um
synthesized cells                      81,600
setup slack, func, slow / typ / fast   +0.113 / +2.683 / +4.098 ns
hold slack, func, slow / typ / fast    +0.249 / +0.147 / +0.068 ns
setup slack, scan modes, slow          +12.043 ns
hold slack, scan shift, fast           +0.057 ns
power (typical corner, workload)       65.1 mW, of which 12.5 mW clock, 7.1 mW macros, 3.9 mW pads
static IR drop, worst rail             0.64 % (7.7 mV)
wire length                            5.73 m on Metal2 to Metal5
=====================================  ===========================================

The mbist mode gives the same slacks as func. LVS, IR drop, power, every
slack and electrical item, equivalence with the RTL and with the synthesized
netlist, the gate-level simulation and the mutants passed.

Failures
========

Port budgets
    The sdc check now reads each pad port's budget against the clock's edge
    at the pin, where the constraints had counted it from the mean arrival at
    the registers::

        fail input_delay/func: spi_csn, spi_mosi: [0.9907, 20.99] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 20); sym_data[0], ... [3.529, 19.53] ns (min at most 2, max at least 18)
        fail output_delay/func: spi_miso: [-0.9907, 19.01] ns against the pin edge (min at most 0, max at least 20)
        fail input_delay/scan_capture: rst_n, scan_in[0], ... [2.382, 12.38] ns (min at most 0, max at least 10)

    The constraints now name the clock alone in every external delay (commit
    79b1882), so the tree's insertion falls on the chip's side and hold repair
    after the tree works against it. The project's own clock check had shown
    the same thing at the spi_mosi pin as a hold miss of 0.441 ns at the slow
    corner.

Crossings
    3,594 crossings in each of func and mbist had no entry. The entries that
    followed were tried with ``--only crossings`` on this netlist: every
    crossing was then listed, but the reset entry still failed, because
    ``rst_n`` reached the clock gates' enables and datapath logic directly::

        fail reset/rst_n: rst_n reaches u_core.u_cg_bin.u_cell.GATE, which is no flip-flop, ... and 1247 more

    Tracing the path in the timer with the func constraints showed
    ``rst_n`` through two NAND gates into ``dp_rst_n``, with case analysis
    leaving both at X: synthesis had folded ``test_mode ? rst_n :
    dp_release`` into the logic behind it. The bypasses now go through a kept
    mux cell (commit 58986cd).

Routing
    The router's own check stopped on ``[ERROR DRT-0302] Unsupported multiple
    pins on bterm clk``, and the layer check found 42 nets above Metal5. The
    pad ring had given each port two pins on TopMetal2, one on the pad's own
    pin and one on its bond pad. Each port now has one pin on Metal5 over its
    pad's pin (commit 8d6e1d4).

DRC
    Density only: the global Metal2 density (rule M2.j, 35 %) and the Metal2 to
    Metal5 coverage of 800 um windows (M2Fil.h to M5Fil.h, 25 %, in 36, 14, 12
    and 16 windows). Front-end, Metal1 and top-metal density passed. The fill
    in ``flow/gds.py`` leaves 1 um to drawn metal and uses 2 um squares, which
    does not reach into the routed core.

Record
    ``runs/signoff.csv`` had no row, since the run was made without
    ``--record``.

Not checked here
================

The kit's extra DRC rules (``decks.extra_rules = false``, over an hour at
this size). The inside of the macros, pads and bond pads, which are black
boxes to DRC and LVS. The 841 markers where a bond pad meets its I/O cell were
not counted by the check.
