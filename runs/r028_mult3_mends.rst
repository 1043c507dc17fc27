=====================================
Run 28: the derivative with its mends
=====================================

Run 28 built the derivative's mended sources (commit e203e3e: the ring
positions given back at a stream end and the close start of three passes)
from synthesis to the GDS with the settings of run 25, and signed it off.

=====================================  ===============  ===============
figure                                 run 25           run 28
=====================================  ===============  ===============
synthesized cells                      89,597           89,735
start of placement                     51.9 %           51.9 %
placed setup WNS, slow                 +0.461 ns        +0.487 ns
scan chains                            2,810 to 2,811   2,817
=====================================  ===============  ===============

First layout
============

Sign-off's slack check failed two kinds of path that the tree's repair had
left with margin::

    fail hold/func/fast_1p32V_m40C: -0.10843 ns (at least 0), scan_in[2] to u_core.u_bin.q1_collect[38]$_DFFE_PP_/SCD
    fail hold/func/typ_1p20V_25C: -0.12427 ns (at least 0), scan_in[2] to u_core.u_bin.q1_collect[38]$_DFFE_PP_/SCD
    fail removal/scan_capture/fast_1p32V_m40C: -0.047594 ns (at least 0), rst_n to u_core.u_bin.state[1]$_DFFE_PN0P_/RESET_B; 3 of 1537 endpoints miss

The head of chain 2 sits on a leaf of the per-bin unit's gated branch, 1.13
ns down the tree at the fast corner, and its four hold cells from the
functional repair gave 0.89 ns. The flow's own timing after the ECO read
-0.042 ns there, without the 0.05 ns hold uncertainty of sign-off. The
pad reset reached ``u_core.u_bin.state[1]`` through the functional
repairs' buffers alone, where the tree had left more than 0.30 ns. The run
was stopped after the slack check.

Second layout
=============

Commit a5d7f1a raised the derivative's removal margin to 0.50 ns and gave
the paths from ``scan_in`` the same delay cells against 0.50 ns
(``port_hold_starts``). The scan capture mode's repair placed 479 delay
cells (241 in run 25).

=====================  ===================  ===================
stage                  setup WNS, slow      hold WNS, fast
=====================  ===================  ===================
clock tree             +0.595 ns            +0.057 ns
global route           +0.049 ns            +0.054 ns
detailed route         +0.215 ns            +0.074 ns
timing ECO             +0.403 ns            +0.074 ns
=====================  ===================  ===================

The global route reported::

    Total          3628613        807727           22.26%             2 /  5 / 37
    [INFO GRT-9011] Tightest area (1699.2, 820.8) (1728.0, 849.6) um: 111% of what detailed routing can fill; 0.0% of the die is above 100%.

The ECO changed or added 63 cells and routed 165 nets again, with no router
marker and no antenna fault. Sign-off's slack and electrical checks on this
layout passed::

    PASS  electrical   37 of 37 items passed, 348 s
    PASS  slack        84 of 84 items passed, 348 s
    figures: period_ns=7.5 setup_slack_ns=0.25695 hold_slack_ns=0.037668

The final DEF is 9d1cc46da520 and the GDS cff3c2037b2c. A rebuild after
commit 1defdba, which moved the port margin into a setting of its own, gave
the same GDS.
