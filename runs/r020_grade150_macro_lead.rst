=================================================
Run 20: the grade's macro lead and decap refill
=================================================

Run 19 left two of the grade's own checks failing. The clock check found
the lead of 8 macros below its window of 0.3 to 0.7 ns at the slow corner
(0.07 to 0.35 ns) and 3 below 0.1 ns at the fast corner. The decap check
found 2 free runs of row sites without decap after the timing ECO.

Causes
======

Lead. The tree stage's log of run 19 gives every trial tap of each macro.
Walking up from a read register to the pad, the highest node that the stage
could take was the net below each branch's clock gate, and the capture
branch is only 0.6 ns deep below its gate (gate output 1.53 ns, registers
2.13 ns at the tree stage's estimate). A macro hung on a node needs a
``sg13g2_buf_16`` at the node and, beyond 400 um, a ``sg13g2_buf_4`` beside
the macro: 0.21 ns for a tap alone and 0.34 to 0.47 ns with both, from the
trials. So the best tap of ``u_cap0`` gave 0.06 ns, and of the others 0.15
to 0.33 ns. A trial in a scratch folder that let the macros hang on the
gates' outputs (``buf_16`` there) gave 0.21 to 0.48 ns, but delayed each
branch by 0.08 ns, since the gate cell ``sg13g2_slgcp_1`` drives weakly.
Routing did not take the lead away: the routed leads of run 19 are within
0.03 ns of the tree stage's.

Decap. In the final DEF of this run's first try, which had the tree's
changes alone, each free run lies where the ECO moved a resized cell away (``_084728_``, an
``sg13g2_inv_8`` made ``sg13g2_inv_16``, left 10 sites at 1,202.88 um,
1,795.50 um). The ECO's ``filler_placement`` with decap and fill cells
together filled such gaps with ``sg13g2_fill_2`` alone (five in that gap),
and of 48,436 cells it placed only 11 were decap. Before the fix, the
decap check found 8 free runs (44 sites) on that layout.

Fixes
=====

- The tree stage puts a delay of three buffers (``buf_2``, ``buf_2``,
  ``buf_4``, about 0.35 ns at the slow corner) below every node where macros
  may hang and above every register of ``clk``: between each of the six
  clock gates and its tree, and above each of 7 highest subtrees of the
  root branch that hold registers alone (13 chains). A branch whose read
  registers a macro leads gets a root buffer (``sg13g2_buf_8``) on its
  gate's output, above the delay (4 roots). The taps inside a delay are
  not candidates, since one would shift its whole branch.
- A tap whose lead is too long gets ``buf_4`` buffers in front of its own,
  about 0.13 ns each, up to three, and the stage keeps the tap and count
  nearest 0.5 ns (10 such buffers in this run).
- A register that clustering hung more than 150 um from its leaf driver
  moves to the nearest leaf of its branch with fewer than 8 loads, or else
  onto a copy of the nearest leaf's driver on the same parent net (5 moved,
  18 copies). This is the case of ``u_spec0.rdata[8]``, 366 um from its leaf,
  which the ECO had hung on a copy of that far leaf's driver beside the
  flop: that flop came 0.045 to 0.06 ns after every other register and took
  the ``clk`` domain's skew to 0.302 and then 0.330 ns in two intermediate
  tries of this run. Now the ECO finds no such flop.
- The ECO fills each gap beside a spot that a changed cell left or took with
  the widest decap cells that fit, from the gap's left end, before the
  placer closes the rest with fill (11 decap cells in this run).

The run took five tries on the same placement, each from the tree stage:

1. the delay, roots and trims alone: leads 0.48 to 0.63 ns, but 8 free
   decap runs, and the ``clk`` domain's skew 0.302 ns from the ECO's copy
   of the far leaf driver;
2. with the decap refill and moves to leaves with room: 0 decap runs, but
   no leaf with room lay near ``u_spec0.rdata[8]``, and the skew read
   0.330 ns;
3. with the copies of near leaf drivers: the sign-off ``equiv`` check
   failed, because each new clock cell had the same name as its net, which
   the netlist reader takes for a duplicate (``clock_leaf_1``; the macro
   roots had the same fault);
4. the nets renamed: the tree stage stopped, since it still looked the
   macro roots' nets up by the cells' names;
5. this run.

Figures
=======

Commit: the one that adds this record. Placement is run 19's, unchanged.

=====================================  ==============  ==============
figure                                 run 19          run 20
=====================================  ==============  ==============
tree stage, setup WNS (slow)           not recorded    +0.289 ns
global route, setup WNS (slow)         not recorded    -0.657 ns
detailed route, setup WNS (slow)       not recorded    +0.171 ns
after the ECO, setup WNS (slow)        +0.328 ns       +0.297 ns
after the ECO, hold WNS (fast)         not recorded    +0.066 ns
ECO: cells changed or added            5               12
ECO: nets routed again                 11              36
ECO: router markers, antennas          0, 0            0, 0
macro lead, slow corner                0.07 to 0.35    0.48 to 0.64 ns
macro lead, fast corner                0.03 to 0.16    0.20 to 0.28 ns
register skew, worst branch (slow)     0.237 ns        0.225 ns
``clk`` domain skew (slow)             0.260 ns        0.293 ns
insertion of ``clk`` (slow)            2.13 ns         2.46 ns
free runs of 4 sites without decap     2               0
=====================================  ==============  ==============

The global route's estimate reads 0.66 ns short on one per-bin path
(``gain_scale[2]`` to ``unbiased_im[14]``); detailed routing and extraction
give +0.171 ns, as release 1.0's runs read setup worse at global route than
after it.

The ``clk`` domain's skew is within 7 ps of its limit of 0.30 ns: the
per-bin branch's latest register (2.458 ns) against the SISO branch's
earliest (2.165 ns). It is a thin margin, and the next change to the tree
should balance the branches' chains one against another.

Own checks of run 20
====================

``make own-checks-150`` on run 20's build:

============================  ===============================================================
check                         result
============================  ===============================================================
scan shift                    PASS, chains of 2,816, 2,815, 2,816 and 2,815 flops
four-state reset              PASS, 9 outputs known in every sample
MBIST                         PASS, 11 of 11 macros, 2,827.4 cycles (18.85 us at 6.666 ns)
MBIST with a stuck bit        PASS, ``u_bank2`` alone fails (``MBIST_FAIL`` 0x0010)
idle power at 150 MHz         PASS, 4.876 mW against 61.597 mW under load, 7.9 % (typical
                              corner, an estimate)
spares                        PASS, 1,134 cells in 81 groups, 81 squares
final floorplan               PASS
decap                         PASS, 145,278 decap cells; no free run of 4 sites without one
clocks                        PASS, 140 of 140: register skew 0.225 ns in the worst branch and
                              0.293 ns over the ``clk`` domain (limit 0.30), insertion 2.46 ns
                              (limit 3.0); macro leads 0.48 to 0.64 ns slow, 0.20 to 0.28 ns
                              fast
============================  ===============================================================

Sign-off
========

A partial sign-off run on run 20's build (``--only`` every check but the
RTL's bench, coverage and mutants, which run 20 does not change, and DRC
and LVS, which were left to the whole run) ended::

    SIGNOFF PARTIAL atyrau_fdeq_150 (not signed off): 22 passed; not run: bench, coverage, mutants, rtl, frozen, drc, lvs, rebuilt, levels, goals, faults, record

with setup +0.074 ns (slow, ``func`` and ``mbist``), hold +0.064 ns (fast,
scan modes; run 19 read +0.004 ns), a static drop of 0.72 % and 69.6 mW under
the workload at the typical corner. The whole run of the same commit is run
21, one call of ``make signoff`` for all three designs.

Macro reads
===========

``make macro-reads-150 GRADE_SIGNOFF=build/signoff/partial_150`` on the
partial run's layout and parasitics, against run 18's whole run:

=========  ==================  ==================  =================  =================
macro      read setup, slow,   read setup, slow,   input hold, fast,  input hold, fast,
           run 18              run 20              run 18             run 20
=========  ==================  ==================  =================  =================
u_chan     +0.827 ns           +1.002 ns           +0.131 ns          +0.199 ns
u_spec0    +0.440 ns           +0.622 ns           +0.150 ns          +0.217 ns
u_spec1    +0.693 ns           +0.894 ns           +0.141 ns          +0.166 ns
u_cap0     +0.421 ns           +0.717 ns           +0.166 ns          +0.172 ns
u_cap1     +0.459 ns           +0.730 ns           +0.131 ns          +0.159 ns
u_bank0    +0.699 ns           +0.906 ns           +0.092 ns          +0.172 ns
u_bank1    +0.673 ns           +0.896 ns           +0.142 ns          +0.195 ns
u_bank2    +0.719 ns           +0.944 ns           +0.132 ns          +0.159 ns
u_bank3    +0.705 ns           +0.938 ns           +0.113 ns          +0.117 ns
u_soft0    +0.983 ns           +1.143 ns           +0.191 ns          +0.178 ns
u_soft1    +0.735 ns           +1.111 ns           +0.158 ns          +0.159 ns
=========  ==================  ==================  =================  =================

Every read now keeps +0.62 ns or more, and every macro input +0.117 ns of
hold at the fast corner.

Extra DRC rules
===============

``make drc-extra-150`` on run 20's GDS (SHA-256 06e35ddbeb6f), which run 21
rebuilt (below):

- The first try, with the default ``DRC_EXTRA_THREADS=2``, was started beside
  run 21 with the kernel's out-of-memory score of its processes set to the
  highest, so that a shortage would end it and not the sign-off run. The
  kernel ended its 13 GB KLayout process 50 minutes in, during release 1.0's
  sign-off run.
- The second try, ``make drc-extra-150 DRC_EXTRA_THREADS=8``, also beside
  run 21: with 8 cores the sign-off command splits the extra rules into
  several KLayout runs of 2 to 7 GB each. It ended::

      PASS  drc          3 of 3 items passed, 4603 s
      SIGNOFF PARTIAL atyrau_fdeq_150 (not signed off): 1 passed; not run: ...

  863 rules, 0 violations; the 841 markers where a bond pad meets its pad cell,
  inside black boxes, are not counted, as in release 1.0 and revision B.
