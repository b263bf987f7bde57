Release 1.4
===========

Release 1.4 makes the output index of a host word stop at 4095, in the metal layers only, on the layout of release 1.3 (implementation plan, section Metal-only change of release 1.4). The dev builds are runs base-1, signoff-9 and signoff-10 (runs/eco-1.rst).

Runs
----

=============  ==========================================================================  ======================
Run            What ran                                                                    Result
=============  ==========================================================================  ======================
base-1         ``make final gds views NUM_CORES=8`` in the main checkout on rtl/ of        equal to release-6 in
               release 1.3 (commit 7424ca9), from synthesis, in 45 minutes                 18 of 18 outputs
signoff-9      ``make metal`` and ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on    FAIL ssp on the scan
               commit e0fd64b                                                              chain fault, PASS
                                                                                           ssp_150 (31)
signoff-10     the same on commit 8fd13a5, after the graft and the fault's fix, in 36      PASS ssp (32) and
               minutes                                                                     ssp_150 (31); every
                                                                                           own check passed
release-7      a fresh clone of bd23284 with an empty build folder, one ``make release     PASS ssp (33) and
               NUM_CORES=8``: the base from synthesis, the spare ECO, both                 ssp_150 (32) with
               configurations of the command with ``--release`` and every own check,       ``--release``, every
               in 65 min 36 s (the patched GDS after 30 min), beside drc-extra-7           own check passed
drc-extra-7    the command's drc with the kit's extra rules on signoff-10's GDS, -j 4,     PASS, 862 rules,
               started beside release-7, in 4,230 s                                        0 markers
ci-8fd13a5     ``bash .ci/run`` in a fresh clone of 8fd13a5 with an empty HOME and build   passed (exit 0)
               folder, ``NUM_CORES=3``, beside signoff-10, in 10 min 9 s
ci-ec91623-2   the same on release 1.3 (ec91623), in 9 min 10 s                            passed (exit 0)
ci-ad05a68-3   the same on release 1.2 (ad05a68), in 8 min 31 s                            passed (exit 0)
ci-b8f387c-4   the same on release 1.1 (b8f387c), in 7 min 46 s                            passed (exit 0)
ci-92f6b33-4   the same on release 1.0 (92f6b33), in 7 min 15 s                            passed (exit 0)
ci-743c2f2     the same on release 1.4 (743c2f2), default ``NUM_CORES=8``, the first       passed (exit 0)
               2 minutes beside the end of drc-extra-7, in 5 min 35 s
ci-cea7c31     the same on cea7c31 (the record after release 1.4), in 5 min 49 s          passed (exit 0)
=============  ==========================================================================  ======================

Repeatability
-------------

``tests/repeat/compare_builds.py`` on release-7's build folder. Its base against release-6's::

  final.odb             equal
  final.v               equal
  final_fast.spef       equal
  views/ssp.lef         missing

The base's ten stage databases, netlist and three SPEF files equal release-6's; ``make release`` builds no GDS and no views of the base, so those four are missing. Its patched layout against signoff-10's, with ``--stages patch_unrouted patch final``::

  final.odb             equal
  final.gds             equal
  PASS builds compared: 11 equal, 0 not

release-7's command runs passed every check: lock (26 of 26 locked files), rebuilt (the committed views equal the built ones), record (every figure within its tolerance of runs/signoff.csv), frozen (0 cells added, removed, resized or moved, 61 nets rerouted, the held layers unchanged), equiv (35 of 35 outputs and 4,677 of 4,677 registers' next states equal to the patched RTL's synthesis), rtl, bench and gatesim with lengths_long, DRC (590 rules), LVS, antennas and electrical. Its own checks: scan-sim through the nine chains, xcheck, the floorplan check, power at both grades (5 and 2 passed), the strict antenna deck (0 gate shapes, the long-run fault failing), the view check (292 figures, the largest difference 0.004 ns, faults refused), the spare check (and its fault failing), and 20 of 20 proofs with both fault tasks failing.
