===========================================================
Run 12: release 1.0's RTL placed at 6.666 ns, endpoint count
===========================================================

Run 12 is the first step of the 150 MHz grade. Release 1.0's RTL was
synthesized and placed with the grade's mode files (``clk`` at 6.666 ns,
every other constraint as released) and release 1.0's floorplan, on commit
1bb3089::

    make place GRADE=150 DESIGN_JSON=design.json BUILD=build/flow/r12_count
    make endpoint-count GRADE=150 DESIGN_JSON=design.json BUILD=build/flow/r12_count ENDPOINT_SLACK=0.3

The endpoint count (``flow/endpoint_count.tcl``) times the placed database
as placement does, at the slow corner with ideal clocks and wires estimated
from the placement, and lists every setup endpoint at or below the slack.
``flow/endpoint_count.py`` sorts them by unit and kind. A macro read starts
at a macro's data output, a multiplier endpoint is a register that takes a
product, a crossbar endpoint takes the engine's crossbar or butterfly, and
the rest is control.

Placement
=========

Synthesis at 6.666 ns gave larger cells than at 7.5 ns, and the start of
placement rose from release 1.0's 51.4 % to 52.4 %.

====================================  ===============  ================
figure                                release 1.0      run 12
                                      (run 8, 7.5 ns)  (6.666 ns)
====================================  ===============  ================
standard cells placed                 97,698           102,521
cell area at the start, mm2           1.420            1.466
start of placement                    51.4 %           52.4 %
after repair                          53.2 %           54.3 %
setup WNS, placed                     +0.377 ns        +0.200 ns
====================================  ===============  ================

Endpoints below +0.3 ns
=======================

Forty-five endpoints lie below the grade's placed target of +0.3 ns::

    ================  ==========  ==========  ========  =======  ===  =========
    unit              macro read  multiplier  crossbar  control  all  worst, ns
    ================  ==========  ==========  ========  =======  ===  =========
    SISO decoder      23                                         23   +0.200
    transform engine  20          1           1                  22   +0.209
    ================  ==========  ==========  ========  =======  ===  =========
    all               43          1           1         0        45   +0.200
    ================  ==========  ==========  ========  =======  ===  =========

The 43 macro reads are ``u_soft0`` (17), ``u_soft1`` (6), ``u_bank0`` (13,
with its collar's port-B register) and ``u_bank2`` (7). The worst,
``u_soft0`` bit 20, takes 5.44 ns of access and two ``inv_8`` of wire
buffering into a scan flop with 0.42 ns of setup. The two engine endpoints
are the paths that the twiddle multiplier's selects start::

    u_twiddle_mult.gen_two.gen_lane[1].u_mult.imag_part[26]  from pipe_valid[3]             +0.300
    sum_im[56]                                                from gen_two.second_delay[2]  +0.278

No endpoint of the per-bin unit lies below +0.3 ns. Its 27 endpoints below
+0.4 ns are the products ``GX*E`` (``z_out``, from +0.336 ns), the channel
update (``chan_out``, from +0.380 ns), ``E*conj(S)`` (``gradient_re``,
+0.389 ns), ``H*S`` (``estimate_re``, +0.395 ns) and the scale ratio
(+0.395 ns)::

    ================  ==========  ==========  ========  =======  ===  =========
    unit              macro read  multiplier  crossbar  control  all  worst, ns
    ================  ==========  ==========  ========  =======  ===  =========
    transform engine  64          18          5                  87   +0.209
    SISO decoder      52                                10       62   +0.200
    per-bin unit                  27                             27   +0.336
    symbol capture    1                                          1    +0.387
    ================  ==========  ==========  ========  =======  ===  =========
    all               117         45          5         10       177  +0.200
    ================  ==========  ==========  ========  =======  ===  =========

Decision
========

The count decides which products get a second register stage. None of the
per-bin unit's products fails it, so the grade's per-bin unit keeps release
1.0's pipeline, its sweep timing and its schedule (N = 0). Release 1.0's
worst sign-off paths at 7.5 ns were in those products, but synthesis at
6.666 ns maps them faster, and a stage on the three complex products would
take about 650 flops (41,000 um2, 0.9 point of utilization). In this run
that would have taken the start of placement to about 53.3 %, past the
floorplan check's 53.0 %.

The transform engine's twiddle and lane selects are decoded a cycle earlier
in registers of their own, and every macro's read registers are placed at
its pins with the macro clocked ahead of them (the grade's specification,
"150 MHz grade").

The per-bin products that end between +0.3 and +0.4 ns are watched in every
later grade run. Placement hides the lateness of the per-bin unit's launch
registers that release 1.0's tree gave them (0.24 to 0.33 ns), which the
grade's tree is to remove by balancing that branch over its registers.

Not checked in this run: hold, the other modes, and any stage after
placement.
