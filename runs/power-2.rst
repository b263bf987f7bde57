Power 2
=======

``make power``, run by ``make signoff`` in the clean clone of route-2 (commit f5272a1, RTL of commit aef5a53), on its final database. Each state's activity comes from its own gate-level run of the final netlist with extracted parasitics, at the typical corner (the sign-off power check, once for each state)::

    state       total mW  macro mW  cells mW  total %  cells %
    workload      51.857     9.704    42.153    100.0    100.0
    idle           3.720     0.001     3.718      7.2      8.8
    lower         31.732     2.822    28.910     61.2     68.6
    even          30.774     2.613    28.161     59.3     66.8
    PASS idle standard-cell power 3.718 mW, 8.8% of full load (limit 15%)
    PASS partial-load power 31.732 mW (lower), 61.2% of full load (limit 65%)

Both targets that power-1 missed are met. The change is the unit clock gates of commit aef5a53 (see the power section of the plan), which took the gates from 29 to 62. The breakdown by cell kind, from ``build/power/STATE/power/instances.tsv`` (clock buffers are the tree builder's clkbuf and delaybuf cells, and other logic includes the filler and tap cells):

=================  =============  =========  ===========  ==========  ===========
Cells              Count (run 1)  Idle (mW)  Idle, run 1  Full (mW)   Full, run 1
=================  =============  =========  ===========  ==========  ===========
flip-flops         4676 (4674)    0.56       10.49        16.84       22.62
clock buffers      1503 (1216)    2.55       9.33         14.86       17.88
clock gates        62 (29)        0.12       0.05         0.32        0.19
other logic        -              0.50       0.54         10.14       10.22
macros             5 (5)          0.00       0.00         9.70        9.71
=================  =============  =========  ===========  ==========  ===========

In idle 114 flip-flops still take a clock (those above 1 uW in the same file): the reset synchronizers, the crossing buffer's pointers, synchronizers and flags on both sides, its read address, the host valid flag and the rank network's configuration registers. The tree above the gates runs too. Full load fell by 8.8 mW as well, because the level units, the rank network and the control registers now take a clock only in the cycles that move them. That fall in the common part is what brings partial load under its bound, since the RAMs and lanes already scaled with the enabled bands.

The activity comes from runs without cell delays, so glitch power is left out, as the check notes. The run 1 columns are taken from that run's files by the same rule, so they differ slightly from the table in power-1, which counted clock buffers by another rule.
