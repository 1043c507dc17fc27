===============
150 MHz grade
===============

``atyrau_fdeq_150`` is a faster grade of the chip, with ``clk`` at 150 MHz
(6.666 ns) in place of 133 MHz. It has revision B's function, register map
and ID (0xFDE1), and release 1.0's pads, package, outline, macros, modes and
other clocks. It is a layout and mask set of its own beside revisions A and
B, which stay as released. Everything that this document does not name is
as in the specification.

Sources and build
=================

The released RTL and testbench are not edited. The grade's own version of
each engine module that it changes stands in ``rtl/grade150/`` under the
same module name. ``make grade-sources`` copies revision B's patched sources,
which carry the capture mend (specification, section RTL freeze).
``grade150/design.json`` names that copy with the engine
modules in their place, and revision B's testbench. ``flow/grade_design.py`` writes it (``make
grade-design``). The grade is built by the same make targets as release 1.0
with ``GRADE=150``, into ``build/flow/grade150``. Its mode files in
``constraints/grade150/`` set the core period and read the shared
constraints, and its layout settings in ``flow/grade150.tcl`` are read over
release 1.0's. The sign-off configuration is ``signoff/atyrau_fdeq_150.toml``.

=========================  ==================  ====================================
figure                     release 1.0         grade
=========================  ==================  ====================================
``clk``                    7.5 ns (133 MHz)    6.666 ns (150 MHz)
``llr_clk``                60 ns               53.328 ns (18.75 MHz)
block period               4,758 core cycles   5,353 core cycles
``block_cycles`` limit     4,745               5,338
latency limit              107,000 ns          107,000 ns
=========================  ==================  ====================================

The reset and crossing bounds of one core period follow the period, and
every other constraint, exception and reason is release 1.0's.

Placed endpoint count
=====================

The shorter period takes 0.834 ns from every ``clk`` path. Release 1.0 lost
0.25 to 0.27 ns between placement and sign-off with the metal fill (run 8:
+0.377 ns placed, +0.132 ns signed off, +0.104 ns with the fill), so the
grade's placed target is +0.3 ns at the slow corner. Release 1.0's RTL
placed with the grade's constraints (run 12) left 45 endpoints below it:

================  ==========  ==========  ========  =======  ===  =========
unit              macro read  multiplier  crossbar  control  all  worst, ns
================  ==========  ==========  ========  =======  ===  =========
SISO decoder      23                                         23   +0.200
transform engine  20          1           1                  22   +0.209
all               43          1           1         0        45   +0.200
================  ==========  ==========  ========  =======  ===  =========

Only the products whose endpoints fail this count get a second register
stage. The grade's own placements are held to the same target: its
placement repairs setup up to +0.3 ns, which sizes the few product
endpoints that end just below it, and the tree and global routing repair to
a margin of 0.10 ns (``flow/grade150.tcl``). None of the per-bin unit's does (its worst is ``z_out`` at +0.336 ns),
so its pipeline, the X sweep timing and the block schedule stay as in the
specification, and the number of added per-bin stages N is 0. The engine's
two endpoints start at the twiddle multiplier's selects, and the macro
reads are moved to the macros' pins.

Transform engine
================

Read-to-write latency stays 8 cycles, which the sweep's slot rule needs, and
every bank, soft-port and ring access falls in the same cycle as in release
1.0. Cycle M is the multiply cycle, cycle 3 of an inverse step and cycle 4 of
a forward one.

=========  =================================================================
cycle      grade's engine
=========  =================================================================
M - 2      each multiplier lane decodes its twiddle exponent, its lane
           choice and the step's direction from registered pipeline state
           into registers of its own
M - 1      each lane's twiddle ROM runs from its exponent register into
           twiddle registers, and the operand choice (crossbar or butterfly,
           and the two-multiplier A/B choice) goes into operand registers
M          the multiply starts at those registers and reduces radix-4 Booth
           rows of both real products to a sum and a carry word, with no
           pre-add and no carry-propagate add
M + 1      the carry-propagate add, rounding at bits 29 to 12
M + 2      the three products of a butterfly are gathered into registers
=========  =================================================================

Taking the twiddle, lane and operand selection out of the multiply cycle
did not make that cycle fit alone: over four placements of nearly the same
netlist it ended between -0.23 and +0.16 ns. The stages were therefore
rebalanced within the 8 cycles. The forward butterfly's first level moved
into the lighter crossbar cycle, the inverse butterfly's two levels take
cycles 6 and 7, and inverse operands enter doubled, so that both directions
take the same product bits with one rounding constant. ``step_inverse`` and
the lane select no longer fan out to both lanes in the multiply cycle. The
grade's modules are ``fft_engine``, ``fft_twiddle_mult``,
``fft_complex_mult`` and ``fft_butterfly`` in ``rtl/grade150/``.

Added flops
===========

The per-bin unit adds no stage, so it adds no flop. The engine's change was
counted from its RTL, with two multipliers, and checked against a synthesis
of the engine alone with the flow's register settings (2,841 flops before,
2,889 after):

==========================================================  ======
added                                                       flops
==========================================================  ======
lane plan: exponent, lane choice and direction, two lanes   24
lane twiddle registers                                      52
lane operand registers                                      72
carry-save sum and carry words                              236
gathered products                                           108
direction copies, bank rotation and fourth-point zero       9
crossbar register widened from 16 to 17 bits                8
total                                                       509
==========================================================  ======

==========================================================  ======
removed                                                     flops
==========================================================  ======
engine twiddle registers                                    78
two-multiplier previous operand, twiddle, valid and second  126
product hold registers                                      72
shared, real and imaginary partial products                 180
``pipe_second`` stage 4                                     1
total                                                       457
==========================================================  ======

The engine thus gains 52 flops (48 after synthesis). Its cells grow more
than its flops, since the Booth rows and the separate butterfly levels are
wider than the released logic.

Macro reads
===========

Each macro's read data is registered in its wrapper. In the grade the flops
on every macro's data outputs are kept to a placement region of three rows
along its pin edge, past the 10 um halo. The placement stage finds them from
the nets of the ``*_DOUT*`` pins and stops if such a net reaches anything but
a flop's data pin. The 64 scan flops of a 1P 256x64 or 2P 256x32 macro fill
three rows of its width to 46 % and 51 %, and the 32 of a 1P 256x32 macro to
43 %.

The read's setup budget comes from the slow-corner Liberty
(``flow/macro_read_budget.py``), with a clock slew of 0.20 ns at the pins, a
load of 0.010 pF on each data output, the 5 % late derate on the access, the
setup of a ``sg13g2_sdfrbpq_1`` at the macro's output slew, 0.23 ns of setup
uncertainty and 0.05 ns of wire from the pin to the flop beside it:

===============================  ====  ======  =======  ========  =====  ========
macro                            port  access  derated  out slew  setup  left, ns
===============================  ====  ======  =======  ========  =====  ========
RM_IHPSG13_1P_256x64_c2_bm_bist  A     5.243   5.505    0.082     0.305  0.577
RM_IHPSG13_2P_256x32_c2_bm_bist  A     5.347   5.614    0.082     0.305  0.467
RM_IHPSG13_2P_256x32_c2_bm_bist  B     5.347   5.614    0.082     0.305  0.467
RM_IHPSG13_1P_256x32_c2_bm_bist  A     5.218   5.479    0.082     0.305  0.602
===============================  ====  ======  =======  ========  =====  ========

A two-port bank thus leaves 0.47 ns for the skew between the macro and its
read registers, the derate of the unshared part of their clock paths and
the loss between placement and sign-off. That loss alone was 0.27 ns in
release 1.0, and the derate takes 10 % of the unshared insertion, about
0.15 ns where the paths part 1.5 ns above the leaves. A read clocked like
any other register would end near +0.05 ns, and would fail with 0.1 ns of
skew the wrong way.

The macros' clock pins are therefore clocked ahead of their read registers
by 0.5 ns. This is a deliberate skew, not a timing exception. Every macro
input comes from a flop beside the macro, so the inputs can give up that
0.5 ns of setup, and their hold gains it. The read registers themselves stay
on the balanced tree, so the paths that leave them keep a whole period.

Clock tree limits
=================

Release 1.0's limits, 0.70 ns of skew and 4.0 ns of insertion, came from a
read path at 7.5 ns and would let a grade tree pass and fail every read. The
grade's limits:

=======================================  =============  ===============================================
limit                                    grade          reason
=======================================  =============  ===============================================
skew over the registers of every         0.30 ns        the placed target of +0.3 ns covers release
branch and domain, slow and fast                        1.0's loss of 0.27 ns, which was measured with
corners (macro clock pins apart)                        0.25 ns of skew
insertion delay of ``clk``               3.0 ns         the unshared derate stays near 0.15 ns
lead of each macro's clock pins over     0.3 to 0.7 ns  0.47 ns left - 0.15 ns derate + 0.3 ns lead -
the mean of its read registers, slow                    0.27 ns loss keeps a two-port read at +0.35 ns;
corner                                                  above 0.7 ns the macro inputs give up setup
                                                        without need
the same lead, fast corner               0.1 to 0.7 ns  the tree's delays are less than half the slow
                                                        corner's there, and the lead has only to keep
                                                        the macro clearly ahead
=======================================  =============  ===============================================

The tree is built over the registers alone, with the macro clock pins taken
off the clock nets, so that every branch, the per-bin unit's among them, is
balanced over its own registers. Release 1.0's per-bin launch registers were
clocked 0.24 to 0.33 ns late against their capture registers. Each macro's
clock pins are then hung on a node of its branch that meets the lead. The
root-branch clock gates stay.

A gated branch is only 0.6 ns deep below its clock gate in the capture unit,
and a macro hung on a node needs a buffer at the node and often one beside
the macro, 0.2 to 0.45 ns together, so no node below the gates gave the
capture macros more than 0.09 ns of lead (runs 18 and 19). The tree
therefore takes a delay of three buffers (``sg13g2_buf_2``, ``sg13g2_buf_2``,
``sg13g2_buf_4``) below every node where macros hang and above every
register of ``clk``: between each clock gate and its tree, and above each
highest subtree of the root branch that holds registers alone. The
registers keep their balance and about 0.35 ns more insertion. A branch
with macros gets a root buffer on its clock gate's output, above the delay,
and its macros hang on that root or on a node below it, with buffers in
front of the tap where the lead is too long (about 0.13 ns each), whichever
comes nearest 0.5 ns at the slow corner. A register that clustering hung
more than 150 um from its leaf driver moves to the nearest leaf of its
branch with room, since the one such read register in run 19 had a slow
clock edge there. A leaf buffer hung across a macro from its driver moves to
another child of the same parent on its own side, where that shifts no
register by more than 0.05 ns. The macros close the vertical layers, so
its net would run round the macro's end, which the tree's estimate
underrates: in run 29 one such leaf came 0.13 ns later than estimated and
set the skew over ``clk`` at 0.324 ns.

The timing ECO on the routed database sizes cells to +0.30 ns at the slow
corner. Sizing ends at the library's largest cell, so a driver on a late
path whose edge is slower than 0.5 ns first gets a ``sg13g2_buf_8`` beside
it, which takes its long wire: four ``sg13g2_and3_2`` above ``u_spec0``
that drove ``gain_scale`` registers below ``u_bank0``, by wires round both
macros, left sign-off at -0.020 ns without it (trial T5).

Floorplan
=========

The outline, pad ring, pad slots, macro rows and utilization target are
release 1.0's. Band C, under ``u_cap0`` and ``u_cap1``, is a quarter full in
release 1.0 while bands A and B are dense, so it gives half its height to
them: the bands take 45 %, 45 % and 10 % of the height that the rows leave,
in place of 40 %, 40 % and 20 %. The start of placement stays within 52 %
and one point.

Schedule
========

The engine's step lengths and the X sweep are unchanged in cycles, so each
step takes 11 % less time. One block period is 5,353 core cycles at
6.666 ns, and the engine's share falls from about 73 % to about 64 %. The
cycle model gives these figures for 24 blocks (``python3 model/run_model.py
schedule --grade 150``), with the ranges and occupancies taken as in the
specification's section "Cycle budget":

=====================================  ===================  ===================
figure                                 NUM_MULT 3           NUM_MULT 2
=====================================  ===================  ===================
latency, cycles                        12,818 to 13,151     13,241 to 13,287
worst latency with the capture, ns     87,850               88,757
acceptance to drop deadline, least     4,460 cycles         4,460 cycles
F0 end to window overwrite, least      6,150 cycles         6,320 cycles
engine busy a block, cycles            3,317 to 3,584       3,240 to 3,414
engine occupancy                       66.0 %               63.6 %
per-bin unit occupancy                 29.8 %               19.9 %
SISO occupancy                         45.1 %               30.0 %
formatter occupancy                    57.5 %               57.5 %
first drop, 24 blocks                  13.63 MHz (x 1.27)   16.45 MHz (x 1.53)
first drop, 120 blocks                 13.11 MHz (x 1.22)   15.96 MHz (x 1.48)
=====================================  ===================  ===================

The latency in cycles grows, since the symbols arrive at the same rate and
a block waits more cycles for the next one, but it shrinks in time. The
worst with two multipliers is 88,757 ns, 18.2 us inside the limit. The
testbench measures ``block_cycles`` at 3,315 (limit 5,338) and a latency of
89,691 ns at the pins in its workload run at 6.666 ns, and 89,711 ns in its
worst block over every case (``sync_mid``, run 27).

Testbench
=========

The grade runs revision B's testbench unchanged, with ``+period_ns=6.666``,
the short-stream cases and ``overwrite`` among its tests.
The overrun run raises the symbol rate past what the core sustains, and a
core 12.5 % faster keeps up with release 1.0's 55 ns symbol period over that
run's blocks, so the grade's design file gives it ``+overrun_ns=48.88``, the
same ratio of symbol period to core period (55 ns x 6.666 / 7.5). That
period lies within the grade's highest symbol rate, whose shortest period is
46.2 ns (specification, section Capture, drops and discards).

Power
=====

Dynamic power grows with the clock by about 12.5 %. In run 19 the sign-off
run's analysis gave 69.4 mW under the workload (67.3 mW in release 1.0) and
a static drop of 0.71 % on VDD and 0.69 % on VSS against the limit of 1.6 %,
1.07 % with the three-pass factor of 1.5. The idle power is 7.7 % of the
power under load. All of these rest on the typical corner and are
estimates.
