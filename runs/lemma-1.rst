Lemma 1
=======

The proofs of mutants 32 and 112 assume three rules on the front end and the sequencer (enables_between_periods, writes_between_periods and configuration_between_periods in the verification plan, section Surviving mutants). Up to release 1.0 they rested on reading the RTL, since a whole-block lemma on abc pdr had stayed undecided after 15 minutes. ``tests/formal/lemma.sby`` now proves them on the whole block, with the front end in the model, any stream at its port, any host_tready and the RAM outputs free.

abc pdr on the bare rules was again stopped as undecided at 1,800 s (frame 69, one of four properties proved). k-induction on smtbmc yices proves them at a depth of 24 cycles once 22 invariants are added. These tie the drain of the front end to the last period of an A-scan, and the sequencer, lanes, rank queue and normalizer 0 to ghost counters of the age of the latest two launches. The step stayed open when any one of them was removed, and at depths of 4, 6 and 8 with an earlier set of 62. The same proof on z3 passed in 458 s.

The run was ``make -j 4 formal`` and then ``make formal-fault``, with ``BUILD`` set to a folder of their own, on the tree of this commit, beside a release run and the extra DRC run (SBY 0.68, Yices 2.7.0). It took 835 s::

    formal lemma:prove: PASS in 32 s
    formal lemma:cover: PASS in 59 s
    formal m91:fault: FAIL in 1 s
    formal lemma:fault: FAIL in 5 s

=================  ======  ========  ====================================================================
Task               Result  Time (s)  Note
=================  ======  ========  ====================================================================
lemma prove        PASS    32        basecase and induction pass at depth 24
lemma cover        PASS    59        a change of band enables (step 8), lane 2 running under other than
                                     the reset enables (step 11), a coefficient write after a drained
                                     A-scan (step 65)
lemma fault        FAIL    5         the front end takes configuration words inside an A-scan; a
                                     coefficient write while a period is in flight at step 13
m32 to m112        PASS    1 to 290  the six mutant proofs and their covers, as before
rules m32 to c97   PASS    2 to 738  the other rules on the whole block
=================  ======  ========  ====================================================================

Every one of the 20 tasks of ``make formal`` passed, and both fault tasks failed as they must. The proofs keep the modelling of the others: clock gates as enables, asynchronous resets as synchronous ones, clk_fab stepped with clk_core, scan held off and the first cycle in reset. One step of the argument for mutant 92 still rests on reading. The mutation check of the sign-off command still counts the six as survivors, since it does not read these proofs.
