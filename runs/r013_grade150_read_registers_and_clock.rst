=====================================================================
Runs 13 to 15: the grade's bands, read registers and macro clocking
=====================================================================

Runs 13 to 15 build the 150 MHz grade (``make ... GRADE=150``) from revision
B's sources with the released transform engine, each on the commit named
in the runs table. They decided the floorplan and the clocking of the
macro reads.

Run 13: bands alone
===================

Run 13 (commit 38314f0) shrank band C to 10 % of the free height and grew
bands A and B to 45 % each, and placed the grade with release 1.0's
placement otherwise. Placement ended at -0.181 ns with 751 endpoints below
+0.3 ns, 158 of them macro reads and 193 per-bin products. The worst were
``u_spec1`` and ``u_spec0`` reads, whose capture flops the placer had put
up to 870 um from the macro, and the ``u_soft`` flops lay about 1,000 um
from theirs.

A trial in a scratch folder (row T1) placed the same netlist with release
1.0's band shares and ended at +0.202 ns with 36 endpoints below +0.3 ns.
The bands alone therefore did not make the grade, and the reads depended on
where the placer happened to put their flops.

Run 14: read registers at the pins
==================================

Run 14 (commit 127dcee) keeps the 640 flops on the macros' data outputs in
an inclusive region of three rows along each macro's pin edge. Placement
went from -0.181 to +0.308 ns, with no endpoint below +0.3 ns and 119 below
+0.4 ns, and no read flop lies more than 406 um from its pin:

=========  ====================  ===================
macro      worst read, run 13    worst read, run 14
=========  ====================  ===================
u_chan     +0.380                +0.427
u_spec0    -0.174                +0.324
u_spec1    -0.181                +0.376
u_cap0     +0.195                +0.308
u_cap1     +0.120                +0.388
u_bank0    +0.364                +0.516
u_bank1    +0.510                +0.511
u_bank2    +0.156                +0.498
u_bank3    +0.161                +0.487
u_soft0    +0.042                +0.674
u_soft1    -0.011                +0.644
=========  ====================  ===================

The floorplan check passed (start of placement 52.0 %). Run 14 was then
taken through the clock tree and routing with release 1.0's tree, on which
every macro hangs on its branch like a register::

    stage            setup WNS (slow)  setup TNS  hold WNS (fast)
    clock tree       +0.176            0          +0.052
    global route     -0.019            -0.019     +0.072
    detailed route   -0.077            -0.153     +0.068

The failing paths after detailed routing were the per-bin unit's weight
scale (``ratio_lead`` to ``gain_scale``, -0.08 ns) and ``E*conj(S)``
(``bin_pipe`` to ``gradient_im``, -0.01 ns), with the engine's
``step_inverse`` into the twiddle multiplier at +0.03 ns.

Run 15: macros clocked ahead of their read registers
====================================================

Run 15 (commit 02c33c4) builds the tree over the registers with the macros'
clock pins taken off, then hangs each macro on the tap that clocks it about
0.5 ns ahead of the mean of its read registers. In a trial of the same
scripts on a placement without the read-register regions (row T2), the
clock tree stage's database gave leads of 0.36 to 0.66 ns at the slow
corner and 0.16 to 0.28 ns at the fast corner, against 0.03 to 0.06 ns in
release 1.0, and register skew within every gated branch stayed at or below
0.124 ns. The fast corner's leads fell below the 0.3 ns first set for them, since the
tree's delays there are less than half as long; the grade's clock check
now holds the fast lead to 0.1 to 0.7 ns (grade specification, section
Clock tree limits).

::

    stage            setup WNS (slow)  setup TNS  hold WNS (fast)
    clock tree       +0.157            0          +0.050
    global route     -0.153            -2.021     +0.084
    detailed route   +0.003            0          +0.058

After detailed routing the worst path was the per-bin unit's ``G*K``
(``gain_re`` to ``unbiased_re``, +0.00 ns), whose driver, an ``inv_2``,
carried 0.30 pF at 0.78 ns of slew, then the weight scale (+0.09 ns) and
the engine's ``step_inverse`` (+0.11 ns). No macro read was among the
worst paths. The change that followed (runs table, run 16) brings in the
grade's engine and a setup margin of 0.10 ns in the repairs of the tree and
of the global route.

Not checked in these runs: the sign-off run, the other modes, the fill, and
the own checks other than the floorplan check (run 14) and the clock check
on the tree's database with placement parasitics (run 15).
