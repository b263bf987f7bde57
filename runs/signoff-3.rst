Sign-off 3
==========

The second ``make signoff`` from a clean checkout, and the one that signs the design off: a fresh clone of commit 8065510 with an empty build folder, ``make signoff NUM_CORES=8``, 97 minutes, exit status 0. It rebuilt every stage from synthesis to GDS and the views, ran the sign-off command, and then the project's own checks. The command ended::

    SIGNOFF PASS ssp: 31 passed; not applicable: frozen, rebuilt, levels

The flow files were the same as in route-2, and the two runs matched exactly up to global routing. Detailed routing and the ECO then came out slightly different (setup +0.187 against +0.249 ns), since the runs shared the machine with other jobs and the router's result at 8 threads was not repeated exactly. The record check compares with runs/signoff.csv from signoff-2 and passed on every figure.

=================================  ==============================================================
Figure                             Value
=================================  ==============================================================
setup slack, func                  +0.187 slow, +2.252 typical, +2.970 fast (ns)
setup slack, shift                 +3.553 slow, +5.299 typical, +6.241 fast (ns)
hold slack, func and shift         +0.145 slow, +0.084 typical, +0.041 fast (ns)
worst setup path                   level group register to the normalizer's divisor_scale
clock slew, port register skew     59 ps at typical (limit 150); 0.148 ns clk_core, 0.035 ns clk_fab
static IR drop                     0.15% (VSS), 0.10% (VDD), limit 3%
power, full load, typical corner   51.86 mW
cells                              44,598 synthesized; 42,044 without buffers and ties (size check)
routing, antennas                  0 opens, 0 shorts, 0 rule violations, 0 antenna nets
DRC, LVS                           0 markers (590 rules), clean (290,281 instances, 52,875 nets)
mutants                            29 of 30, 15 of 20 in control logic
coverage                           100% of lines, 99.6% of branches
=================================  ==============================================================

The project's own checks in the same target all passed: scan shift through all nine chains of ``final.v`` (9 passed, 0 failed), the four-state check (XCHECK PASS), the floorplan check (0 failures, 51.80% at the floorplan and 54.56% placed) and the power states (idle 3.716 mW, 8.8% of full load; partial load 31.730 mW, 61.2%, bands 0 to 5; even bands 59.3%; full load 51.855 mW).

The kit's extra DRC rules were not run by the command (``decks.extra_rules = false``, as the command does for a release of over 10,000 cells), and density was not checked. The stricter antenna deck, run on this GDS outside the target, finds the same net as on route-2 (runs/antenna-1.rst), with the same ratio of 224.
