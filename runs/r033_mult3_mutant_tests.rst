====================================================
Run 33: the derivative's tests for mutants 92 and 99
====================================================

Run 33 checked the derivative's bench with two added cases (commit
2a49e5e) on run 28's layout, which commit 9f2f50e rebuilt to the same DEF
and GDS, and ran the test command on a fresh clone of that commit.

Mutant 99 of run 28 is not what the record of run 28 gave. In the sign-off
command's mutated netlist its switch ORs 1 into the value of
``ready_follow_next`` after the stream-end step, on the branch where
``complete_valid && !new_stream`` is false. A ready block's follow flag is
then set on every symbol that arrives while no block is complete and at
every stream start, so a block that waits for its slot while the next
stream starts follows the block before it. ``slot_wait`` makes that case:
six one-block streams 136 idle symbols apart at 62 ns a symbol, then 2,000
idle symbols and one more block, so that the queue drains before the bench
stops waiting. ``reset_datapath_sweep`` is the probe that caught mutant 92
in run 28, a datapath soft reset 96 us into the workload's stream during a
sweep, followed by a whole seven-block stream.

===========================  ===================  =================================
copy                         ``slot_wait``        ``reset_datapath_sweep``
===========================  ===================  =================================
clean RTL                    pass                 pass
mutant 99, hand-made RTL     fails                not run
mutant 99, mutated netlist   fails (118 LLRs of   pass
                             block 4, 11 of 5)
mutant 92, hand-made RTL     not run              fails
mutant 92, mutated netlist   pass                 fails (10 to 33 LLRs of blocks
                                                  0 to 4 after the reset)
===========================  ===================  =================================

The mutated netlist was run 28's, rebuilt against the new bench, from zeros
and from all ones. For mutant 99 the model gives the same 118 and 11 LLRs
for a block 4 that follows block 3.

The sign-off command's function checks on the new bench, in the test
command and apart::

    PASS  bench        17 of 17 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 793 s

=================================  ===============  ===============
figure                             run 28           run 33
=================================  ===============  ===============
mutants, all                       26 of 30         26 of 30
mutants, control                   16 of 20         18 of 20
coverage, lines / branches         98.7 / 98.2 %    98.7 / 98.2 %
``bench_llr_latency_ns``           103,721 ns       103,721 ns
=================================  ===============  ===============

The survivors are now the six of run 8 (3, 4, 9 and 23 over all modules,
97 and 106 in control logic). The test command on a fresh clone of commit
2a49e5e ended ``17 passed, 0 failed`` in 17 minutes.

Not run: the derivative's whole sign-off run on the new bench. Its layout
checks stand from run 28.
