======================================================
Run 7: removal in the scan modes, and the density left
======================================================

The flow from synthesis to the GDS at commit f8a0420, then the whole
sign-off run with ``--record``. The scan-mode session after the tree put
189 delay cells before the reset pins that missed removal, in five rounds::

    removal round 0: 350 reset pins on 76 nets
    removal round 1: 323 reset pins on 66 nets
    removal round 2: 155 reset pins on 31 nets
    removal round 3: 44 reset pins on 14 nets
    removal round 4: 4 reset pins on 2 nets
    removal round 5: 0 reset pins on 0 nets

and then repaired hold in both scan modes to +0.229 ns (slow) and +0.150 ns
(fast) at the placement estimate. Global routing ended with 124 edges over
the adjusted capacity and none over the real tracks, and detailed routing
with no marker.

Result
======

::

    SIGNOFF FAIL atyrau_fdeq (not signed off): 28 passed; failed: drc;
    not applicable: frozen, rebuilt, levels, faults, record

===========================================  ============  ============
figure                                       run 6         run 7
===========================================  ============  ============
setup slack, func and mbist, slow            +0.198 ns     +0.104 ns
setup slack, scan modes, slow                +13.734 ns    +13.887 ns
hold slack, func and mbist, fast             +0.057 ns     +0.083 ns
hold and removal slack, scan modes, fast     -0.617 ns     +0.028 ns
hold and removal slack, scan modes, slow     -1.406 ns     +0.253 ns
largest capacitance against its limit        305.4 fF      within
power (typical, workload)                    66.9 mW       66.9 mW
static IR drop, worst rail                   0.69 %        0.69 %
===========================================  ============  ============

Every slack, electrical, clock, constraint, crossing, routing, antenna,
equivalence, LVS, IR and power item passed in all four modes and three
corners. DRC failed on density alone, as in runs 5 and 6 (M2.j, and M2Fil.h
to M5Fil.h).

The project's own scan shift simulation, run afterwards on this layout's
netlist, found ``scan_out`` stuck at 0 on every chain: the stitch had joined
each chain to the scan-out gate's buffered ``test_mode`` input and left the
tie on the other (commit 734db5f mends it). No check of the sign-off command
sees this, since its equivalence checks compare the functional mode and
leave ``scan_out`` out.

Fill
====

The density fill was rebuilt on run 4's layout (commit bae3984) and measured
with the kit's density deck alone:

==========  ==============  ==============  ===================  ===================
layer       global before   global after    worst window before  worst window after
==========  ==============  ==============  ===================  ===================
Metal2      22.99 %         39.93 %         15.75 %              30.31 %
Metal3      39.30 %         50.65 %         17.47 %              33.03 %
Metal4      39.64 %         52.34 %         17.36 %              32.62 %
Metal5      37.22 %         50.38 %         15.80 %              28.58 %
==========  ==============  ==============  ===================  ===================

The limits are 35 to 60 % globally and 25 to 75 % in every 800 um window.
The worst windows after the change come from a script that reproduced the
deck's failing counts and ratios on the old GDS, since the deck lists only
failing windows. The fill's spaces (0.42 um to drawn metal and between
squares) are those of the kit's extended deck and its own fill script; the
kit's table of rule values gives 0.6 um and a 2.0 um minimum width for the
same rules, which no deck reads. The timing extraction leaves the fill out.
