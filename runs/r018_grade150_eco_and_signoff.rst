=======================================================
Runs 18 and 19: the grade's timing ECO and sign-off
=======================================================

Run 17's layout passed every check of a sign-off run but two, left out of it
the DRC and LVS (a partial run, ``--only`` every other check)::

    FAIL  slack        82 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.007522 ns (at least 0), u_core.u_bin.cycle[0]$_DFFE_PN0P_/Q to u_core.u_bin.bin_current[26]$_DFF_P_/D
    FAIL  clocks       28 of 32 items passed
        fail slew/func/typ_1p20V_25C: 385.52 ps (at most 150), u_core.u_bin.u_spec0.rdata[8]$_DFF_P_/CLK; 1 of 11262 pins over

The failing path ends in an ``o21ai_1`` that drives 102 fF at 1.53 ns of
slew, 1.26 ns of delay. The flow had timed the same path at +0.23 ns: it
extracts at nominal RC, while sign-off takes the slow corner's maximum RC,
and a weak driver on a long wire feels the difference most. The read
register ``u_spec0.rdata[8]`` sits in its region at the macro's pins, while
the tree's clustering had put it on a leaf with eight flops of the
per-bin pipeline 367 um away. The grade's own spare check also failed: the
squares along the north edge have rows only in the read registers' region
under ``u_chan`` and ``u_soft``, and legalization kept the spare groups out
of it.

Fixes
=====

- A timing ECO stage (``flow/eco_timing.tcl``) on the routed database,
  before the final stage, in the grade alone. It repairs setup by cell
  sizes alone to +0.30 ns on the flow's nominal wires, gives a far flop with
  a slow clock edge a copy of its leaf driver on the same parent net, puts
  each changed cell in the nearest spot where only decap stands, refills
  the spots that it leaves, and routes the changed nets again.
- Spare cells that the global-route stage places inside a read-register
  region join its group.

Run 18 (commit 2a7d535) had the ECO's first form, which hung the far flop
behind a buffer on its leaf net. Its whole sign-off run passed::

    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.078 ns and hold +0.004 ns (``scan_in[2]`` into the first flop
of chain 2, at the fast corner). Its own checks showed the buffer clocking
the flop 0.35 ns late, which took the per-bin branch's skew to 0.423 ns, and
six runs of free sites without decap where the ECO had taken decap away.
Run 19 (commit 8fa0514) gives the far flop a copy of its leaf driver instead
and refills the sites with decap.

=====================================  ==============  ==============
figure                                 run 18          run 19
=====================================  ==============  ==============
ECO: cells changed or added            5               5
ECO: nets routed again                 11              11
ECO: router markers, antennas          0, 0            0, 0
flow's setup WNS after the ECO (slow)  +0.328 ns       +0.328 ns
per-bin branch skew (slow)             0.423 ns        0.237 ns
free runs of 4 sites without decap     6               2
=====================================  ==============  ==============

Macro reads in run 18's sign-off
================================

``make macro-reads-150`` times every macro's worst read at the slow corner
and the worst hold at its inputs at the fast corner, on the sign-off run's
layout and parasitics:

=========  ===================  ======================
macro      read setup, slow     input hold, fast
=========  ===================  ======================
u_chan     +0.827 ns            +0.131 ns
u_spec0    +0.440 ns            +0.150 ns
u_spec1    +0.693 ns            +0.141 ns
u_cap0     +0.421 ns            +0.166 ns
u_cap1     +0.459 ns            +0.131 ns
u_bank0    +0.699 ns            +0.092 ns
u_bank1    +0.673 ns            +0.142 ns
u_bank2    +0.719 ns            +0.132 ns
u_bank3    +0.705 ns            +0.113 ns
u_soft0    +0.983 ns            +0.191 ns
u_soft1    +0.735 ns            +0.158 ns
=========  ===================  ======================

Every read keeps at least +0.42 ns, although the routed leads are smaller
than the tree stage aimed at (below).

Own checks of run 19
====================

============================  ===============================================================
check                         result
============================  ===============================================================
scan shift                    PASS, chains of 2,816, 2,815, 2,816 and 2,815 flops
four-state reset              PASS, 9 outputs known in every sample
MBIST                         PASS, 11 of 11 macros, 2,827.4 cycles (18.85 us at 6.666 ns)
MBIST with a stuck bit        PASS, ``u_bank2`` alone fails (``MBIST_FAIL`` 0x0010)
idle power at 150 MHz         PASS, 4.758 mW against 61.424 mW under load, 7.7 % (typical
                              corner, an estimate)
spares                        PASS, 81 groups in 81 squares
final floorplan               PASS
decap                         FAIL, 2 free runs of 4 sites or more (12 sites) hold no decap
clocks                        FAIL, 129 of 140: register skew 0.237 ns at most (limit 0.30),
                              insertion 2.13 ns (limit 3.0); the lead of 8 macros at the slow
                              corner and 3 at the fast corner below the window
============================  ===============================================================

The tree stage measured the macros' leads on placement-estimated wires, and
routing took 0.11 to 0.15 ns of them. The ``u_cap`` branches, which are
shallow, gave at most 0.07 ns at the tree stage. At the slow corner the
leads read 0.07 to 0.35 ns, against the window of 0.3 to 0.7 ns. The window
is the specification's and stays: the reads still meet setup with room, but
the tree does not give the lead that the budget took, and the next
attempt must tap the shallow branches higher and aim the tree stage above
the routed target. One of the two free runs without decap adjoins a cell
that the ECO resized (``_139353_``, at 1,215.84 um and 1,262.52 um), and
the ECO's refill, which must also close narrow gaps, gives plain fill
where decap fits; the other has not been traced.

The whole sign-off run of run 19, on the same build after the own checks,
ended::

    PASS  slack        84 of 84 items passed, 697 s
    PASS  clocks       32 of 32 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 2409 s
    SIGNOFF PASS atyrau_fdeq_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.077 ns, hold +0.004 ns, 69.43 mW under the workload, a static
drop of 0.71 % on VDD and 0.69 % on VSS, 98.9 % of lines and 98.1 % of
branches covered, and 27 of 30 and 18 of 20 mutants caught. It wrote the
grade's figures into ``runs/signoff.csv``. CI's test command on a fresh
clone of commit 8fa0514, beside the run, ended ``14 passed, 0 failed`` in
25.5 minutes.

On the same build the view check passed on the grade's hand-off folder
(``views: PASS, files, lef, liberty, spef, sdc, exceptions, chains, gds``)
and the fill timing passed with setup +0.057 ns at the slow corner and hold
+0.006 ns at the fast corner. Its first try read the release's mode files
and failed, since its timing without the fill was 0.834 ns off the sign-off
run's; it now reads the grade's (commit after 8fa0514).

The release run on the same build, at commit 13db9c2, ended ``SIGNOFF PASS
atyrau_fdeq_150: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, its record item 18 of 18.

Not run on the grade: the kit's extra DRC rules and one call of ``make
signoff`` for all three designs.
