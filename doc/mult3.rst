============================
Three-multiplier derivative
============================

``atyrau_fdeq_mult3`` is the chip with the planned transform engine: three
complex multipliers (``NUM_MULT`` = 3) and three passes a block, at 133 MHz.
It has revision B's function and register map with an identifier of its
own, and release 1.0's pads, package, outline, macros, modes and clocks. It
is a layout and mask set of its own beside revisions A and B and the 150 MHz
grade, which stay as released. With three passes the model's workload case
ends at a bit error rate of 0.0022 after pass 3, against 0.0037 after pass 2
(specification, section Decoding results). Everything that this document
does not name is as in the specification.

Sources and build
=================

The released RTL and testbench are not edited. ``make sources-mult3`` copies
revision B's patched sources and applies ``mult3/rtl.patch``, and copies
revision B's testbench and applies ``mult3/tb.patch``. The RTL patch sets
the default of ``NUM_MULT`` to 3 and the chip identifier to 0xFDE2, and
lets the first block of a stream that starts close to the last complete
block of the stream before it follow that block in the ``u_chan`` order
(specification, section Holds). The capture mend comes with revision B's
sources (specification, section RTL freeze). The bench patch expects the
identifier and adds six tests (section Testbench). ``mult3/design.json`` names these copies
and gives every bench run ``+passes=3``. ``flow/grade_design.py`` writes it
(``make mult3-design``). The per-bin unit, the SISO decoder and the
transform engine are release 1.0's RTL, which has carried both multiplier
counts since the RTL freeze.

The derivative is built by the same make targets as release 1.0 with
``DERIVATIVE=mult3``, into ``build/flow/atyrau_fdeq_mult3``, with release
1.0's constraints. Its layout settings in ``flow/mult3.tcl`` are read over
release 1.0's, and its final stage starts from a timing ECO on the routed
database, as the grade's does, followed by a hold ECO of its own (section
Layout). The sign-off configuration is
``signoff/atyrau_fdeq_mult3.toml``, and ``make signoff-mult3`` runs the
derivative's part of ``make signoff``.

============================  ======  ========  ======  ======================
design                        ``ID``  ``clk``   passes  sign-off name
============================  ======  ========  ======  ======================
release 1.0 (revision A)      0xFDE0  7.5 ns    2       ``atyrau_fdeq``
revision B                    0xFDE1  7.5 ns    2       ``atyrau_fdeq_eco1``
150 MHz grade                 0xFDE1  6.666 ns  2       ``atyrau_fdeq_150``
three-multiplier derivative   0xFDE2  7.5 ns    3       ``atyrau_fdeq_mult3``
============================  ======  ========  ======  ======================

The planned size is 90,000 cells, the first synthesis with three
multipliers (90,059 instances, run 1). The derivative's sources synthesize
flat to 89,735 cells.

Placed endpoint count
=====================

Release 1.0 lost 0.25 to 0.27 ns from placement to sign-off with the metal
fill (run 8: +0.377 ns placed, +0.132 ns signed off, +0.104 ns with the
fill), so the derivative's placed target is +0.3 ns at the slow corner. Its
sources placed with release 1.0's constraints and layout settings (run 24)
left no endpoint below it:

================  ==========  ==========  ========  =======  ===  =========
unit              macro read  multiplier  crossbar  control  all  worst, ns
================  ==========  ==========  ========  =======  ===  =========
all               0           0           0         0        0    +0.461
================  ==========  ==========  ========  =======  ===  =========

The worst placed path is a read of ``u_core.u_bin.u_spec1`` at +0.461 ns,
against +0.377 ns in release 1.0. The engine's worst paths start at
``step_inverse``, which fans out to the three lanes. The placed picture and
the estimated congestion (``make picture-congestion``) show the engine's
logic between its four banks as in release 1.0, with the multiplier lanes
as the densest patches and no hot spot in the channels beside the banks.
The global route ended with 75 overflowing tracks on 61 gcell edges and no
edge short of tracks, against 123 on 116 in release 1.0. No RTL change is
needed, so the grade's engine modules are not taken, and the band heights
stay release 1.0's.

Cells and utilization
=====================

The table compares the synthesis that keeps the units apart (``make
size-units DERIVATIVE=mult3``, ``doc/size_units_mult3.rst``) with release
1.0's (``doc/size_units.rst``):

============================  ===========  ==========  ========  ============
unit                          release 1.0  derivative  change    area change
============================  ===========  ==========  ========  ============
transform engine              21,118       23,118      +2,000    +16,557 um2
per-bin unit                  35,070       35,003      -67       -1,807 um2
SISO decoder                  24,089       24,034      -55       -1,433 um2
other units                   7,706        7,952       +246      +3,644 um2
flat synthesis                87,247       90,140      +2,893    +31,817 um2
============================  ===========  ==========  ========  ============

The engine grows by the third twiddle lane and its multiplier. The other
units differ by up to a few hundred cells: the symbol capture by the close
start and the positions given back, the SPI register file by revision B's
``IRQ_LOW``, and the rest by the spread of synthesis from one run to the
next. The start of placement is at 52.1 % (run 37), against 51.4 % in
release 1.0, within the floorplan check's 52 % and one point, and the check
passes on the derivative's placement.

Schedule
========

The cycle model gives these figures for 24 contiguous blocks at the nominal
symbol rate (``python3 model/run_model.py schedule``), with the ranges and
occupancies taken as in the specification's section "Cycle budget":

=====================================  ======================
figure                                 three passes
=====================================  ======================
latency, cycles                        12,178 to 12,273
worst latency with the capture, ns     92,233 (limit 107,000)
acceptance to drop deadline, least     3,964 cycles
F0 end to window overwrite, least      5,784 cycles
engine busy a block, cycles            3,451 to 3,672
engine occupancy                       76.8 %
per-bin unit occupancy                 33.5 %
SISO occupancy                         50.7 %
formatter occupancy                    64.7 %
first drop, 24 blocks                  12.13 MHz (x 1.13)
first drop, 120 blocks                 11.67 MHz (x 1.08)
=====================================  ======================

The bench's ``block_cycles`` must stay within 4,745, the figure that the
requirements give for three passes.

The steps from X1 to X3 of one block take about 5,600 cycles, more than the
block period of 4,758. The first block of a stream therefore follows the
last complete block k of the stream before it, as in one stream, when fewer
than 128 symbols lie between them, the tail of k's stream after k and the
idle symbols together, and the start reaches the core fewer than 1,664 core
cycles (12.48 us) after the last symbol of k. The last sweep of k waits for
such a start until that count reaches 128 or those cycles have passed,
whichever comes first (specification, section Holds). While ``sym_clk``
runs at 10.762 MHz the count decides; after a stop of ``sym_clk`` in the
gap, the cycles do. The worst latency is that of streams of two or more
blocks whose first symbol comes just inside the 1,664 cycles after a stop,
102,771 ns in the cycle model, and without a stop 128 symbol periods after
the block before, 102,216 to 102,238 ns. At the pins the bench measures
103,937 ns in its ``stop_follow`` case and 103,721 ns in ``follow_edge``
(run 37). Streams further apart take the two-pass rule, which the chain
keeps up with from about 100 idle symbols in the cycle model.

Testbench
=========

The derivative runs revision B's testbench with ``+passes=3`` on every run,
against the three-pass expected outputs of every case
(``tests/cases/*.p3.llr``). The bench patch adds seven tests on three-pass
cases of the case generator, each in a run of revision B's, since the bench
takes twelve runs at most:

============================  ===================  ====================================================
test                          run                  case
============================  ===================  ====================================================
``reset_capture_accepted``    ``reset_capture``    ``capture_accepted``, a capture soft reset on an
                                                   accepted block that awaits F0 (below)
``reset_datapath_sweep``      ``reset_datapath``   ``datapath_sweep``, a datapath soft reset while a
                                                   sweep runs
``overwrite_long``            ``gap``              short streams after which the window of an accepted
                                                   block was overwritten before its F0
``slot_wait``                 ``gap``              one-block streams at 62 ns whose blocks wait for a
                                                   slot while the next stream starts
``follow_edge``               ``workload``         streams 127 and 128 idle symbols apart
``tail_follow``               ``reset_chip``       streams with a tail of up to 383 symbols before a
                                                   close start, on both sides of t + g = 128
``stop_follow``               ``reset_chip``       streams whose ``sym_clk`` stops after three idle
                                                   symbols, the next start before or after the
                                                   1,664 cycles (below)
============================  ===================  ====================================================

The overrun run keeps revision B's symbol period
of 55 ns. At the grade's 48.88 ns and 7.5 ns, block 2's drop deadline (cycle
10,010) would come before block 0's last inverse transform ends (about
10,162), so block 2 would be dropped before any burst and the run would
fail. At 55 ns block 0's last transform ends near cycle 10,560, before block
2's deadline at 11,264. The 55 ns lie within the derivative's highest
symbol rate, whose shortest period is 45 ns, set by its I and Q inputs
(specification, section Capture, drops and discards).

With three passes the case ``rate`` no longer puts its capture soft reset on
an accepted block that waits for its first transform. The reset lands
before block 3 is accepted, and block 3 is discarded (case summary: 5
bursts, 1 discarded). The derivative's bench therefore adds the test
``reset_capture_accepted`` with a three-pass case of the case generator,
``capture_accepted``, whose capture reset comes after block 3 is accepted
and before its first transform (case summary: accepted in symbol cycle
2,064, reset at 2,085, F0 at 2,105). The bench takes twelve runs at most, so
the test runs in the same run as ``reset_capture``. The case starts its
middle stream after 400 idle symbols, because the cycle model times the SISO
step shorter than the RTL and runs ahead of it while blocks queue (design
review, row 31). In run 37 the bench measured ``block_cycles`` at 3,503
(limit 4,745) and 103,937 ns in its worst block over every case
(``stop_follow``; limit 107,000 ns), 103,721 ns in the run that plays the
workload, and the workload alone gave 94,057 ns at the pins in run 28.

The case ``stop_follow`` stops ``sym_clk`` low after the third idle symbol
of each gap, as between time slices (integration notes, section Clocks),
with ``LMS_STEP`` 0x4000 so that either sweep order changes the LLRs. It
holds tails of 64 and 124 symbols whose next stream starts 12.38 and 12.40
us after the first idle symbol, a tail of 99 with 9.0 us, starts 1,656
core cycles after the last symbol of the block before for tails of 0, 64
and 124 and 1,672 cycles after it for a tail of 64 (8 cycles inside and
outside the limit, clear of the cycles where either order may occur), and a
close stream without a complete block after a stop. The bench checks the length of each stop at the pins, and
measures each block's latency from the edge it saw launch the last symbol.

Layout
======

Outline, pad ring, pad slots, macro rows and band heights are release
1.0's. Run 24's sign-off checks of timing and electrical limits found three
faults in release 1.0's settings, the metal fill cost one path 0.32 ns, and
run 28's first layout missed the hold of a scan input and the removal of
the pad reset again, and run 37's first layout missed hold on the routed
wires. ``flow/mult3.tcl`` changes these settings:

==============================  ===========  ==========  =================================================
setting                         release 1.0  derivative  reason (runs 24 and 28)
==============================  ===========  ==========  =================================================
capacitance in hand at the      10 %         20 %        three ``sg13g2_buf_1`` drivers of the capture
repairs ahead of routing                                 macros' write data read 306 to 316 fF against
                                                         300 fF in the sign-off extraction
removal margin of the delay     0.15 ns      0.50 ns     removal at the fast corner was -0.056 ns from
cells before the reset pins,                             ``rst_n`` into ``u_core.u_regs`` in the scan
scan modes                                               modes, where the tree had left +0.150 ns (run
                                                         24), and -0.048 ns into ``u_core.u_bin`` where
                                                         it had left +0.30 ns (run 28)
delay cells before the chain    none         0.50 ns     hold from ``scan_in[2]`` into the head of chain
heads of ``scan_in``, test                               2 was -0.108 ns at the fast corner (run 28)
modes
ECO setup margin                (no ECO)     0.40 ns     sign-off timed the ``z_out`` paths 0.20 ns below
                                                         the ECO's nominal wires
setup paths to each endpoint    1            16          the flow ranked another path first into
kept clear of the fill                                   ``unbiased_im``; sign-off's worst took 60 fF of
                                                         fill on a 305 fF net and lost 0.32 ns
hold ECO on the routed          (none)       test modes  scan paths into the capture FIFO's symbol-clock
database: scan data pins,                    0.08 ns,    flops read -0.071 ns on the routed wires and
paths from ``sym_*``                         ``sym_*``   -0.110 ns at sign-off, where the tree had left
                                             0.20 ns     +0.150 ns; ``sym_data[8]`` into its falling-edge
                                                         flop read +0.114 ns and -0.001 ns (run 37)
==============================  ===========  ==========  =================================================

The timing ECO gives a flop that the tree left far from its leaf a copy of
the leaf's driver beside it. In run 36 the copy for ``valid_fall``, the
capture's falling-edge flop, first landed 457 um away, because the timing
repair that follows moved it off the flop it overlapped, and its clock slew
read 225 ps against 150 ps. The copy now takes a spot beside the flop,
where only decap cells stand, before the repair.

The hold ECO (``flow/eco_hold.tcl``) runs after the timing ECO, once in
each of the functional mode and the two scan modes, on the extracted routed
wires. A scan data pin under the mode's margin gets a delay cell
(``sg13g2_dlygate4sd1_1``) in front of it, in up to three rounds, and an
endpoint of a path from a ``sym_*`` input under 0.20 ns a buffer. Each new
cell takes a spot where only decap cells stand, within 50 um, and its nets
are routed again. A pin with less than 1.0 ns of setup stops the stage, and
no other pin is touched: the macros' inputs keep the margin of the repairs
before routing.

The delay cells before the reset pins sit on nets whose functional
recovery checks keep more than a nanosecond of slack. No timing exception
is added: the derivative's constraints, exceptions and their reasons are
release 1.0's.

Power
=====

The derivative is the first build that runs the sustained three-pass
workload, for which the requirements set the IR-drop limit. Its sign-off
run (run 37) found 77.98 mW under that workload and a static drop of 0.76 %
on VDD and 0.73 % on VSS against 1.6 %, below the hand-off reports' bound
of 1.04 % (section Three passes), so the grid and pads stay release 1.0's.
The idle power is 4.21 mW, 6.0 % of the power under load. All of these rest
on the typical corner and are estimates.
