==============================
atyrau-fdeq integration notes
==============================

atyrau_fdeq is a die of 2,868 um square in IHP SG13G2 with 64 pads, 16 on
each side, a core supply of 1.2 V and a pad supply of 3.3 V. It takes symbols
from the front-end demodulator on ``sym_clk``, runs its core on ``clk`` at
133.3 MHz, is set up and read by a host over SPI, and forwards its LLRs to
the M/H decoder with ``llr_clk``. These notes give what the package, the
board and the tester need beyond the interface specification, which holds the
ports, protocols and registers. Layout figures are those of run 9, the
signed-off layout of release 1.0 as released. Run 32 laid release 1.0 out
again with the capture mend, and its figures are in the hand-off reports
(section Release 1.0 with the capture mend).

Pads and supplies
=================

The pad ring has 16 slots on each side, which the interface specification
numbers and assigns (section Pads). Each slot holds a pad cell of 80 um by
180 um and, outside it, a bond pad of 70 um square (``bondpad_70x70``). The
bond pads' centres lie 105 um inside the die edge, on a pitch of 139 or
140 um. The same positions hold on every side, measured from the die's south
edge on the west and east sides and from its west edge on the north and south
sides.

====  ==============  ====  ==============
slot  centre (um)     slot  centre (um)
====  ==============  ====  ==============
1     390             9     1,504
2     529             10    1,643
3     668             11    1,782
4     807             12    1,921
5     947             13    2,061
6     1,086           14    2,200
7     1,225           15    2,339
8     1,364           16    2,478
====  ==============  ====  ==============

The corners of 320 um carry the kit's corner cells and no pad. Between the
bond pads and the die edge lies the seal ring.

The 42 signal pads use ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs. The supply pads are spread over all four
sides:

=========  =====  ======================  =============================================
supply     pads   pad cell                slots
=========  =====  ======================  =============================================
VDD        5      ``sg13g2_IOPadVdd``     west 14, east 2, north 2, north 12, south 4
VSS        5      ``sg13g2_IOPadVss``     west 15, east 1, north 6, north 14, south 11
IOVDD      6      ``sg13g2_IOPadIOVdd``   west 16, east 4, north 5, north 15, south 1,
                                          south 10
IOVSS      6      ``sg13g2_IOPadIOVss``   east 3, north 1, north 9, north 16, south 7,
                                          south 14
=========  =====  ======================  =============================================

VDD and VSS feed the core ring and the core's power grid. The IR drop
figures of the hand-off reports hold with all ten core supply pads bonded,
since the analysis feeds each rail from its five pads. IOVDD and IOVSS are
the pad ring's own supplies. The corners at which the chip is timed
give the supply ranges:

=======  =================  ============  ============
corner   temperature        VDD           IOVDD
=======  =================  ============  ============
slow     125 C              1.08 V        3.0 V
typical  25 C               1.20 V        3.3 V
fast     -40 C              1.32 V        3.6 V
=======  =================  ============  ============

The kit's input pad has no pull resistor in its models, so every input must
be driven or tied on the board, the test pins included.

Power-up and reset
==================

The chip has no power-on reset. ``rst_n`` is asserted asynchronously and
released through two-flop synchronizers in the core and in the symbol domain
(specification, section Resets). The project sets no order between the core
and pad supplies. A board brings the chip up as follows:

1. Hold ``rst_n`` low, ``spi_csn`` high, ``test_mode`` and ``scan_en`` low,
   and ``sym_valid`` low while VDD and IOVDD come up.
2. Start ``clk``, and ``sym_clk`` if the front end runs, once the supplies
   are stable, and keep ``rst_n`` low for at least 24 cycles of ``clk`` after
   that. ``clk`` must run during the reset, since every gated branch passes
   its edges while its own reset is asserted, so that the branch's flops
   leave the reset in a known state (specification, section "Clock
   gating").
   The four-state check of the final netlist (``make check-four-state``)
   holds ``rst_n`` low for 24 cycles of both running clocks, from unknown
   register states, and a shorter reset has not been verified.
3. Release ``rst_n`` at any time. The core leaves reset two or three ``clk``
   edges later, and ``llr_clk``, low during the reset, starts on the next
   edge. The symbol domain leaves reset two or three ``sym_clk`` rising edges
   after the release.
4. The host may start an SPI frame at any time after the release. Reading
   ``ID`` (0x00) returns 0xFDE0 on revision A, 0xFDE1 on revision B and
   the 150 MHz grade, and 0xFDE2 on the three-multiplier derivative. Any
   register that should not keep its reset
   value, such as ``NOISE_VAR`` or ``LLR_SCALE``, is written before
   ``sym_valid`` first rises.

Each reset can also be applied alone. The table gives how it is applied and
what the host must do afterwards, and the specification gives its full effect
(section Resets).

==================  =========================  ==================================================
reset               applied by                 after its end
==================  =========================  ==================================================
chip reset          ``rst_n`` low              every register holds its reset value, so the
                                               host writes its settings again
capture soft reset  ``CTRL`` bit 0 set, then   blocks not yet accepted are lost, and the next
                    cleared                    block has zero history
datapath soft       ``CTRL`` bit 1 set, then   every block in the chip is lost and a burst on
reset               cleared                    ``llr_valid`` ends at once, while ``llr_clk``
                                               and the registers run on
MBIST run           ``MBIST_CTRL`` bit 0       as a datapath soft reset, from the start of the
                                               run to its end
SPI frame reset     ``spi_csn`` high           only the frame's bit counter and command state
==================  =========================  ==================================================

A soft reset holds its path in reset for as long as its bit is 1, so the host
writes the bit back to 0 to end it.

Revision B
----------

Revision B has the pins, pads, timing budgets and register map of revision A,
with two additions in the registers: ``ID`` reads 0xFDE1, and ``CTRL`` bit 2
(``IRQ_LOW``) inverts ``irq`` (interface specification, section Interrupt).
A board whose host takes an active-high level interrupt needs no change. A
board whose host takes an active-low level interrupt wires ``irq`` straight
to it and must do the following:

- Keep the host's interrupt input masked from power-up until it has written
  ``IRQ_LOW`` = 1, and again after every chip reset. ``irq`` is low during
  the chip reset and after it until that write, which such a host reads as
  a pending interrupt.
- Write ``CTRL`` with ``IRQ_LOW`` set in every write, soft resets included,
  since a write to ``CTRL`` sets all three bits. The soft resets themselves
  leave ``IRQ_LOW`` as it is.
- Leave ``irq`` unread in the scan modes, where it shows a scan register.

The revision can be told from ``ID``, so one host program can serve both.
``irq`` keeps its budget of 15 ns from the ``clk`` edge.

150 MHz grade
-------------

The 150 MHz grade (``atyrau_fdeq_150``, grade specification) has revision
B's pins, pads, package, register map and ``ID`` (0xFDE1), so a host cannot
tell it from revision B by ``ID``, and the package marking must. A board
takes it in place of revision A or B with these changes:

=====================  ==========================  ==========================================
item                   revisions A and B           150 MHz grade
=====================  ==========================  ==========================================
``clk``                7.5 ns (133.3 MHz)          6.666 ns (150.0 MHz), 50 % duty cycle
``llr_clk``            60 ns (16.67 MHz)           53.328 ns (18.75 MHz)
LLR output budget      27.0 ns before the next     27.0 ns before the next ``llr_clk`` rising
                       ``llr_clk`` rising edge     edge, so the data is stable 6.7 ns less
``rst_n`` to the       7.5 ns                      6.666 ns
flops, crossings
=====================  ==========================  ==========================================

The M/H decoder must take LLRs at 18.75 MHz. The symbol input, SPI and test
budgets are unchanged. In the cycle model a block's latency from its last
symbol to its last LLR falls from at most 95,263 ns to at most 88,757 ns
(grade specification, section Schedule). The memory test takes the same 2,823
core cycles, 18.8 us at 6.666 ns.

Three-multiplier derivative
---------------------------

The three-multiplier derivative (``atyrau_fdeq_mult3``, derivative
specification) has revision B's pins, pads, package, clocks, timing budgets
and register map, and reads 0xFDE2 from ``ID``, so one host program can tell
it from revisions A and B and from the grade. A board takes it in place of
revision B with no change. It makes three passes a block, so its LLRs are
those of pass 3. In the cycle model a block's worst latency from its last
symbol to its last LLR falls from 95,263 ns to 92,233 ns, the bench measured
94,057 ns at the pins in the workload (run 28), and blocks are first dropped at 1.13 times the
nominal symbol rate over 24 blocks, against 1.36 times with two passes. The
model times the SISO step shorter than the RTL, so its figures are
optimistic (design review, row 31). The sign-off run puts the power under
the three-pass workload at 78.0 mW (run 37), against 67.3 mW for release 1.0
at two passes (typical corner, an estimate). The memory test takes 2,823 core
cycles, 21.2 us.

Clocks
======

=============  =========  ======================  ==============================================
clock          pin        period                  relation
=============  =========  ======================  ==============================================
``clk``        in         7.5 ns (133.3 MHz)      core clock, free running
``sym_clk``    in         92.9 ns (10.762 MHz)    forwarded by the front end, asynchronous to
                                                  ``clk``
``spi_sck``    in         50 ns or more           from the host, asynchronous to the others,
                                                  low between frames
``llr_clk``    out        60 ns                   ``clk`` divided by 8, high for four core
                                                  cycles and low for four
=============  =========  ======================  ==============================================

Every input clock must have a duty cycle of 50 %. The three input clocks have
no phase relation, and the chip passes data between them through
synchronizers and held words only. ``sym_clk`` may stop between time slices
once two of its cycles have passed after the end of a stream, and ``spi_sck``
runs only inside a frame.

``llr_clk`` leaves the chip through its own output pad, from a divider that
stands beside that pad. ``llr_valid`` and ``llr_data`` are launched by the
core edge that raises ``llr_clk``, and the M/H decoder samples them on the
next rising edge of ``llr_clk``, one period later (interface specification,
section LLR output). At the pins the data therefore changes shortly after
each rising edge of ``llr_clk`` and stays stable up to the next. In run 9's
sign-off timing, into the 10 pF board load, the LLR outputs keep 1.21 ns of
hold slack at the fast corner and 26.69 ns of setup slack at the slow corner.
With the 50 ps hold and 0.23 ns setup uncertainty this places each change
between about 1.3 ns (fast corner) and 6.1 ns (slow corner) after the rising
edge of ``llr_clk`` at its pin. The own clock check of run 9 puts that edge
7.99 to 8.88 ns after the ``clk`` edge at its pin at the slow corner, and
3.45 to 3.83 ns after it at the fast corner.

Board timing
============

The tables give each interface's budgets as the constraints of the ``func``
and ``mbist`` modes set them. An input delay is the window after the
reference edge, at the pins, in which the board changes the input. An output
delay of X ns is the setup time that the receiving part needs before its
capturing edge, and the minimum of 0 ns is its hold time. Every output drives
a board load of 10 pF, and every input is timed with a 1.0 ns transition at
its pin. The output pad's delay tables end at 15 pF, above the load that the
chip was signed off with. The kit lists a lower capacitance limit for the
pad, which the sign-off run waives for the 18 output pads that face the
board. Run 9 met every budget below at the slow, typical and fast corners.

Symbol input
------------

==================================  ==========================  =======  =======
ports                               reference edge              min      max
==================================  ==========================  =======  =======
``sym_data[9:0]`` (I)               ``sym_clk`` rising          2.0 ns   18.0 ns
``sym_data[9:0]`` (Q)               ``sym_clk`` falling         2.0 ns   18.0 ns
``sym_valid``, ``sym_sync``         ``sym_clk`` rising          2.0 ns   18.0 ns
==================================  ==========================  =======  =======

SPI
---

==================================  ==========================  =======  =======
ports                               reference edge              min      max
==================================  ==========================  =======  =======
``spi_mosi``, ``spi_csn`` (input)   ``spi_sck`` rising          0.0 ns   20.0 ns
``spi_miso`` (output)               ``spi_sck`` rising          0.0 ns   20.0 ns
==================================  ==========================  =======  =======

The host samples ``spi_miso`` on the rising edge after the one that changed
it, so the chip's output settles within 30 ns at the 50 ns period.

LLR output
----------

==================================  ==========================  =======  =======
ports                               reference edge              min      max
==================================  ==========================  =======  =======
``llr_valid``, ``llr_data[9:0]``    ``llr_clk`` rising          0.0 ns   27.0 ns
==================================  ==========================  =======  =======

The data is launched by ``clk`` and checked against ``llr_clk`` one
``llr_clk`` period later, as a multicycle path of 8 core cycles for setup
and 7 for hold.

Other ports
-----------

==================  ==============================================================================
port                constraint
==================  ==============================================================================
``irq``             reaches its pin at most 15 ns after the ``clk`` edge that sets it, and hold
                    is not checked, because the host samples the level asynchronously
``rst_n``           at most 7.5 ns from the pin to the flops that it reaches, and hold is not
                    checked
``test_mode``,      held at 0 by case analysis
``scan_en``
``scan_in[3:0]``    timed against ``clk`` with 0 to 10 ns of input delay and at most 20 ns to the
                    flops, though the flops ignore it while ``scan_en`` is low
``scan_out[3:0]``   timed against ``clk`` with 10 ns of output delay, and low in this mode
==================  ==============================================================================

In the two scan modes every input is timed against ``clk`` at 50 ns with an
input delay of 0 to 10 ns, and every output with an output delay of 0 to
10 ns, as the tester's budgets below.

Registers
=========

The host reaches the registers through the SPI frames and the register map of
the interface specification (sections SPI and Registers). A frame is 32 bits,
so a write is the word ``(address << 24) | data`` and a read is
``0x8000_0000 | (address << 24)``, with the read data in the last 16 bits
that the chip returns. A write takes effect after the frame's 32nd rising
edge of ``spi_sck``.

Test
====

Scan
----

Every flop except the spare cells' lies on one of four chains, from
``scan_in[i]`` to ``scan_out[i]``. In run 9 the chains hold 2,803, 2,804,
2,803 and 2,803 flops, and chain 0 starts with the twelve falling-edge flops
of the symbol capture. The scan modes use these pins:

=================  =======================================================================
pin                scan test
=================  =======================================================================
``test_mode``      1 for the whole test. The symbol and SPI domains then take ``clk``
                   through their clock muxes, and the reset synchronizers are bypassed.
``scan_en``        1 to shift, 0 for a capture pulse
``clk``            from the tester at 50 ns (20 MHz), for shift and capture alike
``rst_n``          reaches every flop through the reset bypasses, so it is held high during
                   shift and capture
``scan_in[3:0]``   change 0 to 10 ns after a rising edge of ``clk``, like every input
``scan_out[3:0]``  valid 10 ns before the next rising edge, not inverted along the chains
=================  =======================================================================

A full load or unload takes 2,804 shift cycles, the longest chain, or
140.2 us at 50 ns. Capture runs at the shift rate, since the chip has no
on-chip clock controller, so the scan test is a stuck-at test. The chain
order file that ``make handoff`` writes beside the final netlist gives, for
each chain, every flop's position, instance and clock edge. The own scan
check of run 9 (``make check-scan-shift``) shifted a pattern through every
chain of the final netlist and saw every bit leave after its chain's length.
The project writes no test patterns and gives no fault coverage.

Memory test
-----------

MBIST runs March C- on all eleven macros at once and takes 2,823 core cycles,
21.2 us at 7.5 ns (specification, section MBIST). It runs in the functional
mode, with ``test_mode`` and ``scan_en`` low, and discards any block in the
chip. The tester runs it over SPI:

1. Write 0x0001 to ``MBIST_CTRL`` (frame 0x0300_0001).
2. Read ``MBIST_STATUS`` (frame 0x8400_0000) until its done bit is set. A
   passing run reads 0x0002, and a failing one 0x0006. ``IRQ_STATUS`` bit 2
   also flags the end of the run and, with ``IRQ_ENABLE`` bit 2, raises
   ``irq``.
3. Read ``MBIST_FAIL`` (frame 0x8500_0000). Bit i is set for each failing
   macro, in the order ``u_cap0``, ``u_cap1``, ``u_bank0`` to ``u_bank3``,
   ``u_spec0``, ``u_spec1``, ``u_chan``, ``u_soft0``, ``u_soft1``.

The fail report itself can be tested by inverting one collar's expected
data. A write of 0x0131 to ``MBIST_CTRL`` (``INV_EN``, ``INV_MACRO`` = 3,
``START``) must end with ``MBIST_FAIL`` at 0x0008, the bit of ``u_bank1``,
and nothing else. The hand-off reports give the results of the memory test
on the final netlist.

Idle state
----------

Between M/H time slices ``clk`` keeps running, ``sym_valid`` is low and the
host sends no frame. Once the last burst has left, every gated clock branch
closes, and only the sequencer, the register file, the capture FIFO's read
side, the clock and reset control and the ``llr_clk`` divider stay clocked.
``llr_clk`` runs on. An idle-current measurement uses this state with
``sym_clk`` stopped, as the idle-power check does. The hand-off reports give
the estimated standard-cell power in it.

Hand-off views
==============

``make handoff`` builds every view into ``build/flow/mult2/handoff``, and
``make check-views`` holds each one to the routed layout, its netlist and the
constraints.

==================  ======================================  ===============================================
view                corners or modes                        content
==================  ======================================  ===============================================
GDS                                                         the signed-off layout with its seal ring, bond
                                                            pads and density fill
abstract LEF                                                outline, pins and obstructions of the die
Liberty             slow, typical, fast                     timing model of the signal pins, with IOVDD at
                                                            the pad supply of each corner (3.0, 3.3 and
                                                            3.6 V)
netlist                                                     the final netlist, with the scan chain order
                                                            file
SPEF                slow, typical, fast                     parasitics of every signal net of the layout
SDC                 ``func``, ``mbist``, ``scan_capture``,  the constraints as signed off
                    ``scan_shift``
==================  ======================================  ===============================================

The Liberty models are written from the ``func`` constraints and time that
mode alone. They keep the false paths that name only a start point, and they
carry no generated clock, no maximum or minimum delay and no exception given
with ``-to`` or ``-through``. ``make handoff`` writes the commands that the
models leave out into ``atyrau_fdeq_model_exceptions.sdc``, and ``make
check-views`` writes the slow model again without them and finds it
unchanged. A top level that times the die from its models must apply these
constraints to the pins of the chip's instance:

=====================================  ==========================================  =============================================
constraint                             paths                                       reason
=====================================  ==========================================  =============================================
generated clock ``llr_clk``            ``clk`` divided by 8, at the ``llr_clk``    the LLR port's clock, forwarded with its data
                                       pin
multicycle, setup 8 (start), hold 7    ``clk`` to ``llr_data[9:0]`` and            the LLR outputs change only on the core edge
                                       ``llr_valid``                               that raises ``llr_clk``
maximum delay 7.5 ns, clock latency    ``clk`` to and from ``spi_sck`` and         the crossings go through synchronizers and
ignored, with hold false paths         ``sym_clk``                                 held words, whose bits must arrive within a
                                                                                   core cycle of each other
maximum delay 7.5 ns, clock latency    from ``rst_n``                              the reset is released through the
ignored                                                                            synchronizers
maximum delay 20 ns                    from ``scan_in[3:0]``                       the flops ignore scan data while ``scan_en``
                                                                                   is low, and the scan modes time these inputs
maximum delay 15 ns, hold false path   to ``irq``                                  the host samples the level asynchronously
=====================================  ==========================================  =============================================

A port named in these commands stands for the instance pin of the same name.
Where the top times a path on to a receiver, ``-to`` such a pin becomes
``-through`` it. The ``mbist``, ``scan_capture`` and ``scan_shift`` modes
have no model, and their SDC files hold the constraints as signed off.

Not signed off
==============

The whole sign-off run of run 9 and its release run passed, and the README
lists what remains open (section Closed and open). For integration these
items matter:

- Density fill rule values. The fill keeps 0.43 um from drawn metal and
  between its squares, the spaces of the kit's deck and layout rules. The
  kit's table of rule values gives 0.6 um and a 2 um minimum width for the
  same rules, and a fill at those values fails density (specification,
  section Density fill).
- The kit's extra DRC rules. The whole sign-off run leaves them out, since
  they take over an hour at this size. A DRC run of its own with the extra
  rules found no violation of its 863 rules on run 9's GDS. It has not run
  on run 32's GDS.
- Fill in the timing. The sign-off extraction reads the routed database,
  which holds no fill. The project's fill timing, with the fill as grounded
  metal, puts setup at +0.104 ns at the slow corner and hold at +0.110 ns at
  the fast corner (run 9), and at +0.079 ns and +0.087 ns in run 32. The fill keeps clear of the nets of the
  near-critical setup paths.
- The inside of the kit's macros, pads and bond pads. DRC and LVS take them
  as boxes, and 841 DRC markers where a bond pad meets its pad cell are not
  counted. The antenna check does not see the inputs of the bond pads and
  output pads, whose LEF gives no gate area.
- Power and IR drop. Both rest on the typical corner and on the bench's
  workload simulated without cell delays, so glitch power is left out and
  the figures are estimates. The IR check leaves out the pads' own current
  and does not analyse IOVDD and IOVSS.
- Equivalence. The routed netlist is proved equal to the synthesized one and
  to the RTL with ``scan_en`` low, without ``scan_out``. Against the RTL
  (``make equiv``, on the placed netlist), 554 of 36,601 compare points rest
  on 64 random runs of 20,000 cycles rather than on a proof.
- Six mutants survive the bench. For each, an argument that no input
  sequence within the specification changes a pin stands in for a proof.
- Test patterns. The project writes no scan patterns and gives no fault
  coverage (section Scan above).
- The three-pass build (``NUM_MULT`` = 3). It is neither laid out nor signed
  off. The hand-off reports estimate its static IR drop.
