Release 1.3
===========

Release 1.3 puts spare cells in the base layers, shares the tie cells among nearby pins, and gives every constraint file the design rules that the block is closed to (implementation plan, section Spare cells, ties and design rules). The RTL, the testbench, the synthesized netlist, the floorplan and both grades' limits are release 1.2's. Release 1.2 was measured first (run area-1, runs/area-1.rst), and the first build of the new flow is run spare-1 (runs/spare-1.rst).

Runs
----

=============  ==========================================================================  ======================
Run            What ran                                                                    Result
=============  ==========================================================================  ======================
area-1         ``flow/area_report.tcl`` on release 1.2's final database (release-5)        measurement
spare-1        dev build of the flow of cd792ed in the main checkout, from synthesis to    flow's final report:
               the views at 8 threads                                                      one scan_en buffer at
                                                                                           1.29 ns (0.29 over)
spare-2        spare-1's build from the ECO on with the ECO of d3f53c3, then ``make        FAIL ssp and ssp_150
               signoff SIGNOFF_FLAGS=--record NUM_CORES=8``                                on grid and ir
signoff-8      a fresh clone of 4e6dda0 with an empty build folder, from synthesis to      PASS ssp (31) and
               the views at 8 threads in 48 min 39 s, then ``make signoff                  ssp_150 (30); every
               SIGNOFF_FLAGS=--record NUM_CORES=8`` in 53 min                              own check passed
release-6      a fresh clone of 665e7f5 with an empty build folder, one ``make release     PASS ssp (32) and
               NUM_CORES=8`` from synthesis to both configurations of the command with     ssp_150 (31) with
               ``--release`` and every own check, in 95 min 30 s (GDS after 41 min)        ``--release``, every
                                                                                           own check passed
drc-extra-6    the command's drc with the kit's extra rules on signoff-8's GDS, -j 4,      PASS, 862 rules,
               in 7,943 s                                                                  0 markers
ci-665e7f5     ``bash .ci/run`` in a fresh clone of 665e7f5 (the record of signoff-8)      passed (exit 0)
               with an empty HOME and build folder, ``NUM_CORES=3``, beside release-6,
               in 12 min 36 s
ci-ec91623     ``bash .ci/run`` in a fresh clone of ec91623 (release 1.3) with an empty    passed (exit 0)
               HOME and build folder, default ``NUM_CORES=8``, alone on the machine, in
               8 min 36 s
ci-ad05a68-2   the same on release 1.2 (ad05a68), ``NUM_CORES=3``, in 11 min 52 s          passed (exit 0)
ci-b8f387c-3   the same on release 1.1 (b8f387c), in 10 min 36 s; a first attempt was      passed (exit 0)
               stopped by hand 7 min in, when its sign-off processes were killed with
               spare-2's
ci-92f6b33-3   the same on release 1.0 (92f6b33), in 10 min 33 s                           passed (exit 0)
=============  ==========================================================================  ======================

spare-2 passed every check of the command but two, at both grades::

    fail pins: 1008 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_00_sdfrbpq_1_0/VSS, spare_00_sdfrbpq_1_0/VDD, ...
    error run: the current of spare_00_sdfrbpq_1_0, spare_00_sdfrbpq_1_1, spare_32_inv_1_1 and 501 more cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL ssp (not signed off): 29 passed; failed: grid, ir; not applicable: frozen, levels, record

global_connect passes over dont_touch instances (``[WARNING ODB-0383] spare_41_nand2_1_0 is marked do not touch and will be skipped in global connections``), and the place stage had marked the spares dont_touch before any stage joined them to the supplies. The place stage now runs global_connect first (4e6dda0). spare-2 was stopped during its own checks, and its record was not kept. Its DRC and LVS had passed, and so had its power states at 125 MHz.

signoff-8 is the build of the fixed flow from an empty folder. Its placement equals, bit for bit, the placement that the main checkout's make rebuilt with the same flow during spare-2's own checks, and its final timing and area reports read the same figures as spare-2's. The command's verdicts::

    SIGNOFF PASS ssp: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS ssp_150: 30 passed; not applicable: frozen, levels, faults, record

Own checks on signoff-8, all passed:

================================  ====================================================================
Check                             Result
================================  ====================================================================
scan shift (make scan-sim)        9 passed, 0 failed
four-state check (make xcheck)    XCHECK PASS
floorplan (check-floorplan)       0 checks failed; 84 spare flops off the chains, all tied
power states, 125 MHz             5 passed, 0 failed
power states, 150 MHz             2 passed, 0 failed (ratios only)
strict antenna deck               0 gate shapes over the ratio; the fault input failed as it must
view check                        292 figures within 0.025 ns; the fault views were refused
spare cells (make spares)         504 cells in 42 clusters, 1.29% of 706,746.9 um2, farthest cell
                                  158.5 um from a spare; the copy without clusters 20 and 21 failed
                                  with 17 cells beyond 200 um, as it must
proofs (make formal)              20 of 20 tasks passed; both fault tasks failed, as they must
================================  ====================================================================

release-6 gave the same verdicts with the release bars, its record check passing 22 of 22 at both grades, and every own check passed as on signoff-8, with the same figures::

    SIGNOFF PASS ssp: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS ssp_150: 31 passed; not applicable: frozen, levels, faults
    PASS builds compared: 18 equal, 0 not

The last line is ``tests/repeat/compare_builds.py`` on the build folders of signoff-8 and release-6: every stage database, the netlist, the three SPEF files, the LEF, both Liberty views and the GDS (every record but the dates) are equal.

Timing
------

The command's figures in ns, at the slow, typical and fast corners. TNS is 0 and no endpoint fails in any mode, corner or grade, in both releases.

======================  =============================  =============================
Check                   Release 1.2 (signoff-7)        Release 1.3 (signoff-8)
======================  =============================  =============================
setup func, 125 MHz     +1.317 / +2.443 / +3.068       +1.463 / +2.523 / +3.115
setup func, 150 MHz     +0.155 / +1.709 / +2.334       +0.215 / +1.789 / +2.381
setup shift             +2.357 / +4.571 / +5.828       +2.338 / +4.517 / +5.763
hold func               +0.140 / +0.089 / +0.061       +0.205 / +0.112 / +0.052
hold shift              +0.140 / +0.089 / +0.061       +0.205 / +0.112 / +0.052
port register skew      0.085                          0.072
clock skew (command)    0.348                          0.311
clk_fab setup (flow)    +2.451                         +2.228
======================  =============================  =============================

The flow's final report, at 150 MHz::

    slow setup clk_core     WNS    0.215 ns  TNS      0.000 ns  failing     0
    fast hold  clk_core     WNS    0.052 ns  TNS      0.000 ns  failing     0
    corner slow: no violation
    corner fast: no violation

Design rules
------------

Release 1.2 had 73 data nets over 1.0 ns at the slow corner (area-1). signoff-8 has none at any corner in the flow's final reports and the command's electrical check (19 of 19 items at both grades), with its worst data transition at 0.797 ns and its worst clock pin at 0.220 ns (``make area-report``). The repairs that the rule asked for, from the logs of release-5 and signoff-8:

==========================================================  ============  ============
repair_design                                               release-5     signoff-8
==========================================================  ============  ============
timing-driven placement, first pass: slew violations found  140           316
timing-driven placement, second pass                        67            126
place stage, after the port buffers                         8             18
global route stage                                          8             7
ECO (20% slew margin, scan controls free in signoff-8)      24            32
==========================================================  ============  ============

Timing-driven placement keeps its buffers, 3,192 against 2,926.

Area
----

``flow/area_report.tcl`` on the final database (um2):

==================  ===================  ===================
Kind                Release 1.2 (cells)  Release 1.3 (cells)
==================  ===================  ===================
logic               336,476.9 (37,306)   336,562.1 (37,306)
flops               297,059.0 (4,676)    297,147.9 (4,676)
clock gates         1,912.4 (62)         1,912.4 (62)
clock tree          13,272.3 (798)       13,328.6 (798)
clock balance       1,261.0 (139)        1,242.9 (137)
port buffers        798.3 (77)           798.3 (77)
RAM buffers         188.7 (13)           29.0 (2)
repair              34,419.2 (4,274)     36,413.2 (4,474)
hold                457.2 (28)           473.6 (29)
ties                35,932.4 (4,951)     5,051.3 (696)
diodes              6,951.0 (1,277)      3,423.8 (629)
spares              none                 9,144.6 (504)
spare ties          none                 1,219.3 (168)
total               728,728.4 (53,601)   706,746.9 (49,558)
without spares      728,728.4            696,383.0
==================  ===================  ===================

The total equals the command's cell area in both releases. Sizing since the scan stage: 106 cells, +315.7 um2 in release 1.2, and 172 cells, +489.9 um2 in release 1.3.

Ties: the 4,181 flop pins and the 38 high RAM pins share 563 tie-high cells, 491 of them at the full 8 pins. The 732 low RAM pins share 133 tie-low cells, and 166 diodes stand beside the RAM pins of tie nets (770 in release 1.2, one for each pin). The 1,302 spare inputs share 168 tie-low cells. The farthest pin lies 99.2 um from its tie.

Power
-----

Typical corner, ``make power`` and ``make power-150``. Leakage is the command's figure, in uW.

=================  ==========  ===============  ================  ===============
State              Grade       Release 1.2 mW   Release 1.3 mW    Leakage uW,
                                                                  1.2 / 1.3
=================  ==========  ===============  ================  ===============
full load          125 MHz     42.362           42.371            10.38 / 10.28
idle               125 MHz     1.576            1.600             10.16 / 10.06
bands 0 to 5       125 MHz     24.543           24.532            10.38 / 10.29
even bands         125 MHz     23.770           23.791            10.30 / 10.21
full load          150 MHz     50.773           50.781            10.38 / 10.28
idle               150 MHz     1.814            1.842             10.16 / 10.06
bands 0 to 5       150 MHz     29.386           29.371            10.38 / 10.29
even bands         150 MHz     28.460           28.483            10.30 / 10.21
=================  ==========  ===============  ================  ===============

At 125 MHz the release 1.1 targets hold: full load 42.37 mW (at most 47.5), idle 1.60 mW (at most 3.4) and the command's clock power 6.61 mW (at most 11.0). Idle standard cells are 4.9% of full load at 125 MHz and 4.7% at 150 MHz (limit 15%), and partial load 57.9% and 57.8% (limit 65%). The spares draw only leakage. IR drop is 0.176% at 125 MHz and 0.211% at 150 MHz (0.154% and 0.184% in release 1.2).

drc-extra-6 (``make drc-extra NUM_CORES=4`` in signoff-8's checkout)::

    PASS  drc          3 of 3 items passed, 7943 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    pass deck ran 862 KLayout rules; markers in .../drc-extra/signoff/drc

Not run, and open
-----------------

- The tie target of at most 500 is missed: 864 tie cells, since the library's fanout limit of 8 needs at least 523 for the flop pins alone.
- No metal-only fix was made with the spares; that is a later job.
- spare-2's own checks were stopped, and its figures are not used.
- The extra DRC rules ran on signoff-8's GDS, not on release-6's own file, which compare_builds found equal in every record but the dates. Density was not checked, and the RAMs were checked as black boxes.
- The flow's final electrical report covers its two corners, slow and fast; the typical corner is judged by the command alone.
