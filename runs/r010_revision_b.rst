======================================================
Run 10: revision B as a metal-only ECO, both sign-offs
======================================================

Revision B adds ``IRQ_LOW`` (``CTRL`` bit 2) and reads 0xFDE1 from ``ID``
(specification, section Revision B). The ECO stage ``flow/eco1.tcl`` runs on
release 1.0's routed database, which make rebuilds bit for bit. Run 10 is a
fresh clone of commit 3db469e with an empty build folder and one call of
``make signoff``, which now builds and signs off release 1.0 and then
revision B.

Release 1.0 in run 10
=====================

Release 1.0's part of the call gave the final DEF and GDS of run 9 again
(SHA-256 a57fe417b229 and 2a5a5b0e3acc), and ended::

    SIGNOFF PASS atyrau_fdeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, the view check passed on the hand-off folder, the
fill timing passed, and ``runs/signoff.csv`` was written with the same
figures, so it did not change. A release run
(``signoff run signoff/atyrau_fdeq.toml --release``) on the same release
build and commit ea94fd9, whose release 1.0 files and configuration are those
of run 10, ended ``SIGNOFF PASS atyrau_fdeq: 30 passed; not applicable:
frozen, rebuilt, levels, faults``.

================================================  ==========  ==========
stage                                             start       time
================================================  ==========  ==========
synthesis to placement                            12:36:19    39 s
clock tree to GDS                                 12:36:58    3 min 26 s
hand-off folder                                   12:40:24    27 s
own checks                                        12:40:51    3 min 25 s
whole sign-off run                                12:44:16    42 min 52 s
view check                                        13:27:08    1 min 38 s
timing with the metal fill                        13:28:46    5 min 44 s
worst-path tables                                 13:34:30    49 s
================================================  ==========  ==========

The call then stopped in revision B's own checks. The idle-power check
simulates the workload of revision B's testbench, and its copy had not been
made in the clean build, since only the synthesis asked for the patched
sources::

    build/flow/mult2/eco1/src/tb/atyrau_fdeq_tb.sv:0: error: cannot read this file
    activity: FAIL, the workload did not reach the bench's verdict

Commit 88a9d02 makes the own checks and revision B's part of ``make
signoff`` copy the patched sources first. Revision B's steps were then run on
the same build by ``make signoff-eco1``, the part of ``make signoff`` that
follows release 1.0's. Its ECO stage, GDS and hand-off folder had already
been built by the call, and make kept them, since their inputs had not
changed.

Revision B in run 10
====================

``make signoff-eco1`` (14:29 to 15:15) made the patched sources and their
synthesis (87,389 cells), kept the ECO stage, GDS and hand-off folder that
the call had built, ran revision B's own checks, which all passed, and the
whole sign-off run of ``signoff/atyrau_fdeq_eco1.toml`` (42 minutes), which
ended::

    PASS  frozen       8 of 8 items passed, 428 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS atyrau_fdeq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check found 0 changes to the base layers, pins, pin order,
outline, TopMetal1, TopMetal2, TopVia1 and TopVia2, and the goals read 0
cells added, removed, moved or resized and 26 nets rerouted (at most 30).
Equivalence proved all 11,218 registers' next states against the patched
RTL's synthesis, and the RTL check passed with 10,664 of 11,216 registers
proved and the rest on random runs, as for release 1.0. The mutant draw held
one mutant of ``spi_regs`` (line 162, caught by ``regs``) and none on the
patched lines, and the same six survived. Coverage rose to 98.8 % of lines
and 98.1 % of branches with the new runs.

The view check then failed on one item::

    views spef: typ: no net spare_57_low_2
    views spef: FAIL, 3 faults

The ECO took every load of the tie net ``spare_57_low_2``, and a net of one
pin has nothing to extract. Commit afde663 no longer requires such a net in
the SPEF, and the view check then passed on revision B's hand-off folder.
The fill timing passed with the same figures as release 1.0's.

Slack of each mode, release 1.0 (A) against revision B (B), from the two
sign-off runs of run 10 (ns):

==============  ===========  ================  ================  ================
mode            check        slow, A to B      typical, A to B   fast, A to B
==============  ===========  ================  ================  ================
func, mbist     setup        +0.1324, +0.1323  +2.855, +2.855    +4.404, +4.404
func, mbist     hold         +0.340, +0.340    +0.189, +0.189    +0.0961, +0.0961
func, mbist     recovery     +1.451, +1.448    +3.758, +3.756    +5.036, +5.034
scan_capture    setup        +13.647, +13.647  +14.151, +14.151  +14.391, +14.391
scan_capture    removal      +1.207, +1.199    +0.684, +0.684    +0.373, +0.373
scan_shift      hold         +0.340, +0.340    +0.189, +0.189    +0.0961, +0.0961
==============  ===========  ================  ================  ================

With the fill counted (own check), both revisions read setup +0.104 ns at the
slow corner and hold +0.110 ns at the fast corner. Static IR drop is VDD
8.35 mV (0.70 %) against release 1.0's 8.34 mV, and the workload's power
67.36 mW against 67.35 mW, both at the typical corner and estimates.

The release run of revision B on the same build
(``signoff run signoff/atyrau_fdeq_eco1.toml --release``, 15:16 to 16:13,
with ``make test`` of a fresh clone beside it) held its figures to
``runs/signoff.csv`` and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS atyrau_fdeq_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make test`` on a fresh clone of commit 700b203 ended ``11 passed, 0
failed`` in 14 minutes.

The ECO
=======

The stage took the spare group nearest the centre of the register file's
295 registers (1,252.0 um, 1,924.0 um), group 57 at 61.2 um, and found the
nets that it takes over by their truth tables.

==========================  =============================  ==================================
cell                        master                         place (um)
==========================  =============================  ==================================
``spare_57_flop_10``        ``sg13g2_sdfrbpq_1``           1,251.36, 1,984.50
``spare_57_mux2_7``         ``sg13g2_mux2_1``              1,235.52, 1,980.72
``spare_57_xor2_9``         ``sg13g2_xor2_1``              1,246.08, 1,988.28
``spare_57_a21oi_8``        ``sg13g2_a21oi_1``             1,243.68, 1,988.28
``spare_57_inv_4``          ``sg13g2_inv_4``               1,225.92, 1,980.72
``spare_57_nand2_0``        ``sg13g2_nand2_2``             1,212.48, 1,988.28
``spare_57_nor2_2``         ``sg13g2_nor2_2``              1,216.32, 1,980.72
``spare_57_nor2_3``         ``sg13g2_nor2_2``              1,219.20, 1,988.28
``spare_57_inv_5``          ``sg13g2_inv_4``               1,228.80, 1,980.72
==========================  =============================  ==================================

From the stage's report::

    CTRL write strobe            _031235_ (2 loads)
    read strobe                  net4653 (7 loads)
    read strobe, inverted        _011901_ (7 loads)
    ID read decode               _030885_ (5 loads)
    CTRL read decode             _039304_ (2 loads)
    clock leaf                   clknet_leaf_73__000665_ (6 loads)
    chip reset                   net11390 (4 loads)
    scan enable                  net25342 (6 loads)
    scan: spare_57_flop_10 goes ahead of u_core.u_regs.llr_scale\[6\]$_DFFE_PN0P_

Nine nets are new and sixteen lost or gained pins: the five above with the
write data bit 2, the former next states of ``irq`` and of bits 0 and 2 of
the read word, the clock leaf, the reset and scan enable nets, the scan
input ``u_core.u_regs.u_slave.header[0]`` and the three tie nets of the
group. The router also moved one neighbour, ``net25410``, so 26 nets were
rerouted. The detailed route ended with no marker in two iterations, in
seconds, and ``check_antennas`` found no violation. Every component of the
DEF, filler and decap cells included, is as release 1.0 placed it. The new
flop lengthens scan chain 2 from 2,803 to 2,804 flops.

The ECO's own paths in the flow's extraction, at the slow corner: 4.63 ns of
setup slack into the new flop, 5.55 ns into ``irq``, 3.78 and 3.66 ns into
bits 0 and 2 of the read word.

Masks
=====

``flow/eco_gds.py`` kept release 1.0's fill and drew it again only around
the changed wiring, then XORed each of the 57 layers against release 1.0's
GDS (92 s on 8 threads). Twelve layers differ, on eight masks: Via1 and
Metal2 to Metal5 with the vias between them. Every base layer, Metal1 and
TopMetal1, TopMetal2 with their vias are the same.

=================  ================  =========  =================  =====================
layer              XOR area (um2)    shapes     fill squares out   fill squares laid
=================  ================  =========  =================  =====================
Via1               0.481             13
Metal2             69.867            100
Metal2 fill        85.860            46         46                 11
Via2               4.296             119
Metal3             156.246           78
Metal3 fill        159.720           102        105                15
Via3               1.733             48
Metal4             154.238           31
Metal4 fill        236.320           130        140                39
Via4               0.650             18
Metal5             65.528            8
Metal5 fill        240.960           104        128                92
=================  ================  =========  =================  =====================

Every changed shape lies within 1,209 to 1,327 um in x and 1,880 to 2,046 um
in y. The densities of the kit's fill layers round to release 1.0's in every
figure of the table (Metal2 39.51 % of the die, lowest window 28.95 %).

Trials
======

Two trials on run 9's database came first, in scratch folders.

- Commit 0693262: the stage as above. Equivalence, RTL, structure,
  crossings, frozen and the whole timing group passed in partial sign-off
  runs, with the frozen check at 0 cells added, removed, resized or moved
  and 26 nets rerouted. Two runs of the stage gave the same DEF.
- The ECO nets routed on Metal2 to Metal4 alone (``set_routing_layers``
  lowered to Metal4), so that Metal5 and Via4 would keep their masks. The
  router then took every existing Metal5 wire for a fault: 33,526 markers
  after the first iteration, 15,070 after the fifth, and 189 antenna
  violations. The change was dropped, and Metal5 and Via4 are among the
  masks that change. The frozen table holds TopMetal1, TopMetal2 and the
  vias from Metal5 up.
