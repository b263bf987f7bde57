Release 1.0
===========

Release 1.0 of the block is commit 92f6b33, with the figures of run signoff-4 (runs/signoff-4.rst). Commits after it change records, documents, the extra DRC target and the mutant proofs, and none of the flow, the RTL, the constraints or the sign-off configuration.

Runs
----

=====================  ==========================================================================  ==================
Run                    What ran                                                                    Result
=====================  ==========================================================================  ==================
signoff-4              a fresh clone of 9dd76a1 built to GDS and views; ``signoff run --record``   PASS (31 checks),
                       on that build; ``make release`` after the clone was brought to 92f6b33      then PASS (32)
                       (nothing rebuilt), every own check passing
release-2              a fresh clone of aebf51a with an empty build folder, one ``make release     PASS (32 checks)
                       NUM_CORES=8`` from synthesis to the command and every own check, in
                       1 h 50 min
drc-extra-3            the command's drc with the kit's extra rules on the GDS of signoff-4        see below
=====================  ==========================================================================  ==================

signoff-4 made the release in three steps, because a release compares its figures with the record and cannot write it. release-2 repeats it as a single run. It started at 13:22 and ended at 15:12 with exit status 0::

    SIGNOFF PASS ssp: 32 passed; not applicable: frozen, levels
    scan-sim: 9 passed, 0 failed
    XCHECK PASS
    0 check(s) failed                                  (floorplan)
    power: 2 passed, 0 failed
    PASS strict antenna deck: 0 gate shapes over the ratio
    FAIL strict antenna deck: 1 gate shapes over the ratio   (its failing input)
    VIEW CHECK PASS: 292 figures within 0.025 ns
    VIEW CHECK FAIL: 143 figures outside 0.025 ns or missing, 3 passed   (wrong view)
    LEF CHECK FAIL: 1 problems                                          (wrong view)
    formal m91:fault: FAIL in 1 s
    formal rules:m97: PASS in 403 s                    (longest of 18 tasks, all passed)

``tests/repeat/compare_builds.py`` found the build of release-2 equal to that of signoff-4 in all 18 outputs: the ten stage databases, the netlist, the three SPEF files, the LEF, both Liberty views and the GDS (``PASS builds compared: 18 equal, 0 not``). Every figure below therefore holds for both runs.

Tools: signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8, SBY 0.68 with Yices 2.7.0, Icarus Verilog 13.0, Verilator 5.046.

Figures
-------

==================================  ===============================================================
Figure                              Value
==================================  ===============================================================
die, core                           3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2),
                                    3054.24 x 763.56 um
utilization                         52.65% floorplan, 55.37% placed, 58.1% (command)
setup slack, func                   +0.711 slow, +2.106 typical, +2.892 fast (ns)
setup slack, shift                  +1.191 slow, +3.833 typical, +5.329 fast (ns)
hold slack, func and shift          +0.131 slow, +0.088 typical, +0.049 fast (ns)
TNS                                 0 in every mode and corner
clk_fab setup, flow's report        +2.214 ns slow
port register skew                  0.150 ns
static IR drop                      0.17% VSS, 0.11% VDD (limit 3%)
power, typical corner               52.75 mW full load; idle cells 10.4%; bands 0 to 5 62.3%
cells                               44,598 synthesized, 53,891 placed
DRC, LVS                            0 markers in the main decks; LVS clean
antennas                            command 0 nets; strict deck 0 gate shapes
mutants                             29 of 30, 15 of 20 in control logic; the six survivors proved
==================================  ===============================================================

Extra DRC rules
---------------

A release of over 10,000 cells leaves the kit's extra rules out of the command's run, so ``make drc-extra`` runs them outside ``make release`` (runs/drc-extra-3.rst). On the GDS of signoff-4 the command's drc with the extra rules passed: 862 KLayout rules, 0 markers, in 9,932 s at ``-j 4`` (``PASS  drc  3 of 3 items passed``). The two earlier attempts on this layout had run the extra deck as one job at ``-j 2`` and were stopped by the command's 180-minute limit (runs/drc-extra-2.rst).

Not run or not checked
----------------------

- Density, which is left to the SoC's fill. The command does not check it on a block.
- CI was not part of the release runs. It passed from a clean clone with an empty HOME on commit 98a8a85 in 612 s with ``NUM_CORES=8``.
- The lemma that proves the last three rules of the mutant proofs (runs/lemma-1.rst) came after release-2 started, so release-2 ran 18 formal tasks, not 20.
