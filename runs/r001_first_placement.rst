=================================
Run 1 and 2: first full placement
=================================

Both variants were synthesized at full size from the first RTL that
elaborated, before the chip-level bench passed, and taken through the
floorplan, scan flop swap, power grid, placement, scan stitching and timing
repair with ``make place`` (``NUM_MULT`` = 3, then ``NUM_MULT=2 make place``).

================================  ==============  ==============
figure                            three mult.     two mult.
================================  ==============  ==============
instances after synthesis         90,059          87,321
of which added buffers            5,327           5,032
of which added inverters          11,965          11,527
registers                         11,736          11,707
cell area at start of placement   1.479 mm2       1.453 mm2
core side                         2,177.28 um     2,177.28 um
die side                          2,898 um        2,898 um
utilization, start of placement   51.2 %          50.7 %
utilization after repair          52.6 %          52.3 %
placed WNS / TNS                  +0.500 / 0 ns   +0.424 / 0 ns
scan chains                       4 x 2,934       2,926 to 2,927
floorplan check                   203 passed      203 passed
equivalence with the RTL          equivalent      equivalent
================================  ==============  ==============

Diagnosis
=========

The design is close to three times the planned 32,000 instances. The per-bin
unit (about 29,000 cells) and the SISO decoder and the transform engine (about
23,000 each) hold most of it: the per-bin unit needs about 19 multipliers at
one bin a cycle, and the SISO decoder keeps its forward metrics and z values in
random-access register files. The core grows from the planned 1,780 um to
2,177 um and the die from about 2,500 um to 2,898 um.

Decision
========

``NUM_MULT`` is set to 2, since 87,321 instances lie nearer the planned 32,000
than 90,059. The chip then makes two passes a block.

The worst placed paths meet with 0.42 to 0.55 ns to spare but have 32 to 35
cells each (the SISO's LLR selection and scaling, the engine's twiddle
multiply, the per-bin weight shift and multiply). They are the first to watch
after the clock tree.

Not checked in these runs: hold (ideal clocks), routing, and the chip-level
bench, which did not yet pass.
