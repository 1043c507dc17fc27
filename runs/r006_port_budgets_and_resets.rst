=====================================================================
Run 6: port budgets from the pin, kept reset bypasses, one pin a port
=====================================================================

The flow from synthesis to the GDS at commit 5e213e1, then the whole
sign-off run with ``--record``. The commit holds the fixes of run 5's
failures: port budgets counted from the clock's edge at its pin, the
reset bypasses through kept mux cells, one Metal5 pin a port, the listed
crossings, and hold repair in both scan modes behind the functional repair
after the tree. It also holds the unbiased MMSE weight of the per-bin unit,
which added about 5,600 cells and widened the die from 2,837 to 2,868 um.

Before the whole run, a run of ``--only sdc,slack,routing,crossings,clocks,
electrical`` on the layout of commit b9b1ffd (without the scan-mode repair)
passed crossings, sdc, clocks and electrical, and failed slack in both scan
modes only::

    fail hold/scan_capture/slow_1p08V_125C: -1.8357 ns (at least 0), sym_data[0] to u_core.u_capture.u_ddr_input.entry[0]$_DFF_PN0_/D; 13 of 23771 endpoints miss
    fail removal/scan_capture/slow_1p08V_125C: -1.7889 ns (at least 0), rst_n to u_core.u_regs.u_slave.write_data[10]$_DFFE_PN0P_/RESET_B; 280 of 1511 endpoints miss

The tester's inputs reach their flops before the test clock's 2.6 ns of
insertion. That gave the scan-mode hold sessions of commit 5e213e1.

Result
======

::

    SIGNOFF FAIL atyrau_fdeq (not signed off): 26 passed; failed: drc, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

=====================================  ====================  ====================
figure                                 run 5                 run 6
=====================================  ====================  ====================
synthesized cells                      81,600                87,214
die                                    2,837 um              2,868 um
setup slack, func, slow                +0.113 ns             +0.198 ns
hold slack, func, fast                 +0.068 ns             +0.057 ns
hold or removal slack, scan, slow      +0.249 ns             -1.406 ns
power (typical, workload)              65.1 mW               66.9 mW
static IR drop, worst rail             0.64 %                0.69 %
crossings, routing, sdc                fail                  pass
=====================================  ====================  ====================

Slack
    Removal still failed in both scan modes, by 1.41 ns at the slow corner on
    109 reset pins, and hold by 0.09 ns on one path::

        fail removal/scan_capture/slow_1p08V_125C: -1.4063 ns (at least 0), rst_n to u_core.u_regs.u_slave.write_data[11]$_DFFE_PN0P_/RESET_B; 109 of 1511 endpoints miss
        fail hold/scan_capture/slow_1p08V_125C: -0.089501 ns (at least 0), rst_n to u_core.u_capture.u_framing.restart$_DFF_PN0_/D; 1 of 23771 endpoints miss

    The scan-mode session had met both at the tree (+0.19 ns), by padding
    the pad reset's trunk. At global route the functional repair then found
    ``rst_n`` 1.03 ns late at a synchronizer's bypass input, under its 7.5 ns
    bound, and sized 1,412 cells down, which undid it. The next flow puts
    delay cells only on the failing reset branches, before hold repair, and
    marks them untouchable. Making ``rst_n`` asynchronous in the scan modes
    instead was tried in the constraints (commit 144726e) and dropped: it
    left the capture framing's restart flop, whose data comes from the
    bypassed reset, with no hold check, which the flow's constraint check
    refuses.

Electrical
    One repair buffer drove 305.4 fF against its 300 fF limit after
    extraction. The repairs ahead of routing now keep 10 % of each
    capacitance limit.

DRC
    Density only, as in run 5 (M2.j, and M2Fil.h to M5Fil.h in 38, 14, 14 and
    16 windows of 800 um).

Not checked here: as in run 5.
