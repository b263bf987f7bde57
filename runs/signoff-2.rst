Sign-off 2
==========

The first ``make signoff`` from a clean checkout: a fresh clone of commit f5272a1 with an empty build folder, ``make signoff NUM_CORES=8``, 94 minutes (run route-2 for the flow, power-2 for the power states). The target rebuilt every stage to GDS and the views, then ran the sign-off command and the project's own checks. The command ended::

    FAIL  faults       2 of 3 items passed
          fail coefficient_ram_turned: the command exited with 0 and did not print 'FAIL'
    FAIL  record       18 of 21 items passed
          fail excepted_endpoints: 1294, recorded as 1286 (within 0.02)
          fail power_mw: 51.857, recorded as 60.611 (within 1.21)
          fail setup_slack_ns: 0.24873, recorded as 0.44987 (within 0.16)
    SIGNOFF FAIL ssp (not signed off): 29 passed; failed: faults, record

The record failed because the gated RTL moved the main figures from those of signoff-1, as expected. The fault failed because make exports BUILD_DIR, which the sign-off command passed on to the planted copy, so the floorplan check read the real placed database instead of the turned one. Commit 2ebe556 names the stage folder in the fault's command. The project's own checks passed in the same target: scan shift through all nine chains of ``final.v``, the four-state check, the floorplan check (0 failures) and the power states (both targets met).

The command was then run again on the same files with the corrected configuration, ``signoff run signoff/ssp.toml -j 8 --record`` in the same clone (commit 2ebe556, 21 minutes), which wrote ``runs/signoff.csv``::

    PASS  faults       3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ssp: 30 passed; not applicable: frozen, rebuilt, levels, record

=================================  ==============================================================
Figure                             Value
=================================  ==============================================================
setup slack, func                  +0.249 slow, +2.233 typical, +2.959 fast (ns)
setup slack, shift                 +3.564 slow, +5.308 typical, +6.245 fast (ns)
hold slack, func and shift         +0.141 slow, +0.082 typical, +0.039 fast (ns)
worst setup path                   level group register to the normalizer's divisor_scale
clock slew, port register skew     59 ps at typical (limit 150); 0.150 ns clk_core, 0.035 ns clk_fab
static IR drop                     0.15% (VSS), 0.10% (VDD), limit 3%
power, full load, typical corner   51.86 mW (macros 9.70 mW)
cells                              44,598 synthesized; 42,044 without buffers and ties (size check)
routing, antennas                  0 opens, 0 shorts, 0 rule violations, 0 antenna nets
DRC, LVS                           0 markers (590 rules), clean (290,277 instances, 52,875 nets)
mutants                            29 of 30, 15 of 20 in control logic
coverage                           100% of lines, 99.6% of branches
=================================  ==============================================================

The kit's extra DRC rules were not run by the command (``decks.extra_rules = false``, as the command does for a release of over 10,000 cells), and density was not checked.
