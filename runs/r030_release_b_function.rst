=====================================================
Run 30: function checks of release 1.0 and revision B
=====================================================

Run 30 ran the sign-off command's function checks (``--only
lock,design,bench,coverage,mutants,gatesim``) on release 1.0 and revision B
with the common bench layer, on their released layouts, which this checkout
rebuilt to the released DEF and GDS (a57fe417b229, 2a5a5b0e3acc and
98ffba21541d, 9e66ac214623). The commit is 0efc0aa, whose
``signoff/pending`` lists the overwrite failures.

Both fail the test ``overwrite``, in the RTL and in both netlists, from
every start::

    OPEN  bench        16 of 17 items passed, 574 s
    OPEN  gatesim      22 of 24 items passed, 637 s
    SIGNOFF PARTIAL atyrau_fdeq (not signed off): 2 passed; open: bench, coverage, mutants, gatesim

and revision B alike (``gap,sync,overwrite`` is its failing run). The RTL's
assertion ``window_kept`` stops the run before any burst is compared.
Coverage and mutants need every run to pass, so they measured nothing and
stand open with the bench. Every other run passed, the short-stream cases
among them, with a worst block of 95,718 ns (workload) in both designs and
``bench_block_cycles`` of 3,315.

Before ``signoff/pending`` held these rows, the same checks ended in
SIGNOFF FAIL with the same items.
