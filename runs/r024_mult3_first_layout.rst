================================================================
Run 24: the derivative on release 1.0's settings, and its faults
================================================================

Run 24 is the first step of the three-multiplier derivative
``atyrau_fdeq_mult3``. Revision B's sources with ``NUM_MULT`` = 3 and ``ID``
0xFDE2 were synthesized and laid out with release 1.0's constraints and
layout settings on commit 94e1e3a, to the GDS, and judged by the sign-off
command's slack and electrical checks and by the fill timing against that
partial run::

    make place endpoint-count check picture picture-congestion DERIVATIVE=mult3
    make gds DERIVATIVE=mult3
    signoff run signoff/atyrau_fdeq_mult3.toml --only slack,electrical -j 8 --out ...
    make fill-timing DERIVATIVE=mult3 FILL_TIMING_SIGNOFF=...

Placement and endpoint count
============================

===================================  ===============  ================
figure                               release 1.0      run 24
                                     (run 8)          (derivative)
===================================  ===============  ================
synthesized cells                    87,214           89,597
standard cells placed                97,698           99,529
start of placement                   51.4 %           51.9 %
after repair                         53.2 %           53.4 %
setup WNS, placed                    +0.377 ns        +0.461 ns
global route overflow                123 tracks,      75 tracks,
                                     116 edges        61 edges
===================================  ===============  ================

No endpoint placed below +0.3 ns at the slow corner (``make endpoint-count
DERIVATIVE=mult3``). The worst path is a read of ``u_core.u_bin.u_spec1``
(5.42 ns from the macro's clock to its data, +0.46 ns), and the second the
engine's ``step_inverse`` into ``sum_im``, which fans out to the three lanes.
The floorplan check passed 203 items.

The congestion picture (``make picture-congestion``) was read beside
release 1.0's placement in the same view. Band B, where the engine lies
between its four banks, looks alike in both: the multiplier lanes and the
per-bin products are the densest patches, the channels beside the banks
stay clear, and nothing in the core reads as a hot spot. Band heights were
therefore left as released.

Routing
=======

=========================  ==================  ==================
stage, slow corner         setup WNS           hold WNS (fast)
=========================  ==================  ==================
clock tree                 +0.370 ns           +0.052 ns
global route               +0.059 ns           +0.077 ns
detailed route             +0.044 ns           +0.086 ns
timing ECO, nominal wires  +0.298 ns           +0.086 ns
=========================  ==================  ==================

The ECO resized 144 cells to its margin of 0.30 ns. Detailed routing left no
router marker and no antenna fault.

Sign-off checks
===============

The sign-off command's slack and electrical checks failed::

    FAIL  electrical   33 of 37 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer6441/X 315.6 fF (at most 300)
    FAIL  slack        82 of 84 items passed
          fail removal/scan_capture/fast_1p32V_m40C: -0.056187 ns (at least 0), rst_n to
          u_core.u_regs.lms_step[5]$_DFFE_PN0P_/RESET_B; 10 of 1512 endpoints miss
    figures: period_ns=7.5 setup_slack_ns=0.10196 hold_slack_ns=-0.056187

and the fill timing against that run failed::

    func          setup slow        +0.102    +0.102     -0.047    -0.149            11
    FAIL func setup slow: -0.047 ns with the fill

Causes
======

Capacitance. Three ``sg13g2_buf_1`` cells drive the capture macros' write
data (``u_core.u_capture.u_ring_writer.write_word``) over long wires to band
C. The repairs at the tree and at global routing keep 10 % of capacitance in
hand, and the flow's nominal extraction read them under 300 fF, but the
sign-off extraction at the slow corner read 306.6 to 315.6 fF.

Removal. In the scan modes the pad reset reaches the flops through the
reset synchronizers' bypass muxes. The tree stage had placed removal delay
cells against 0.15 ns and left +0.150 ns at the fast corner. The functional
setup repairs after the tree then rebuffered the synchronizer's output net,
which carries the bypassed reset in the scan modes, and sign-off read
-0.056 ns into ``u_core.u_regs`` at the fast corner.

Setup with the fill. The paths from ``gain_im[2]`` into ``unbiased_im`` in
the per-bin pipeline were at +0.269 ns in sign-off and lost 0.316 ns to the
fill. Their net ``net14220`` is 305 fF long and took 60 fF of fill. The fill
keeps clear of the nets of the worst path to each endpoint within 0.70 ns,
but the flow's nominal wires ranked the path from ``gain_im[1]`` first into
those endpoints, so ``net14220`` was not kept clear. This is the cause that
the grade met in run 21.

Setup margin. The ECO sized to +0.298 ns with nominal wires, and sign-off
timed the ``z_out`` paths at +0.102 ns, 0.20 ns lower, with its maximum RC
and derates.

Fixes, taken by run 25
======================

==============================  ===========  =========
setting (``flow/mult3.tcl``)    run 24       run 25
==============================  ===========  =========
``cap_margin``                  10 %         20 %
``removal_margin``              0.15 ns      0.30 ns
``eco_setup_margin``            0.30 ns      0.40 ns
``fill_net_paths``              1            16
==============================  ===========  =========

``removal_margin`` is a setting of its own from run 25 on, equal to
``test_hold_margin`` for the released designs, whose layouts do not change.
