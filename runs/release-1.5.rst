Release 1.5
===========

Release 1.5 samples each reset input in every domain that it clears, takes the reset off the RAM port registers, measures the clock slew on the final layout, and lays the block out anew from rtl/, which holds release 1.4's output index stop (design review, finding DR-14). The dev runs are layout-1 and signoff-11 (runs/resets-1.rst).

Runs
----

=============  ==========================================================================  ======================
Run            What ran                                                                    Result
=============  ==========================================================================  ======================
layout-1       ``make gds views NUM_CORES=8`` in the main checkout on d21e605, from        +0.070 ns at 150 MHz,
               synthesis, in 40 min 33 s                                                   one net at 9 loads
signoff-11     the hold stage again on 5fdaf76 (14 min 18 s), then ``make signoff          PASS ssp_150 (30), ssp
               SIGNOFF_FLAGS=--record NUM_CORES=8`` (44 min 33 s)                          failed its clock slew
                                                                                           fault; m112's proof
                                                                                           failed
release-8      a fresh clone of 9b820a6 with an empty build folder, one ``make release     PASS ssp (32) and
               NUM_CORES=8``: synthesis to views, both configurations of the command with  ssp_150 (31) with
               ``--release`` and every own check, in 97 min 48 s, beside ci-9b820a6 and    ``--release``, every
               drc-extra-8                                                                 own check passed
drc-extra-8    the command's drc with the kit's extra rules on signoff-11's GDS, -j 4,     PASS, 862 rules,
               started beside release-8, in 7,266 s                                        0 markers
ci-9b820a6     ``bash .ci/run`` in a fresh clone of 9b820a6 with an empty HOME and build   passed (exit 0)
               folder, ``NUM_CORES=3``, beside release-8, in 13 min 5 s
ci-d550caa     the same on release 1.5 (d550caa), default ``NUM_CORES=8``, beside the      passed (exit 0)
               end of drc-extra-8, in 8 min 6 s
ci-aea696d     the same on aea696d (run records after release 1.5), in 7 min 16 s          passed (exit 0)
=============  ==========================================================================  ======================

Repeatability
-------------

``tests/repeat/compare_builds.py`` on signoff-11's and release-8's stage folders::

  final.odb             equal
  final.v               equal
  final_slow.spef       equal
  views/ssp.lef         equal
  final.gds             equal
  PASS builds compared: 18 equal, 0 not

signoff-11's build came from two runs (synthesis to views on d21e605, then the hold stage and after on 5fdaf76), and the clean build of 9b820a6 repeats it in every stage database, the netlist, the three SPEF files, the views and the GDS.

release-8's command runs passed every check: lock, rebuilt (the committed LEF equal, 0 Liberty entries different), record (every figure within its tolerance of runs/signoff.csv), equiv (35 of 35 outputs and 4,686 of 4,686 registers' next states equal to the synthesized netlist), rtl, bench and gatesim, mutants (29 of 30 and 14 of 20), coverage, crossings, DRC (590 rules), LVS, antennas, electrical, slack, IR and faults (5 of 5, with the reset path and clock slew faults). Its own checks: scan-sim through the nine chains, xcheck, reset-paths, clock-slews in all nine sessions (the figures of runs/resets-1.rst), the floorplan check, power at both grades (5 and 2 passed), the strict antenna deck (0 gate shapes, the long-run fault failing), the view check (292 figures within 0.025 ns, faults refused), the spare check and its fault, and every proof with both fault tasks failing.
