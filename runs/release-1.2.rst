Release 1.2
===========

Release 1.2 of the block adds the 150 MHz speed grade: the same layout, GDS, LEF and Liberty views sign off with clk_core at 125 MHz (``signoff/ssp.toml``, the specification's limits) and at 150 MHz (``signoff/ssp_150.toml``, the grade's own limits). The flow closes at the 150 MHz constraints from placement on (runs/grade-1.rst, runs/grade-2.rst, and the plan's section 150 MHz grade). The RTL, the testbench, synthesis and the floorplan are release 1.1's.

Runs
----

=====================  ==========================================================================  ==================
Run                    What ran                                                                    Result
=====================  ==========================================================================  ==================
grade-1                release 1.1's final database (release-4) timed at 150 MHz: ``signoff run    FAIL on slack
                       signoff/ssp_150.toml --only timing``, ``flow/clock_paths.tcl`` and          (-0.531 ns, 169
                       ``make power-150``                                                          endpoints)
signoff-6              the dev build of the flow of 7a32e62 in the main checkout, from the         PASS ssp (31) and
                       floorplan to GDS and views at 8 threads (synthesis kept), then ``make       ssp_150 (30);
                       signoff SIGNOFF_FLAGS=--record NUM_CORES=6``                                strict antenna
                                                                                                   deck FAIL (6)
signoff-7              signoff-6's build with the hold stage of df1e74a and what follows it run    PASS ssp (31) and
                       again, then ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=6``             ssp_150 (30);
                                                                                                   every own check
                                                                                                   passed
release-5              a fresh clone of df1e74a with an empty build folder, one ``make release     PASS ssp (32) and
                       NUM_CORES=8`` from synthesis to both configurations of the command and      ssp_150 (31) with
                       every own check, in 112 minutes                                             ``--release``, every
                                                                                                   own check passed
drc-extra-5            the command's drc with the kit's extra rules on signoff-7's GDS             PASS, 0 markers
ci-df1e74a             ``bash .ci/run`` in a fresh clone of df1e74a with an empty HOME and build    passed (exit 0)
                       folder, ``NUM_CORES=3``, beside release-5, in 13 min 39 s
ci-ad05a68             ``bash .ci/run`` in a fresh clone of ad05a68 with an empty HOME and build    passed (exit 0)
                       folder, default ``NUM_CORES=8``, alone on the machine, in 7 min 40 s
ci-b8f387c-2           the same on release 1.1 (b8f387c), in 12 min 36 s                           passed (exit 0)
ci-92f6b33-2           the same on release 1.0 (92f6b33), in 10 min 48 s                           passed (exit 0)
=====================  ==========================================================================  ==================

signoff-6 wrote the record of both grades (e489222) and passed the command at both, but its ``make signoff`` failed on the project's strict antenna deck::

    SIGNOFF PASS ssp: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS ssp_150: 30 passed; not applicable: frozen, levels, faults, record
    marker  cumulative ratio 200.2  polygon: (2121.18,677.22;2121.18,678.06;2121.31,678.06;2121.31,677.22)  (Ant.b_Metal3, ...)
    FAIL strict antenna deck: 6 gate shapes over the ratio

Every other own check passed on it. The cause and the fix are in runs/grade-2.rst (section Antenna margin). signoff-7 reran only the hold stage and what follows it, with the margin pass, and recorded both grades again (df1e74a)::

    gate pins within 10% of their antenna limit: 9
    gate pins within 10% of their antenna limit after the diodes: 0
    SIGNOFF PASS ssp: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS ssp_150: 30 passed; not applicable: frozen, levels, faults, record
    PASS strict antenna deck: 0 gate shapes over the ratio

Own checks on signoff-7, all passed (``make signoff``, exit status 0):

================================  ====================================================================
Check                             Result
================================  ====================================================================
scan shift (make scan-sim)        9 passed, 0 failed
four-state check (make xcheck)    XCHECK PASS
floorplan (check-floorplan)       0 checks failed
power states, 125 MHz             5 passed, 0 failed: idle cells 4.8% (limit 15%), bands 0 to 5 57.9%
(make power)                      (limit 65%), full load 42.36 mW (at most 47.5), idle 1.58 mW (at
                                  most 3.4), clock power 6.57 mW (at most 11.0)
power states, 150 MHz             2 passed, 0 failed: idle cells 4.6%, bands 0 to 5 57.9%; full load
(make power-150)                  50.77 mW, idle 1.81 mW, clock power 7.86 mW (reported)
view check                        292 figures within 0.025 ns (largest difference 0.005 ns), LEF check
                                  passed; both wrong views refused (146 figures outside; LEF CHECK FAIL)
strict antenna deck               0 gate shapes over the ratio; its failing input gave 1
proofs (make formal)              20 of 20 tasks passed; both fault tasks failed as they must
================================  ====================================================================

The configuration of the 150 MHz grade plants no faults of its own: the project's three faults (four-state check, floorplan check, scan chains) do not depend on the period and are planted by ``signoff/ssp.toml`` on the same build, so its ``faults`` check is not applicable.

release-5 is the release run. A fresh clone of df1e74a with an empty build folder ran ``make release NUM_CORES=8`` from 05:56 to 07:48 (112 minutes; GDS and views after 55), beside the end of signoff-7's record run, the extra DRC run and three CI runs, and ended with exit status 0::

    SIGNOFF PASS ssp: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ssp_150: 31 passed; not applicable: frozen, levels, faults
    PASS  rebuilt      3 of 3 items passed        (both)
    PASS  record       22 of 22 items passed      (both)
    scan-sim: 9 passed, 0 failed
    XCHECK PASS
    0 check(s) failed                                  (floorplan)
    power: 5 passed, 0 failed                          (125 MHz)
    power: 2 passed, 0 failed                          (150 MHz)
    FAIL strict antenna deck: 1 gate shapes over the ratio   (its failing input)
    VIEW CHECK PASS: 292 figures within 0.025 ns
    VIEW CHECK FAIL: 146 figures outside 0.025 ns or missing, 0 passed   (wrong view)
    VIEW CHECK FAULTS REFUSED
    formal m91:fault: FAIL in 2 s
    formal lemma:fault: FAIL in 3 s
    PASS strict antenna deck: 0 gate shapes over the ratio
    formal rules:m97: PASS in 309 s                    (longest of 20 tasks, all passed)

``tests/repeat/compare_builds.py build/ssp/base <release-5's stage folder>`` then found release-5's build equal to signoff-7's in all 18 outputs, the ten stage databases, the netlist, the three SPEF files, the LEF, both Liberty views and the GDS (``PASS builds compared: 18 equal, 0 not``), although signoff-7's build had reached its hold stage in two runs of the flow (7a32e62, then the hold stage of df1e74a). Every figure below therefore holds for both runs.

Tools: signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, SBY 0.68 with Yices 2.7.0, Icarus Verilog 13.0, Verilator 5.046.

Figures
-------

From the command on signoff-7 unless named. Timing in ns.

=======================================  ====================================  ====================================
Figure                                   125 MHz (ssp)                         150 MHz (ssp_150)
=======================================  ====================================  ====================================
setup, func, slow / typ / fast           +1.317 / +2.443 / +3.068              +0.155 / +1.709 / +2.334
setup, shift, slow / typ / fast          +2.357 / +4.571 / +5.828              the same
hold, both modes, slow / typ / fast      +0.140 / +0.089 / +0.061              the same
TNS, failing endpoints                   0, 0 in every mode and corner         0, 0 in every mode and corner
worst setup path                         fe_tvalid to u_fe/main_data[10]       u_history/history[229] to
                                                                               pair_sum[167]
clk_fab setup, flow's report             +2.451 (slow)                         the same
clock latency, skew, slew                2.133 ns mean (slow), skew 0.348      the same
                                         ns, 92 ps
port register skew                       0.085 ns                              the same
static IR drop                           0.154% VSS (1.84 mV), 0.088% VDD      0.184% VSS (2.21 mV), 0.106% VDD
power, typical corner                    42.36 mW full load, 1.58 mW idle,     50.77 mW full load, 1.81 mW idle,
                                         clock 6.57 mW                         clock 7.86 mW
cells                                    44,598 synthesized, 53,606 placed     one netlist
                                         without fill, cell area 728,728 um2
utilization                              57% (flow's report)                   one layout
die, core                                3114.72 x 778.68 um, 3054.24 x        one layout
                                         763.56 um
DRC, LVS, antennas                       0 markers (590 rules), LVS clean, 0   one layout
                                         antenna nets, strict deck 0
mutants, coverage                        29 of 30, 15 of 20 in control logic   the same RTL
output period ratio, stalls              1.00, 0                               the same bench
=======================================  ====================================  ====================================

Not run or not checked
----------------------

- Density, which is left to the SoC's fill. The command does not check it on a block.
- The kit's extra DRC rules ran on signoff-7's GDS, which equals release-5's, not on release-5's own file (runs/drc-extra-5.rst). The RAM macros were checked by DRC and LVS as black boxes only.
- Releases 1.0 and 1.1 were not rebuilt to sign-off again in this session; their fresh-clone releases ran in the previous one (runs/release-1.1.rst). In this session ``bash .ci/run`` passed on a fresh clone of each (ci-b8f387c-2, ci-92f6b33-2): synthesis, placement, the floorplan check, early sign-off, bench, coverage, mutants and goals.
