======================================================
Run 27: short streams in every bench, before and after
======================================================

Run 27 is the bench check of the sign-off command (``--only
lock,design,bench``) on the four designs with the common bench layer
(``bench/tb.patch``) on commit e203e3e's sources, and on the derivative's
sources without its mends. Every case at 10.762 MHz now checks the latency
of every block against 107,000 ns, and the workload's run also plays the
short-stream cases.

Before the mends
================

Release 1.0 and revision B, whose masks are not changed, fail the test
``overwrite`` on the RTL's own assertion::

    %Error: cap_framing.sv:414: Assertion failed in atyrau_fdeq_tb.dut.u_core.u_capture.u_framing.g_window_check[0].window_kept

With the assertion's stop lifted in a scratch run, block 1's burst differed
from the model in 32 of 380 LLRs. Every other run of the two passed.

The derivative's sources without the mends (``mult3/rtl.patch`` of commit
f9c1124) failed two runs. In ``short_streams``, ten one-block streams one
idle symbol apart, the latency grew by about 10 us a block::

    short_streams: LLR latency of 115068.1 ns for block 3
    short_streams: LLR latency of 135215.1 ns for block 5
    short_streams: LLR latency of 164475.6 ns for block 8
    short_streams: no burst for block 9
    short_streams: DROP_CNT: register 0x0e reads 0001, expected 0000 under mask ffff

and ``overwrite`` stopped on ``window_kept`` as above. The LLRs of that run
also differ from the expected files, which follow the new ``u_chan`` order
of a close start.

After the mends
===============

The grade and the derivative pass every run. Worst latency of each case, in
ns, at the pins:

==================  ====================  ===============  ===============
case                release 1.0 and B     150 MHz grade    derivative
==================  ====================  ===============  ===============
workload            95,718                89,691           94,057
short_streams       79,042                61,345           88,156
short_gaps          79,169                61,334           87,841
multi_block         95,416                89,456           98,821
follow_edge         (three passes only)                    103,721
overwrite           fails                 61,879           88,007
overwrite_long      (three passes only)                    92,804
gap                 95,398                89,439           98,290
sync_mid            95,688                89,711           93,014
capture_reset       95,354                89,401           92,594
==================  ====================  ===============  ===============

The figure ``bench_llr_latency_ns``, the worst block of the run that plays
the workload and the short streams, is 95,718 ns in release 1.0 and revision
B, 89,691 ns in the grade and 103,721 ns in the derivative, whose worst
block is a stream of two blocks 127 idle symbols after the one before. The
cases at 72 ns (``rate``, ``capture_accepted``) print that their latency is
not checked. The twelve runs of the derivative took 6.6 s of simulation
together.

The bench's own checks of the new files were seen to fail in scratch
copies: a missing ``.last`` file, one a line short, and a limit lowered to
95,500 ns (``sync_mid: LLR latency of 95683.9 ns for block 0``).
