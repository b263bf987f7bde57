Sign-off 4
==========

The release run of the flow of commit 9dd76a1, made in three steps in one fresh clone with an empty build folder:

1. ``make release SIGNOFF_FLAGS=--record NUM_CORES=8`` on commit 9dd76a1 rebuilt every stage from synthesis to GDS and the views in 59 minutes. The command then stopped at once, ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, and the target ran every own check, of which all passed but the proof of mutant 92, which abc pdr had not decided after 900 s on the loaded machine (it took 23 s and 129 s in two other runs).
2. ``signoff run signoff/ssp.toml --record -j 8`` on that build, 22 minutes::

       SIGNOFF PASS ssp: 31 passed; not applicable: frozen, levels, record

   Its ``runs/signoff.csv`` was committed in 92f6b33 with a limit of 30 minutes a proof.
3. The clone was brought to commit 92f6b33 and ``make release NUM_CORES=8`` was run again. The content stamps found every stage's inputs unchanged, so nothing was rebuilt, and the target ran ``signoff run signoff/ssp.toml --release`` and every own check, in 20 minutes, exit status 0. The command ended::

       SIGNOFF PASS ssp: 32 passed; not applicable: frozen, levels

It is the first run on the limits that fix the planned size at 45,000 cells and hold the die to the 4:1 outline within the area fixed at RTL freeze, and the first whose ``signoff/pending`` is empty.

What changed since signoff-3
----------------------------

- The die was reshaped from 3093.12 x 786.24 um (aspect 3.93) to 3114.72 x 778.68 um (aspect 4.000), within the frozen area (the plan derives core and margins). The floorplan check now holds the die's aspect and area, and fails on the signoff-3 database with ``FAIL  die 3093.12 x 786.24 um, aspect 3.934``.
- ``optimize_mirroring``, which gave different results from one database, was replaced by the flow's own mirroring pass (runs/repeat-1.rst).
- Every RAM input pin has an antenna diode within reach, added before global routing and again where a later buffer moves a pin to a net of its own (runs/antenna-2.rst).
- A hold stage after the ECO times the ECO's routes from a new extraction. It mends hold that the ECO's stale parasitics hid and puts a buffer at any RAM output loaded above 85% of its 64 fF limit.
- The views keep the inputs' slews from the port drive, the LEF and Liberty views are committed and compared by the command, and ``make signoff`` also runs the strict antenna deck, the view check and the mutant proofs, each with its failing input.

Dev builds on the way
---------------------

Each change was first built in a dev build folder from a copy of the tree, with the synthesized netlist of signoff-3, and judged there:

========================  ==========================================================================  ==================================================================
Dev build                 Found                                                                       Change that followed
========================  ==========================================================================  ==================================================================
A and B, flow 45ac76d     equal stage files (runs/repeat-1.rst); fast hold -0.076 ns at one shift     hold stage after the ECO (22d89e1)
                          path after the ECO
A, hold stage             strict antenna deck: 2 gates in level RAM 0 at 201.6; sign-off run:         a diode at every RAM input pin (f9fde52); RAM outputs buffered in
                          B_DOUT[20] of the crossing buffer at 64.36 fF (limit 64); all other checks   the hold stage (a50f8e9)
                          that ran passed
A, per-pin diodes         strict deck 0 markers; final report: a fanout of 9 and 0.80 ns of slew at    diodes before the repairs (7a77057), then before global routing
                          a RAM input, both from diodes added after repair_design                      (c4cf3be), since between an incremental route and repair_design
                                                                                                       they stopped it (EST-0104)
A, release flow           setup +0.822, hold +0.049 ns; worst pins at slew 0.52 of 0.6 ns, fanout 8,   none
                          load 50 of 64 fF; strict deck 0 markers; command's electrical, slack and
                          antenna checks passed
========================  ==========================================================================  ==================================================================

Figures before and after
------------------------

Slack in ns at the slow corner (setup) and fast corner (hold), clk_core, from the flow's own reports (estimated wires up to global routing, extracted after it). Before is signoff-3 (commit 8065510), after is this run.

=============================  ======================  ======================
Stage                          signoff-3               signoff-4
=============================  ======================  ======================
die (um)                       3093.12 x 786.24        3114.72 x 778.68
die aspect, area (mm2)         3.934, 2.432            4.000, 2.425
core (um)                      3073.92 x 771.12        3054.24 x 763.56
utilization, floorplan         51.80%                  52.65%
utilization, placed            54.56%                  55.37%
placement, setup               +0.311                  +0.649
clock tree repaired            +0.039 / +0.043         +0.225 / +0.040
global route, before repair    -0.665                  -0.646
global route, repaired         +0.004 / +0.054         +0.011 / +0.002
global route overflow          0                       0
global route wire length (um)  3,014,503               2,936,239
detailed route                 +0.187 / +0.029         +0.853 / -0.037
after ECO                      +0.187 / +0.041         (hold stage) / +0.049
final                          +0.187 / +0.041         +0.822 / +0.049
router DRC markers             0                       0
=============================  ======================  ======================

Setup is given first and hold second. signoff-3 had no hold stage; in signoff-4 the hold stage found no hold endpoint below 0.03 ns, 13 RAM inputs above 85% of their slew limit and 11 nets above 8 loads, and mended them (24 changes) before its routes. Setup is better than in signoff-3 from placement on, where the outline, the mirroring pass and the diodes all changed at once; which of them gave the gain was not analysed.

Sign-off figures
----------------

==================================  ===============================================================
Figure                              Value
==================================  ===============================================================
setup slack, func                   +0.711 slow, +2.106 typical, +2.892 fast (ns)
setup slack, shift                  +1.191 slow, +3.833 typical, +5.329 fast (ns)
hold slack, func                    +0.131 slow, +0.088 typical, +0.049 fast (ns)
hold slack, shift                   +0.131 slow, +0.088 typical, +0.049 fast (ns)
TNS                                 0 in every mode and corner
clk_fab setup, flow's report        +2.214 ns slow
clock slew, port register skew      101 ps (limit 150); 0.150 ns
static IR drop                      0.17% VSS (2.03 mV), 0.11% VDD (1.38 mV), limit 3%
power, full load, typical corner    52.75 mW
cells                               44,598 synthesized; 53,891 placed; cell area 762,694 um2
utilization (command)               58.1%
wire length, vias                   2,121,785 um, 322,301
routing, antennas                   0 opens, 0 shorts, 0 rule violations, 0 antenna nets
DRC, LVS                            0 markers (590 rules); clean (278,833 instances, 52,954 nets)
electrical                          19 of 19 items passed
mutants                             29 of 30, 15 of 20 in control logic
coverage                            100% of lines, 99.6% of branches
output period ratio, stalls         1.00, 0
==================================  ===============================================================

Own checks
----------

All ran in step 1 on the build that step 3 judged, and again in step 3:

================================  ====================================================================
Check                             Result
================================  ====================================================================
scan shift (make scan-sim)        9 passed, 0 failed (8 chains of 565/566 flops, 1 of 154)
four-state (make xcheck)          XCHECK PASS
floorplan (check-floorplan)       0 checks failed: utilization 52.65% at the floorplan, 55.37% placed,
                                  die 3114.72 x 778.68 um, aspect 4.000, 2,425,370 um2
power states (make power)         idle 4.46 mW, 10.4% of full load (limit 15%); bands 0 to 5
                                  32.86 mW, 62.3% (limit 65%); even bands 61.0%
strict antenna deck               0 gate shapes over the ratio; its failing input fails (ratio 1848)
view check                        292 figures within 0.025 ns, LEF check passed; both wrong views
                                  refused
mutant proofs (make formal)       18 of 18 proof and cover tasks passed (longest: rules m97 515 s, m92 231 s); the proof of 91 without its rule fails, as it must
================================  ====================================================================

Repeatability
-------------

``tests/repeat/compare_builds.py`` compared dev build A of the release flow with this run (dev build A had the synthesized netlist of signoff-3, this run synthesized its own)::

    floorplan.odb ... final.odb   equal (10 stage databases)
    final.v, final_slow.spef, final_typ.spef, final_fast.spef   equal
    views/ssp.lef, views/ssp_slow.lib, views/ssp_fast.lib       equal
    final.gds                                                   equal
    PASS builds compared: 18 equal, 0 not

So the strict antenna deck and the extra DRC rules, run on the GDS of dev build A, judged a GDS equal to this run's but for the dates in its headers.
