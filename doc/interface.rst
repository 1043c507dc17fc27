=========================
atyrau-fdeq interface
=========================

The chip has 64 pads, 16 on each side: 42 signal pads, five VDD and five VSS
core supply pads, and six IOVDD and six IOVSS pads. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every output carries
a 10 pF board load.

Ports
=====

==================  =====  ==========  =====================================================
port                dir    clock       function
==================  =====  ==========  =====================================================
``clk``             in                 core clock, 133.3 MHz
``rst_n``           in                 chip reset, active low, asynchronous
``sym_clk``         in                 symbol clock, 10.762 MHz, forwarded by the front end
``sym_valid``       in     sym_clk     symbol valid, travels with I
``sym_sync``        in     sym_clk     symbol carries no trellis-coded data, travels with I
``sym_data[9:0]``   in     sym_clk     I after the rising edge, Q after the falling edge
``llr_clk``         out                forwarded clock, ``clk`` / 8
``llr_valid``       out    llr_clk     LLR pair valid
``llr_data[9:0]``   out    llr_clk     ``L(Z2)`` in [9:5], ``L(Z1)`` in [4:0]
``spi_sck``         in                 SPI clock, at most 20 MHz, runs only inside a frame
``spi_csn``         in     spi_sck     SPI select, active low
``spi_mosi``        in     spi_sck     SPI data in
``spi_miso``        out    spi_sck     SPI data out
``irq``             out                interrupt, level, active high (polarity set by ``IRQ_LOW``)
``test_mode``       in                 scan test mode
``scan_en``         in     clk         scan shift enable
``scan_in[3:0]``    in     clk         scan chain inputs
``scan_out[3:0]``   out    clk         scan chain outputs, low outside test mode
==================  =====  ==========  =====================================================

Pads
====

Slots are numbered from 1 on each side: from south to north on the west and
east sides, and from west to east on the north and south sides.

====  ===============  ===============  ===============  ===============
slot  west             east             north            south
====  ===============  ===============  ===============  ===============
1     ``sym_clk``      VSS              IOVSS            IOVDD
2     ``sym_valid``    VDD              VDD              ``test_mode``
3     ``sym_sync``     IOVSS            ``clk``          ``scan_en``
4     ``sym_data[0]``  IOVDD            ``rst_n``        VDD
5     ``sym_data[1]``  ``llr_clk``      IOVDD            ``scan_in[0]``
6     ``sym_data[2]``  ``llr_valid``    VSS              ``scan_in[1]``
7     ``sym_data[3]``  ``llr_data[0]``  ``spi_sck``      IOVSS
8     ``sym_data[4]``  ``llr_data[1]``  ``spi_csn``      ``scan_in[2]``
9     ``sym_data[5]``  ``llr_data[2]``  IOVSS            ``scan_in[3]``
10    ``sym_data[6]``  ``llr_data[3]``  ``spi_mosi``     IOVDD
11    ``sym_data[7]``  ``llr_data[4]``  ``spi_miso``     VSS
12    ``sym_data[8]``  ``llr_data[5]``  VDD              ``scan_out[0]``
13    ``sym_data[9]``  ``llr_data[6]``  ``irq``          ``scan_out[1]``
14    VDD              ``llr_data[7]``  VSS              IOVSS
15    VSS              ``llr_data[8]``  IOVDD            ``scan_out[2]``
16    IOVDD            ``llr_data[9]``  IOVSS            ``scan_out[3]``
====  ===============  ===============  ===============  ===============

The symbol pads take the 13 southernmost west slots and the LLR pads the 12
northernmost east slots, with an IOVDD and IOVSS pair beside the LLR outputs.

Symbol input
============

``sym_clk`` runs at 10.762 MHz (92.9 ns) with a 50 % duty cycle. Every
symbol takes one ``sym_clk`` cycle. All times below are at the pins.

=====================================  =====================================  ===============================
signal                                 launched by the front end              captured by the chip
=====================================  =====================================  ===============================
I on ``sym_data``, ``sym_valid``,      2 to 18 ns after a rising edge         on the falling edge that follows
``sym_sync``
Q on ``sym_data``                      2 to 18 ns after a falling edge        on the rising edge that follows
=====================================  =====================================  ===============================

I therefore has at least 28 ns of setup and 2 ns of hold at its capture
edge, and so has Q. A symbol is taken when ``sym_valid`` is high with its I.
``sym_sync`` marks a segment sync or field sync symbol.

A stream starts with the first symbol after ``sym_valid`` was low, and ends
at the first rising edge of ``sym_clk`` on which ``sym_valid`` is low. The
symbols are gathered into blocks of 384 from the start of the stream. A block
that the end of the stream cuts short is discarded, and so is the block under
capture when a capture soft reset, a datapath soft reset or an MBIST run
starts. ``sym_clk`` must keep running for two cycles after a stream ends, so
that its end reaches the core.

A block's LLRs leave within 107,000 ns of its last symbol as long as the
symbol rate stays at 10.762 MHz. This latency runs from the ``sym_clk`` rising
edge that launches the last symbol's I to the ``llr_clk`` rising edge on which
the M/H decoder samples the last LLR. The limit also holds when ``sym_clk``
stops in the gap between two streams: with two passes no block waits for a
later stream, and with three a block waits for the next stream only if its
start comes fewer than 1,664 core cycles (12.48 us) after the block's last
symbol (specification, sections Holds and Cycle budget). At a higher rate, in streams of whole
blocks, every block is decoded from its own samples or dropped whole and
counted up to the highest symbol rate of the table (specification, section
Capture, drops and discards, which derives it). The timing of I and Q above
then holds with T/2 - 18 ns of setup and 2 ns of hold at a period T, and the
chip needs 4.5 ns of the setup.

==================================  ==============  ==================  =============================
design                              highest rate    shortest period T   I and Q setup at T (budget)
==================================  ==============  ==================  =============================
release 1.0, revision B             19.27 MHz       51.9 ns             7.9 ns (needs 4.5 ns)
150 MHz grade                       21.65 MHz       46.2 ns             5.1 ns (needs 4.5 ns)
three-multiplier derivative         22.22 MHz       45 ns               4.5 ns (needs 4.5 ns)
==================================  ==============  ==================  =============================

LLR output
==========

``llr_clk`` runs without a break from the end of the chip reset, high for four
core cycles and low for four (60 ns). All times below are at the pins, into
the 10 pF board load.

==============================  ==============================================================
item                            timing
==============================  ==============================================================
launch                          ``llr_valid`` and ``llr_data`` change only with the core edge
                                that raises ``llr_clk``
capture                         the M/H decoder samples them on the next rising edge of
                                ``llr_clk``
output budget                   27 ns of setup before that edge (the outputs settle within
                                33 ns of the launching edge), 0 ns of hold after it
==============================  ==============================================================

Each block gives one burst, with ``llr_valid`` high for one ``llr_clk`` cycle
for every data symbol, in symbol order, without a break. ``llr_data`` is zero
while ``llr_valid`` is low. Sync symbols give no LLR. Bursts are separated by
at least one low cycle. A datapath soft reset ends a burst at once.

SPI
===

The SPI slave uses mode 0, with ``spi_sck`` low between frames. A frame is 32
bits, most significant first, while ``spi_csn`` is low:

======  ===============================================================
bits    content
======  ===============================================================
31      1 for a read, 0 for a write
30:24   register address
23:16   turnaround, ignored; ``spi_miso`` is low
15:0    write data from the host, or read data from the chip
======  ===============================================================

``spi_mosi`` is sampled on the rising edge of ``spi_sck``, and ``spi_miso``
changes after the rising edge, so the host samples it on the next rising
edge. Each budget spans a full ``spi_sck`` cycle, from one rising edge to the
next. All times are at the pins.

==============================  ==============================================================
item                            timing
==============================  ==============================================================
``spi_sck``                     period at least 50 ns (20 MHz at most), 50 % duty cycle
``spi_mosi``, ``spi_csn``       change 0 to 20 ns after a rising edge of ``spi_sck``, and the
                                chip samples them on the next rising edge
``spi_csn`` falling             at least 30 ns before the first rising edge of a frame
``spi_miso``                    changes after a rising edge, is valid 20 ns before the next
                                rising edge (within 30 ns at a 50 ns period) and holds until
                                that edge
``spi_csn`` high                at least one ``spi_sck`` period between frames
==============================  ==============================================================

The chip fetches the register at the address after the eighth rising edge,
and shifts its value out from the 16th rising edge on. The value returned is
zero if the register's value has not reached the SPI logic by the 16th
rising edge. A write takes effect after the 32nd rising edge, whatever
``spi_csn`` does next, because its address and data wait in registers that
only ``rst_n`` resets until the core has taken them. A frame cut short before
the 32nd edge writes nothing. Rising edges after the 32nd are ignored until
``spi_csn`` rises. ``spi_miso`` is low outside the read data bits. In test
mode the SPI frame logic is reset by ``rst_n`` alone.

Test ports
==========

In both scan modes the tester drives ``clk`` at 50 ns. Every input changes 0
to 10 ns after a rising edge of ``clk``, and every output is valid 10 ns
before the next rising edge and holds until that edge. ``scan_out`` is low
outside test mode. MBIST is started and read through the registers below.

Registers
=========

Registers are 16 bits wide. An address that is not listed reads as zero and
ignores writes, and a write to a read-only register is ignored.

=======  =================  ======  ==========  ==========================================================
addr     name               access  reset       content
=======  =================  ======  ==========  ==========================================================
0x00     ``ID``             R       0xFDE0      chip identifier, 0xFDE0 in revision A, 0xFDE1 in revision
                                    0xFDE1      B and the 150 MHz grade, 0xFDE2 in the three-multiplier
                                    0xFDE2      derivative
0x01     ``CTRL``           RW      0x0000      [0] ``CAP_RST`` capture soft reset, [1] ``DP_RST``
                                                datapath soft reset; each holds its path in reset while 1.
                                                [2] ``IRQ_LOW`` (revision B) inverts ``irq``. In revision A
                                                bit 2 reads 0 and ignores writes.
0x02     ``STATUS``         R                   [0] stream active, [1] engine busy, [2] slot A in use,
                                                [3] slot B in use, [4] MBIST busy, [5] ``u_chan``
                                                initialization busy. Bit 0 is 1 while a stream is being
                                                captured, and 0 during a chip reset and a capture soft
                                                reset, whatever ``sym_valid`` does.
0x03     ``MBIST_CTRL``     RW      0x0000      [0] ``START``, write 1 to start, reads 0;
                                                [7:4] ``INV_MACRO``; [8] ``INV_EN`` inverts the expected
                                                data of macro ``INV_MACRO``. A run takes ``INV_MACRO``
                                                and ``INV_EN`` as they are at its ``START``. The values
                                                11 to 15 of ``INV_MACRO`` invert no macro, and the run
                                                passes.
0x04     ``MBIST_STATUS``   R       0x0000      [0] busy, [1] done, set at the end of a run and cleared at
                                                the next ``START``, [2] fail, the OR of the bits of
                                                ``MBIST_FAIL``
0x05     ``MBIST_FAIL``     R       0x0000      [10:0] sticky fail bit of each macro, in the order
                                                ``u_cap0``, ``u_cap1``, ``u_bank0`` to ``u_bank3``,
                                                ``u_spec0``, ``u_spec1``, ``u_chan``, ``u_soft0``,
                                                ``u_soft1``, cleared when a run starts
0x06     ``CHAN_INIT``      RW      0x2000      flat channel estimate, real part, 1.0 = 8192
0x07     ``NOISE_VAR``      RW      0x0100      noise to signal power ratio, 1.0 = 8192
0x08     ``LMS_STEP``       RW      0x0400      channel update step
0x09     ``LLR_SCALE``      RW      0x0800      branch cost to LLR scale
0x0A     ``IRQ_ENABLE``     RW      0x0000      enable of each ``IRQ_STATUS`` bit
0x0B     ``IRQ_STATUS``     RW1C    0x0000      [0] block done, [1] block dropped, [2] MBIST done,
                                                [3] FIFO overflow
0x0C     ``BLOCK_CNT_LO``   R, W    0x0000      blocks whose read-out has ended, bits [15:0]
0x0D     ``BLOCK_CNT_HI``   R       0x0000      bits [31:16], as captured by the last read of 0x0C
0x0E     ``DROP_CNT``       R, W    0x0000      blocks dropped, 16 bits, cleared by a write (any data)
0x0F     ``BUSY_CNT_LO``    R, W    0x0000      core cycles with an engine step running, bits [15:0].
                                                A step counts from its ``start`` pulse through its
                                                ``done`` pulse, one cycle more than its length in the
                                                specification (section Step lengths).
0x10     ``BUSY_CNT_HI``    R       0x0000      bits [31:16], as captured by the last read of 0x0F
=======  =================  ======  ==========  ==========================================================

Bits that a register's row does not name read as zero and ignore writes. The
counters wrap. The length of an MBIST run is given in the specification
(section MBIST).

Interrupt
---------

``irq`` is a register of the core clock. An interrupt is pending while any bit
of ``IRQ_STATUS`` is set with its bit of ``IRQ_ENABLE``. In revision A, and in
revision B while ``IRQ_LOW`` is 0, ``irq`` is high while an interrupt is
pending. In revision B with ``IRQ_LOW`` at 1 it is low while an interrupt is
pending and high otherwise, for hosts whose level interrupt is active low.
``irq`` follows ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``IRQ_LOW`` one core cycle
later. A write to ``CTRL`` sets ``IRQ_LOW`` together with ``CAP_RST`` and
``DP_RST``, so the host writes all three bits.

``IRQ_LOW`` is cleared by the chip reset alone. The soft resets and an MBIST
run leave ``IRQ_LOW``, ``IRQ_ENABLE`` and ``IRQ_STATUS`` as they are.

==========================  ========================================================================
condition                   ``irq``
==========================  ========================================================================
chip reset                  low from the assertion of ``rst_n`` on, in both revisions, because the
                            reset clears ``IRQ_LOW`` and the ``irq`` register together
after the chip reset        low until the host writes ``CTRL``. In revision B a write of
                            ``IRQ_LOW`` = 1 takes ``irq`` high one core cycle after the write takes
                            effect, since nothing is pending then.
capture or datapath soft    as in normal operation, since neither reset changes ``IRQ_LOW``,
reset                       ``IRQ_ENABLE`` or ``IRQ_STATUS``. A pending interrupt stays pending.
MBIST run                   as in normal operation. The end of the run sets ``IRQ_STATUS`` bit 2.
scan modes                  not defined. The ``irq`` register is on a scan chain and ``irq`` shows
                            its content while the chains shift and capture.
==========================  ========================================================================

Requests that meet
------------------

=============================================  ================================================================
case                                           outcome
=============================================  ================================================================
a status bit is set and cleared in one cycle   the set wins, so no event is lost
``IRQ_STATUS`` is read while an event sets a   the read returns the value before the set, and the bit stays
bit                                            set
a counter counts while it is read              a read of a ``_LO`` address captures the whole counter in that
                                               cycle; the ``_HI`` address returns the captured upper half
a ``_HI`` address is read without a read of    it returns the upper half captured by the last read of the
its ``_LO`` address                            ``_LO`` address (zero after a chip reset), and a clear through
                                               the ``_LO`` address does not change it
a counter counts while it is cleared           a write (any data) to its ``_LO`` address, or to ``DROP_CNT``,
                                               clears it; the clear wins over a count in the same cycle
``BLOCK_CNT`` when a block has no data         the block runs every step, its read-out ends without a burst,
symbols                                        and it counts in ``BLOCK_CNT`` and sets the block-done bit
a register is written while a step uses it     each step copies ``CHAN_INIT``, ``NOISE_VAR``, ``LMS_STEP`` and
                                               ``LLR_SCALE`` at its start; a write takes effect from the next
                                               step that starts after it
``START`` while MBIST runs                     ignored, and the run keeps the inversion fields of its own
                                               ``START``
``START`` while blocks are in flight           every block is discarded, as by a datapath soft reset; after the
                                               run ``u_chan`` is initialized and capture restarts with zero
                                               history
``START`` while a datapath soft reset is held  the run starts and ends as usual, because MBIST takes the chip
                                               reset alone. The datapath leaves reset once the run has ended
                                               and ``DP_RST`` is clear, and ``u_chan`` is initialized then.
a datapath soft reset during a burst           ``llr_valid`` falls at the next ``llr_clk`` cycle and the block
                                               is lost; ``llr_clk`` runs on. A read-out cut by a datapath
                                               soft reset or an MBIST run does not count in ``BLOCK_CNT``.
a capture soft reset during a block            the block under capture and a ready block are discarded; blocks
                                               in slots run to the end; the next block has zero history
a write to ``CTRL`` sets a soft reset while a  the read is served, because the SPI logic and the register file
register read is in flight                     are in neither soft-reset domain. It returns the value of the
                                               core cycle in which the read is taken.
``spi_csn`` rises before the 32nd edge         no write; the SPI logic waits for the next frame
``spi_csn`` rises right after the 32nd edge    the write takes effect
both soft resets in one write                  both paths are held in reset together
a register read in the first frame after a     served; the SPI frame logic leaves reset when ``spi_csn`` falls
reset
=============================================  ================================================================
