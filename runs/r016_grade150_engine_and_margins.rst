==========================================================
Runs 16 and 17: the grade's engine and the repair margins
==========================================================

Run 16 (commit f02a810) is the first grade run with the grade's transform
engine (``rtl/grade150``), and it adds a setup margin of 0.10 ns to the
repairs of the clock tree and of the global route. Run 17 (commit b08c5b0)
also has placement repair setup up to the placed target of +0.3 ns. Both
keep the read-register regions and the macro clocking of run 15.

Run 16
======

The engine's multiply cycle, at -0.23 to +0.16 ns in the placements before
it, now starts at registers and ends above the target, and the engine left
no endpoint below +0.3 ns. Placement ended at +0.286 ns with 9 endpoints
below the target, all in the per-bin unit: ``z_out`` (``GX*E``) from
+0.286 ns and ``unbiased_re`` (``G*K``) at +0.294 ns. The start of
placement rose to 52.6 % with the engine's wider logic::

    stage            setup WNS (slow)  setup TNS  hold WNS (fast)
    placement        +0.286            0
    clock tree       +0.283            0          +0.051
    global route     -0.617            -0.617     +0.083
    detailed route   +0.191            0          +0.071

After detailed routing the worst paths were per-bin products at +0.19 to
+0.21 ns (``gain_scale`` to ``unbiased_im``, ``bin_pipe`` to
``gradient_im``, ``gradient_im`` to ``chan_out``, ``bin_current`` to
``estimate_re``). The one global-route endpoint at -0.617 ns was gone after
detailed routing.

The per-bin endpoints below +0.3 ns fail the grade's placed target, so two
answers were tried: repair at placement up to the target (run 17), and a
second register stage on ``G*K`` and ``GX*E`` with two plain stages on
``z`` (N = 4, row T4, a scratch branch). T4 placed at +0.323 ns with no
endpoint below +0.3 ns, but added 332 flops and took the start of
placement to 52.94 %, 0.06 point under the floorplan check's limit. A trial
with the placement repair margin at 0.10 ns (row T3, on uncommitted
settings) placed at +0.254 ns.

Run 17
======

With placement repairing setup up to +0.3 ns, no endpoint was left below
the target, for 0.1 point of utilization after repair and no added flop:

    stage            setup WNS (slow)  setup TNS  hold WNS (fast)
    placement        +0.332            0
    clock tree       +0.328            0          +0.050
    global route     +0.227            0          +0.077
    detailed route   +0.230            0          +0.038

================================  ==========  ==========  ==========
figure                            run 16      T4          run 17
================================  ==========  ==========  ==========
start of placement                52.6 %      52.94 %     52.6 %
after repair                      54.3 %      54.7 %      54.4 %
setup WNS, placed                 +0.286 ns   +0.323 ns   +0.332 ns
per-bin endpoints below +0.3 ns   9           0           0
flops added to the per-bin unit   0           332         0
================================  ==========  ==========  ==========

The grade therefore keeps the released per-bin unit, as the endpoint count
of run 12 had found, and T4 is kept on its branch as the answer if a later
run shows the per-bin products failing after routing. Global routing left
no edge short of tracks (135 tracks of overflow on 102 edges before the
last pass), detailed routing no marker and no antenna violation.

Release 1.0 and revision B were rebuilt from commit fe33851, which holds
every flow change up to run 17, in a scratch folder with an empty build:
release 1.0's final DEF and GDS kept their SHA-256 (a57fe417b229 and
2a5a5b0e3acc), and so did revision B's (98ffba21541d and 9e66ac214623).

Not checked in these runs: the sign-off run, the other modes at the
routed stage, and the own checks.
