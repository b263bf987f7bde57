Release history
===============

A release of the ``ssp`` block is one commit whose build the sign-off command passes with the release bars (``SIGNOFF PASS``) and which passes every check of the project's own. The kit's extra DRC rules are run apart from the release with ``make drc-extra``. The record of each run named below is in ``runs/``, and runs/table.rst gives the main figures of every run.

=======  =======  ===========================================  =============================================
Release  Commit   Change                                       Sign-off runs
=======  =======  ===========================================  =============================================
1.0      92f6b33  4:1 outline, hold stage, hand-off views      signoff-4, release-2, drc-extra-3
1.1      b8f387c  clock tree built by the flow's own stage     signoff-5, release-3, release-4, drc-extra-4
1.2      ad05a68  150 MHz speed grade                          signoff-7, release-5, drc-extra-5
1.3      665e7f5  spare cells, shared ties, design rules       signoff-8, release-6, drc-extra-6
1.4      bd23284  output index stops at 4095, in metal only    signoff-10, release-7, drc-extra-7
1.5      9b820a6  resets sampled in each domain, new layout    signoff-11, release-8, drc-extra-8
=======  =======  ===========================================  =============================================

Release 1.0
-----------

Release 1.0 is commit 92f6b33 with the figures of run signoff-4 (runs/signoff-4.rst and runs/release-1.0.rst). It is the first release on the limits that fix the planned size at 45,000 cells and hold the die to a 4:1 outline within the area fixed at RTL freeze. It is also the first whose ``signoff/pending`` is empty.

Changes
~~~~~~~

- The die was reshaped from 3093.12 x 786.24 um (aspect 3.93) to 3114.72 x 778.68 um (aspect 4.000) within the frozen area. The floorplan check and the command's goals hold the aspect and the area.
- The flow's own mirroring pass replaced ``optimize_mirroring``, which gave different results from one database. Two builds of one flow now agree in every stage file (runs/repeat-1.rst).
- Every RAM input has an antenna diode within reach, added before global routing and again where a later buffer moves a pin to a net of its own. The strict antenna deck finds nothing (runs/antenna-2.rst).
- A hold stage after the ECO times the ECO's routes from a new extraction. It mends hold that the ECO's stale parasitics hid, RAM outputs loaded above 85% of their 64 fF limit, RAM input slews and fanout.
- The hand-off views are committed in ``views/`` and held equal to each build by the command. They were tried at a small top (runs/views-1.rst) and are described in the integration manual.
- SBY proofs show that the six surviving mutants change no port under named rules (Verification, section Proofs).
- ``make signoff`` also runs the strict antenna deck, the view check and the mutant proofs, each with its failing input.

Sign-off runs
~~~~~~~~~~~~~

============  ===================================================================  ===========================
Run           What ran                                                             Result
============  ===================================================================  ===========================
signoff-4     A fresh clone of 9dd76a1 built to GDS and views and recorded with    PASS (31 checks), then
              ``signoff run --record``, then brought to 92f6b33 for ``make         PASS (32 checks)
              release`` with nothing rebuilt
release-2     One ``make release NUM_CORES=8`` in a fresh clone of aebf51a with    PASS (32 checks)
              an empty build folder, in 1 h 50 min
drc-extra-3   The kit's extra DRC rules on the GDS of signoff-4, at ``-j 4``       PASS, 862 rules, 0 markers
rebuild-1.0   One ``make release NUM_CORES=8`` in a fresh clone of 92f6b33, made   PASS (32 checks)
              for the record of release 1.1, in 72 minutes
ci-92f6b33-2  ``bash .ci/run`` in a fresh clone of 92f6b33 for the record of       passed
              release 1.2, in 10 min 48 s
============  ===================================================================  ===========================

signoff-4 took three steps, because a release compares its figures with the record and cannot write it. release-2 repeated the release as a single run, and its build equals that of signoff-4 in all 18 outputs (the ten stage databases, the netlist, three SPEF files, the LEF, both Liberty views and the GDS). Commits after 92f6b33 change records, documents, the extra DRC target and the mutant proofs, and none of the flow, the RTL, the constraints or the sign-off configuration. The ``make release`` of signoff-4, release-2 and rebuild-1.0 each passed every own check.

Figures
~~~~~~~

Figures of signoff-4, which hold for release-2 as well. The timing, clock and power figures are compared with release 1.1 below.

======================  ===============================================================
Figure                  Value
======================  ===============================================================
die, core               3114.72 x 778.68 um (aspect 4.000, 2,425,370 um2),
                        3054.24 x 763.56 um
utilization             52.65% floorplan, 55.37% placed, 58.1% (command)
clk_fab setup           +2.214 ns at the slow corner (flow's report)
port register skew      0.150 ns
static IR drop          0.17% VSS, 0.11% VDD (limit 3%)
power, typical corner   52.75 mW full load, idle cells 10.4%, bands 0 to 5 62.3%
cells                   44,598 synthesized, 53,891 placed
DRC, LVS                0 markers in the main decks, LVS clean
antennas                command 0 nets, strict deck 0 gate shapes
mutants                 29 of 30, 15 of 20 in control logic, the six survivors proved
======================  ===============================================================

Left open
~~~~~~~~~

- Density is left to the SoC's fill. The command does not check it on a block.
- CI was not part of the release runs. It passed from a clean clone with an empty HOME on commit 98a8a85 in 612 s with ``NUM_CORES=8``.
- release-2 ran 18 formal tasks, not 20, because the lemma that proves the last three rules of the mutant proofs (runs/lemma-1.rst) came after it started.

Release 1.1
-----------

Release 1.1 is commit b8f387c, with the record of run signoff-5 committed in eef02fd (runs/release-1.1.rst). It replaces the clock tree and changes nothing else of the design. The RTL, the testbench, the constraints, the floorplan, placement and the sign-off configuration are those of release 1.0, and placement repeated the database of release 1.0 bit for bit.

The tree builder of release 1.0 split each clock into a tree for the clock gates and one for the free registers, and balanced them with 101 sg13g2_buf_16 delay buffers above the gates. These buffers took 2.43 mW in every state, 54% of idle power. The leaves held 3 to 6 sinks, and the buffer spacing of 100 um made chains of fanout 1 (runs/clock-1.rst).

Changes
~~~~~~~

- ``flow/cts.tcl`` builds the tree itself, as the plan's section Clock tree describes. A buffer at the clk_core pin drives an H-tree along the centre line to the tap drivers. Each tap carries a clock gate, moved next to its registers, or the head buffer of the free registers, and below it a root, middles and leaves of at most 8 sinks. The RAM clock pins hang on the taps, and each buffer is the smallest that keeps about 0.1 ns of transition. A balance pass then puts buf_2 stages below the gates of early branches.
- The trunk keeps the default wire rule. A first build with a wider rule stopped in the incremental routing of the hold stage (DRT-0206, runs/clock-2.rst).
- ``make power`` also reports the command's clock power and holds three targets of release 1.1 at 125 MHz: full load at most 47.5 mW, idle at most 3.4 mW and clock power at most 11.0 mW. The reports of release 1.0 fail them. The breakdown now finds the tree's buffers anywhere in the hierarchy, which puts the clock tree of release 1.0 at 16.58 mW rather than 16.00, since 24 delay buffers inside modules had been counted as other logic.
- The timing views list the arcs of each pin in a fixed order, so that two builds of one layout give equal views (b8f387c). Before this, run release-3 found the setup arcs of rst_core_n and rst_fab_n against the two clocks listed in the other order in the slow view.
- ``make -f views.mk clock-report`` reports the tree by branch and cell, its levels and leaves and the worst paths between groups of clock sinks, and draws the tree.
- The integration manual and the committed Liberty views and clock tables follow the new tree. The LEF and the pin map did not change. The manual's power section no longer counts lockup latches, which the netlist does not have.

Sign-off runs
~~~~~~~~~~~~~

============  ===================================================================  ===========================
Run           What ran                                                             Result
============  ===================================================================  ===========================
signoff-5     The dev build of the flow of fe1d4a6 from placement to GDS and       FAIL on rebuilt only
              views, recorded with ``signoff run --record``                        (30 passed), record written
release-3     ``make release NUM_CORES=8`` in a fresh clone of eef02fd, stopped    PASS (32 checks)
              on the slow view, then again after the clone was brought to
              b8f387c
release-4     One ``make release NUM_CORES=8`` in a fresh clone of b8f387c with    PASS (32 checks)
              an empty build folder on a new machine, in 71 minutes
drc-extra-4   The kit's extra DRC rules on the GDS of release-4, 8,052 s at        PASS, 862 rules, 0 markers
              ``-j 4``
ci-b8f387c    ``.ci/run`` in a fresh clone of b8f387c, ``NUM_CORES=3``, in         passed
              10 min 12 s
ci-29d7b8b    ``bash .ci/run`` in a fresh clone of 29d7b8b, ``NUM_CORES=8``, in    passed
              7 min 36 s
ci-b8f387c-2  ``bash .ci/run`` in a fresh clone of b8f387c for the record of       passed
              release 1.2, in 12 min 36 s
============  ===================================================================  ===========================

signoff-5 failed only the command's rebuilt check, because the committed Liberty views were still those of release 1.0. ``make views-update`` then copied its views, and eef02fd commits them with the record and the clock tables of the same build. release-3 found its build equal to that of signoff-5 in all 18 outputs once b8f387c had fixed the order of the arcs. Every own check passed in release-3 and release-4.

Before and after
~~~~~~~~~~~~~~~~

==========================================  ===============================  =================================================
Figure                                      Release 1.0 (signoff-4)          Release 1.1 (signoff-5, release-4)
==========================================  ===============================  =================================================
clock buffers                               1,548: 925 buf_8, 623 buf_16     901: 261 buf_2, 478 buf_4, 117 buf_8, 45 buf_16
leaves of 7 or 8 sinks                      179 of 918                       600 of 604
clk_core register latency, slow corner      2.040 to 2.719 ns (skew 0.679)   1.905 to 2.262 ns (skew 0.358)
clk_core register skew, typical and fast    0.427, 0.301 ns                  0.217, 0.135 ns
clk_core gate latency, slow corner          1.160 to 2.126 ns                1.131 to 1.298 ns
clock power, full load, idle, bands 0 to 5  16.89, 3.90, 12.99               6.56, 0.99, 4.72
(mW)
total power, full load and idle (mW)        52.75, 4.46                      42.18, 1.55
setup func, slow / typical / fast (ns)      +0.711 / +2.106 / +2.892         +0.751 / +2.123 / +2.904
setup shift, slow / typical / fast (ns)     +1.191 / +3.833 / +5.329         +1.525 / +4.089 / +5.547
hold func and shift, slow / typical / fast  +0.131 / +0.088 / +0.049         +0.164 / +0.100 / +0.054
(ns)
TNS                                         0 everywhere                     0 everywhere
hold buffers after the tree                 165                              28
cell area (command)                         762,694 um2, utilization 58.1%   722,017 um2, utilization 56.4%
==========================================  ===============================  =================================================

Left open
~~~~~~~~~

Release 1.2 mended the fe_tvalid input buffer and the spread of clk_fab.

- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The mutation check itself still counts the six proved mutants as survivors, 29 of 30 and 15 of 20 caught (runs/lemma-1.rst). One step of the argument for mutant 92 rests on reading the RTL.
- The Liberty views are nominal. The block's 5% OCV is not in their setup and hold arcs, and the SoC must add it on the input paths (integration manual, section Timing views).
- The worst setup path is still fe_tvalid to u_fe/skid_data[8] (+0.751 ns), whose input buffer is a sg13g2_buf_1 driving 126 fF. The new tree moved it the right way, so it was left.
- The registers of clk_core still spread by 0.36 ns at the slow corner, within branches and from the wires, which the balance pass does not see on the placement estimate. The spread of clk_fab rose from 0.060 to 0.148 ns, because its branches were less than one balance stage apart.
- The build of release-4 was not compared file by file with that of signoff-5, whose build folder was lost with an earlier machine. Its views, recorded figures, power figures, clock tree picture, clock tables and pin map were found equal.

Release 1.2
-----------

Release 1.2 is commit ad05a68 (runs/release-1.2.rst). It adds a 150 MHz speed grade, in which one layout, GDS, LEF and pair of Liberty views signs off with clk_core at 125 MHz against the specification's limits (``signoff/ssp.toml``) and at 150 MHz against the grade's own limits (``signoff/ssp_150.toml``). The two differ only in the functional period of clk_core (6.666 ns) and the fe_* budgets (3.0 ns, 45% of the period). The release ran on df1e74a, and ad05a68 differs from it only in the README, the integration manual, the plan and the run records.

The RTL, the testbench, synthesis, the floorplan and the specification's limits are those of release 1.1. The flow from placement on, the RAM taps and balance of the clock tree and the sign-off configurations changed. No RTL change was needed, so function, proofs, coverage and mutants are those of release 1.1.

Changes
~~~~~~~

- Release 1.1 timed at 150 MHz (run grade-1, runs/grade-1.rst) missed setup in mode func at the slow corner by 0.531 ns on 169 of 9,954 endpoints, with a TNS of -30.65 ns. Of the failing paths, 142 ran between registers of different clock gates and 26 within one gate, all in the normalizers (124), the level units (34) and the lanes (11). One level-RAM read missed by 0.001 ns. The failing paths spent up to 1.8 ns in buf_1 fanout and placement buffers at up to 0.69 ns of slew, which the flow had never sized because these paths had 0.75 ns to spare at 125 MHz. Their clock skew cost 0.15 ns on average between gates and 0.04 ns within one. The fe_tvalid path had +0.017 ns, with a buf_1 port buffer driving 126 fF at 0.80 ns of slew.
- The plan's section 150 MHz grade was committed on its own (d025164) before the flow change (7a32e62). Every stage after the power grid times and repairs against ``constraints/ssp_150_func.sdc``, and the input port buffers are sg13g2_buf_4. The RAM clock pins of clk_core hang on the sixteenth-point buffers of the trunk, one stage ahead of the tap drivers, and the balance adds the nearest number of stages. Setup is repaired after the tree, at global routing and in the ECO on the extraction. Global routing repairs only paths below -0.4 ns, because its estimate reads 0.6 to 0.7 ns pessimistic.
- The first build of that flow closed the grade (run grade-2, runs/grade-2.rst). The setup repair of the tree stage took placement's estimate from -0.584 ns to +0.003 ns by sizing up 61 cells and adding 20 buffers. After routing, the classes of grade-1 read +0.155 ns (gated to other gate), +0.388 ns (within a gate), +0.341 ns (RAM reads) and +0.583 ns (fe_tvalid).
- The strict antenna deck failed on that build (run signoff-6) on 6 gate shapes at cumulative ratios of 200.0 to 200.2. The router's check put these nets at 199.1 to 199.4, and the antenna loops of the flow repaired only nets already over the rule. The hold stage now puts a diode beside every gate pin within 10% of its limit by the router's check (``flow/antenna_margin.tcl``). It found 9 such pins and none after, and the strict deck found 0 (df1e74a, run signoff-7).
- ``signoff/ssp_150.toml`` and ``signoff/ssp_150.limits.toml`` hold the sign-off configuration and limits of the grade, and ``constraints/ssp_150_func.sdc`` its functional constraints. The shift mode is shared. ``make signoff`` and ``make release`` run both configurations and ``make power-150``. The hand-off views include the constraints of both grades, and the integration manual gives the clocks, budgets and constraints of each grade.

Sign-off runs
~~~~~~~~~~~~~

============  ===================================================================  ===========================
Run           What ran                                                             Result
============  ===================================================================  ===========================
grade-1       The final database of release-4 timed at 150 MHz                     FAIL on slack (-0.531 ns,
                                                                                   169 endpoints)
signoff-6     The dev build of the flow of 7a32e62 from the floorplan to GDS and   PASS ssp (31) and ssp_150
              views, recorded with ``make signoff SIGNOFF_FLAGS=--record``         (30), strict antenna deck
                                                                                   FAIL (6)
signoff-7     The build of signoff-6 with the hold stage of df1e74a and what       PASS ssp (31) and ssp_150
              follows it run again, recorded the same way                          (30), every own check
                                                                                   passed
release-5     One ``make release NUM_CORES=8`` in a fresh clone of df1e74a with    PASS ssp (32) and ssp_150
              an empty build folder, in 112 minutes                                (31) with ``--release``,
                                                                                   every own check passed
drc-extra-5   The kit's extra DRC rules on the GDS of signoff-7                    PASS, 862 rules, 0 markers
ci-df1e74a    ``bash .ci/run`` in a fresh clone of df1e74a, ``NUM_CORES=3``,       passed
              beside release-5, in 13 min 39 s
ci-ad05a68    ``bash .ci/run`` in a fresh clone of ad05a68, ``NUM_CORES=8``,       passed
              alone on the machine, in 7 min 40 s
============  ===================================================================  ===========================

signoff-6 wrote the record of both grades (e489222). signoff-7 wrote it again on the mended hold stage (df1e74a). The build of release-5 equals that of signoff-7 in all 18 stage files and views, GDS included, so the extra DRC rules of drc-extra-5 judged a GDS equal to the one of release-5. release-5 reached GDS and views after 55 of its 112 minutes, against 71 minutes in all for release-4. The grade's configuration plants no faults of its own, because the project's three faults do not depend on the period and are planted by ``signoff/ssp.toml`` on the same build.

Before and after
~~~~~~~~~~~~~~~~

Timing in ns. The worst setup path is fe_tvalid to u_fe/main_data[10] at 125 MHz and u_history/history[229] to pair_sum[167] at 150 MHz.

=============================================  ========================================  ===================================
Figure                                         Release 1.1 (signoff-5, release-4)        Release 1.2 (signoff-7)
=============================================  ========================================  ===================================
setup func slow / typical / fast, 125 MHz      +0.751 / +2.123 / +2.904                  +1.317 / +2.443 / +3.068
setup func slow / typical / fast, 150 MHz      -0.531 (169 failing, TNS -30.65) /        +0.155 / +1.709 / +2.334
                                               +1.389 / +2.170
setup shift slow / typical / fast              +1.525 / +4.089 / +5.547                  +2.357 / +4.571 / +5.828
hold, both modes, slow / typical / fast        +0.164 / +0.100 / +0.054                  +0.140 / +0.089 / +0.061
failing endpoints, TNS                         0 at 125 MHz; 169, -30.65 ns at 150 MHz   0 everywhere
                                               (func, slow)
clk_core register latency and spread, slow     1.905 to 2.262 ns, 0.358                  1.970 to 2.318 ns, 0.348
clk_core register spread, typical / fast       0.217 / 0.135                             0.204 / 0.110
clk_core RAM clock latency, slow               1.139 to 1.297 ns                         0.992 to 1.097 ns
clk_fab register spread, slow                  0.148                                     0.088
port register skew                             0.146                                     0.085
clock buffers, balance stages, hold buffers    901, 102, 28                              937, 139, 24
after the tree
cell area (command), utilization               722,017 um2, 56%                          728,728 um2 (+0.9%), 57%
placed instances without fill                  52,941                                    53,606
power full / idle / partial, 125 MHz (mW)      42.18 / 1.55 / 24.43                      42.36 / 1.58 / 24.54
power full / idle / partial, 150 MHz (mW)      50.55 / 1.78 / 29.25 (grade-1)            50.77 / 1.81 / 29.39
clock power, full load, 125 / 150 MHz (mW)     6.56 / 7.84                               6.57 / 7.86
=============================================  ========================================  ===================================

Power
~~~~~

Each state is simulated on the final netlist, and the sign-off command's power check reads its activity at the typical corner with the extracted parasitics (``make power`` and ``make power-150`` of run signoff-7). The gate-level runs have no cell delays, so glitch power is left out.

===================  =======  ==========  ======  ========  ==========  ======  ======  ======  =============  =================
State                Grade    Total (mW)  Macros  Standard  Flip-flops  Clock   Clock   Other   Clock power    Share of full
                                                  cells                 tree    gates   logic   (command)      load
===================  =======  ==========  ======  ========  ==========  ======  ======  ======  =============  =================
full load, 12 bands  125 MHz  42.36       9.70    32.66     16.72       6.34    0.23    9.37    6.57           100%
idle                 125 MHz  1.58        0.00    1.57      0.55        0.91    0.11    0.01    1.02           3.7% (cells 4.8%)
bands 0 to 5         125 MHz  24.54       2.82    21.72     11.22       4.54    0.20    5.77    4.73           57.9%
even bands           125 MHz  23.77       2.61    21.16     11.01       4.38    0.20    5.57    4.58           56.1%
full load, 12 bands  150 MHz  50.77       11.64   39.13     20.03       7.59    0.28    11.24   7.86           100%
idle                 150 MHz  1.81        0.00    1.81      0.61        1.06    0.14    0.01    1.20           3.6% (cells 4.6%)
bands 0 to 5         150 MHz  29.39       3.39    26.00     13.42       5.42    0.23    6.93    5.65           57.9%
even bands           150 MHz  28.46       3.13    25.33     13.17       5.23    0.24    6.69    5.47           56.1%
===================  =======  ==========  ======  ========  ==========  ======  ======  ======  =============  =================

Flip-flops are the scan flops, since the netlist has no lockup latches. The clock tree is the tree's buffers, and other logic includes the repair buffers, ties and antenna diodes. In idle the clock still runs through the trunk of the tree, the tap drivers, the clock pins of the gates and the free branches. The free branches reach the registers that the plan keeps on the free clocks, which are the reset synchronizers, the pointers and flags of the crossing buffer, the host valid flag and the configuration registers of the rank network.

Left open
~~~~~~~~~

- The 150 MHz grade has 0.155 ns of setup slack at the slow corner. Its worst path, in the history unit, has a nand2_1 driving 0.154 pF of routed wire (1.216 ns), which the ECO left because it repairs only below +0.03 ns.
- The grade's limits file is the project's own and is not part of the locked specification.
- The registers of clk_core still spread by 0.35 ns at the slow corner, within branches and from the wires. The grade was closed by sizing without a change to it.
- The tie cells stay one per constant pin (4,219 tiehi and 732 tielo in release 1.1).
- Density is left to the SoC's fill. The command does not check it on a block, and the block draws no fill of its own.
- The mutation check itself still counts the six proved mutants as survivors, 29 of 30 and 15 of 20 caught (runs/lemma-1.rst). One step of the argument for mutant 92 rests on reading the RTL.
- The Liberty views are nominal. The block's 5% OCV is not in their setup and hold arcs, and the SoC must add it on the input paths (integration manual, section Timing views). The same two views serve both grades, since their arcs do not depend on the period.
- The RAM macros were checked by DRC and LVS as black boxes only.
- Releases 1.0 and 1.1 were not rebuilt to sign-off again for release 1.2. Their last fresh-clone releases are rebuild-1.0 and release-4, and for release 1.2 ``bash .ci/run`` passed on a fresh clone of each (ci-92f6b33-2, ci-b8f387c-2).

Release 1.3
-----------

Release 1.3 puts 42 clusters of spare cells in the base layers for later fixes in metal only, shares the tie cells among nearby pins, and gives every constraint file the design rules that the block is closed to (implementation plan, section Spare cells, ties and design rules). The RTL, the testbench, the synthesized netlist, the floorplan, the clock tree's structure and both grades' limits are those of release 1.2. The record of run signoff-8, on the flow of commit 4e6dda0, is committed in 665e7f5, where the release ran; release 1.3 is the commit after it that brings this section, which changes only documents and run records (runs/release-1.3.rst).

Changes
~~~~~~~

- Every SDC of both modes and grades, and so the hand-off constraints, sets a maximum transition of 1.0 ns on the design and 0.25 ns on the clock network. Capacitance and fanout keep the library's limits, since every output of the library reaches 1.0 ns at no more than 53% of its capacitance limit. Release 1.2 had 73 data nets over 1.0 ns at the slow corner, up to 1.90 ns (run area-1); signoff-8 has none, and its worst clock pin is at 0.220 ns.
- Tie cells are still placed one per pin for global placement and are then replaced by one for each group of at most 8 cell pins within 80 um, or 7 RAM pins within 25 um, at the group's median (``flow/ties.tcl``). The library's fanout limit of 8 holds for a tie cell too, so the 4,181 flop pins alone need at least 523 tie cells, and the target of at most 500 could not be met. 4,951 tie cells became 864, of which 168 hold only spare inputs, and the RAM diodes on tie nets fell from 770 to 166.
- 42 spare clusters of 12 cells each (2 sg13g2_sdfrbpq_1, mux2_1, 2 nand2_1, 2 nor2_1, 2 inv_1, a21oi_1, o21ai_1, xor2_1) are placed after global placement on a grid of 3 rows by 14 columns, moved out of the macros, with inputs tied low, outputs free and dont_touch set. The spare flops are off the clock tree and the scan chains. ``make spares`` holds every standard cell within 200 um of a spare and the spares to 1% to 2% of the area, and ``make spares-fault`` must fail on a layout without clusters 20 and 21. The spare table is doc/spares.rst.
- The ECO repairs setup with a margin of 0.18 ns, for the 150 MHz grade's target of +0.15 ns, and runs repair_design with the scan controls free (run spare-1 found a scan_en buffer at 1.29 ns that it had passed over).
- The floorplan check holds the spare flops off the chains, with their scan, clock and data pins on tie-low cells, and the final stage lists every pin over a design rule at each corner.
- ``make power`` reports the leakage of each state, and ``make area-report`` the cell area by kind, the tie cells by pin and the nets over the design rules.

Before and after
~~~~~~~~~~~~~~~~

Timing in ns from the sign-off command at the slow, typical and fast corners. Area from ``flow/area_report.tcl`` on the final database (runs area-1 and signoff-8).

==========================================  ===============================  ===============================
Figure                                      Release 1.2 (signoff-7)          Release 1.3 (signoff-8)
==========================================  ===============================  ===============================
setup func, 125 MHz                         +1.317 / +2.443 / +3.068         +1.463 / +2.523 / +3.115
setup func, 150 MHz                         +0.155 / +1.709 / +2.334         +0.215 / +1.789 / +2.381
setup shift                                 +2.357 / +4.571 / +5.828         +2.338 / +4.517 / +5.763
hold, both modes                            +0.140 / +0.089 / +0.061         +0.205 / +0.112 / +0.052
TNS, failing endpoints                      0, 0                             0, 0
standard-cell area (command)                728,728 um2                      706,747 um2
without spares and their tie cells          728,728 um2                      696,383 um2
spares, with their tie cells                none                             9,145 um2 (1.3%), 10,364 um2
tie cells                                   4,951 (35,932 um2)               696 + 168 for spares (6,271 um2)
antenna diodes                              1,277 (6,951 um2)                629 (3,424 um2)
repair buffers                              4,274 (34,419 um2)               4,474 (36,413 um2)
data nets over 1.0 ns, slow corner          73                               0
worst clock transition, slow corner         0.217 ns                         0.220 ns
port register skew                          0.085                            0.072
IR drop, 125 / 150 MHz                      0.154% / 0.184%                  0.176% / 0.211%
clock skew (command)                        0.348                            0.311
==========================================  ===============================  ===============================

Power at the typical corner, in mW, with the command's leakage in uW:

===================  =======  ======================  ======================
State                Grade    Release 1.2             Release 1.3
===================  =======  ======================  ======================
full load, 12 bands  125 MHz  42.36, leakage 10.38    42.37, leakage 10.28
idle                 125 MHz  1.58, leakage 10.16     1.60, leakage 10.06
bands 0 to 5         125 MHz  24.54                   24.53
even bands           125 MHz  23.77                   23.79
full load, 12 bands  150 MHz  50.77                   50.78
idle                 150 MHz  1.81                    1.84
bands 0 to 5         150 MHz  29.39                   29.37
even bands           150 MHz  28.46                   28.48
===================  =======  ======================  ======================

The release 1.1 power targets hold at 125 MHz (42.37, 1.60 and 6.61 mW against 47.5, 3.4 and 11.0 mW), and the specification's ratios at both grades (idle cells 4.9% and 4.7%, partial load 57.9% and 57.8%).

Sign-off runs
~~~~~~~~~~~~~

============  ===================================================================  ===========================
Run           What ran                                                             Result
============  ===================================================================  ===========================
signoff-8     A fresh clone of 4e6dda0 built from synthesis to GDS and views,      PASS ssp (31), PASS
              then ``make signoff SIGNOFF_FLAGS=--record``                         ssp_150 (30), every own
                                                                                   check passed
release-6     One ``make release NUM_CORES=8`` in a fresh clone of 665e7f5 with    PASS ssp (32), PASS
              an empty build folder, in 95 min 30 s; its build equals signoff-8's  ssp_150 (31), every own
              in all 18 outputs                                                    check passed
drc-extra-6   The kit's extra rules on the GDS of signoff-8, -j 4, in 7,943 s        PASS, 862 rules, 0 markers
============  ===================================================================  ===========================

Left open
~~~~~~~~~

- 864 tie cells against the target of at most 500. The library's fanout limit of 8, which the command's electrical check holds, needs at least 523 for the 4,181 flop pins alone, and 491 of the 563 tie-high cells already hold 8 pins.
- The 150 MHz grade's limits file is the project's own and is not part of the locked specification.
- The registers of clk_core spread by 0.31 ns at the slow corner (the command's clock skew).
- Density is left to the SoC's fill.
- The mutation check still counts the six proved mutants as survivors.
- The Liberty views are nominal, and the same two serve both grades.
- No fix has yet been made with the spares in metal only.

Release 1.4
-----------

Release 1.4 changes one field of the host word: the output index (bits 27:16) is min(n - 1, 4095), so that a host that places words by their index keeps the later words of a long A-scan at its end (interface document, section Host words). Up to release 1.3 it was n - 1 modulo 4096. The change is made in the metal layers only, on the layout of release 1.3, with the base layers' spare cells (implementation plan, section Metal-only change of release 1.4). The record of run signoff-10, on the flow of commit 8fd13a5, is committed in bd23284, where the release ran; release 1.4 is 743c2f2, the commit after it that brings this section, which changes only documents and run records (runs/eco-1.rst, runs/release-1.4.rst).

Changes
~~~~~~~

- rtl/ stays as released in 1.3, and make rebuilds release 1.3's layout from it as the base: in the dev build all 18 stage files and views equal release-6's. The RTL change is ``eco/index_stop.patch``, applied by make to a copy that the bench, the proofs and the four-state check read (``eco/design.json``). It adds a flag, index_stop, at the sequencer's result stage, set when result_index wraps inside an A-scan and cleared by a first period, and forces the index that the rank network carries to 4095 while it is high; result_index itself keeps counting, since its low byte is the level units' slot pointer.
- The model gives min(n - 1, 4095). The new case lengths_long, the lengths run followed by an A-scan of 4,100 periods and a 40-period one, takes the place of lengths in the bench's 12 runs, the most the command takes; the locked cases come out of the model byte for byte.
- ``flow/spare_eco.tcl`` finds the logic and the spares by query on the base's final database: the flag from cluster 37 (a spare flop on leaf 15 of the sequencer's gated clock, reset with the sequencer, off the scan chains, with an inverter, an a21oi and a nor2), and 12 OR gates from clusters 37, 36 and 38, 29 spares in all. ``flow/eco_route.py`` routes only the changed nets on Metal2 and Metal3, with every other net held as special wiring, routes in another round the six held nets whose wires blocked a pin, and grafts the routes into the patched database. 61 nets are routed again, and no cell is added, removed, resized or moved.
- The sign-off configurations of both grades judge the patched layout and hold it to the rebuilt base in a [frozen] section (base layers, ports, pins, pin order, outline, clock tree with the flag's flop excepted, TopVia1 to TopMetal2). Equivalence compares the patched netlist with the patched RTL's synthesis.
- ``make spares`` counts only free spares, the spare table marks the spares in use, and ``make FLOW_VARIANT=metal patch-paths`` reports the slack through every net of the patch.

Before and after
~~~~~~~~~~~~~~~~

Timing in ns from the sign-off command at the slow, typical and fast corners.

==========================================  ===============================  ===============================
Figure                                      Release 1.3 (signoff-8)          Release 1.4 (signoff-10)
==========================================  ===============================  ===============================
setup func, 125 MHz                         +1.463 / +2.523 / +3.115         +1.463 / +2.523 / +3.115
setup func, 150 MHz                         +0.215 / +1.789 / +2.381         +0.206 / +1.789 / +2.381
setup shift                                 +2.338 / +4.517 / +5.763         +2.338 / +4.518 / +5.764
hold, both modes                            +0.205 / +0.112 / +0.052         +0.205 / +0.112 / +0.052
TNS, failing endpoints                      0, 0                             0, 0
worst setup through the patch, slow         none                             +4.427 (125), +3.093 (150)
worst hold through the patch, fast          none                             +0.318
cells added, removed, resized, moved        none                             0, 0, 0, 0
nets rerouted                               none                             61
spares in use                               0 of 504                         29 of 504
clock skew (command)                        0.311                            0.325
port register skew                          0.072                            0.071
IR drop, 125 / 150 MHz                      0.176% / 0.211%                  0.176% / 0.211%
==========================================  ===============================  ===============================

Power at the typical corner, in mW: full load 42.37, idle 1.60, bands 0 to 5 24.54 and even bands 23.80 at 125 MHz, and 50.79, 1.84, 29.38 and 28.49 at 150 MHz, each within 0.02 mW of release 1.3. The release 1.1 targets hold at 125 MHz (42.37, 1.60 and 6.60 mW of clock), and the specification's ratios at both grades (idle cells 4.9% and 4.7%, partial load 57.9% and 57.8%).

Sign-off runs
~~~~~~~~~~~~~

============  ===================================================================  ===========================
Run           What ran                                                             Result
============  ===================================================================  ===========================
base-1        The base rebuilt from rtl/ of release 1.3, from synthesis to the     equal to release-6 in all
              views, in 45 minutes                                                 18 outputs
signoff-10    ``make metal`` and ``make signoff SIGNOFF_FLAGS=--record`` on        PASS ssp (32), PASS
              8fd13a5, in 36 minutes                                               ssp_150 (31), every own
                                                                                   check passed
release-7     One ``make release NUM_CORES=8`` in a fresh clone of bd23284 with    PASS ssp (33), PASS
              an empty build folder, in 65 min 36 s; its base equals release-6's   ssp_150 (32), every own
              and its patched layout signoff-10's                                  check passed
drc-extra-7   The kit's extra rules on the GDS of signoff-10, -j 4, in 4,230 s     PASS, 862 rules, 0 markers
============  ===================================================================  ===========================

signoff-9, the first sign-off of the patch, failed the 125 MHz configuration's scan-chain fault, whose scan-sim read the base's netlist, and its database had been read back from DEF, flat, which left the flow's own timing without most parasitics (runs/eco-1.rst). ``bash .ci/run`` passed on fresh clones of releases 1.3, 1.2, 1.1 and 1.0, of 8fd13a5 and of release 1.4, 743c2f2 (runs/release-1.4.rst).

Left open
~~~~~~~~~

- 864 tie cells against the target of at most 500, as in release 1.3.
- Metal4, Metal5, Via3 and Via4 change: ten rerouted nets lost their spans there. The base layers and TopVia1 to TopMetal2 are held.
- Scan does not reach the stop flag, so the faults that need it high are not tested by scan.
- Mutant 112 of release 1.4's draw (valid_product of normalizer 3 stuck at 1) survives with no proof; the other five survivors are proved.
- The 150 MHz grade's limits file is the project's own; clk_core's registers spread by 0.325 ns; density is left to the SoC's fill; the Liberty views are nominal.

Release 1.5
-----------

Release 1.5 mends the resets of the block and lays it out anew from rtl/ (interface document, section Resets; implementation plan, section Clocks, resets and modes; design review, finding DR-14). Release 1.4's metal-only change is part of rtl/ now, so the output index stops at 4095 as before. The release ran on 9b820a6; release 1.5 is d550caa, the commit after it that brings this section, which changes only documents and run records (runs/resets-1.rst, runs/release-1.5.rst).

Changes
~~~~~~~

- A core reset cleared the read side of the crossing buffer between clk_fab edges, and the clear reached host_tvalid and the host data gate, which only the fab reset clears, so the host could be offered a word twice or a torn word. Every reset's clear also reached the RAM enables between edges, so a coefficient written as rst_core_n fell could end neither old nor new. ssp_reset_sync now samples the reset input as well as its release, and the RAM port registers (the sequencer's strobes, the level units' strobes, the crossing buffer's enables and write address) take no reset. fe_tready and host_tvalid fall at the second or third edge of their clock after their reset falls, and a configuration word accepted less than a clk_core cycle before rst_core_n falls, or after it, may be lost.
- ``make reset-paths`` checks a Yosys gate netlist of the RTL for any path from a reset input that changes a register of another reset, a clock gate or a RAM pin between edges, and for RAM pins that come from flops with a reset. It runs in CI and in ``make signoff``, and fails on release 1.4's RTL with 2,169 findings.
- ``make clock-slews`` measures the slew at every pin of both clock networks on the final layout, at three corners with the constraint files of both modes and grades, and fails above the constraints' 0.25 ns. It runs in ``make signoff``.
- The testbench follows the new Resets section, and the resets run adds a coefficient word followed by a core reset at 0 to 5 clk_core edges; on release 1.4's reset synchronizer that run fails at distance 1.
- eco/index_stop.patch is applied to rtl/. The metal variant, the patched copy and the [frozen] sign-off leave the Makefile, CI and the sign-off configurations; the ECO's scripts stay in the tree and run at 743c2f2.
- The hold stage repairs setup by sizing where the ECO's extraction reads below its margin, and the antenna margin diodes stay within the fanout limit of 8. The scan stitch and the floorplan check treat a flop fed from the reset ports as a synchronizer's first stage.

Before and after
~~~~~~~~~~~~~~~~

Timing in ns from the sign-off command at the slow, typical and fast corners.

==========================================  ===============================  ===============================
Figure                                      Release 1.4 (signoff-10)         Release 1.5 (signoff-11)
==========================================  ===============================  ===============================
setup func, 125 MHz                         +1.463 / +2.523 / +3.115         +1.517 / +2.560 / +3.130
setup func, 150 MHz                         +0.206 / +1.789 / +2.381         +0.229 / +1.826 / +2.396
setup shift                                 +2.338 / +4.518 / +5.764         +2.381 / +4.583 / +5.825
hold, both modes                            +0.205 / +0.112 / +0.052         +0.179 / +0.100 / +0.054
TNS, failing endpoints                      0, 0                             0, 0
clock slew, worst pin (own check)           not measured                     0.209 (clk_fab, B_CLK, slow)
clock skew (command)                        0.325                            0.354
port register skew                          0.071                            0.056
IR drop, 125 / 150 MHz                      0.176% / 0.211%                  0.191% / 0.229%
synthesized cells                           44,598 (44,687 patched RTL)      44,648
registers                                   4,677                            4,686
cell area without spares                    696,383 um2 (release 1.3)        696,744 um2
tie cells                                   864                              862
spares free, farthest cell                  475 of 504, 158.5 um             504 of 504, 157.4 um
==========================================  ===============================  ===============================

Power at the typical corner, in mW: full load 42.35, idle 1.60, bands 0 to 5 24.54 and even bands 23.77 at 125 MHz, and 50.75, 1.85, 29.38 and 28.45 at 150 MHz. The release 1.1 targets hold at 125 MHz (42.35, 1.60 and 6.56 mW of clock), and the specification's ratios at both grades (idle cells 4.9% and 4.7%, partial load 57.9%).

Sign-off runs
~~~~~~~~~~~~~

============  ===================================================================  ===========================
Run           What ran                                                             Result
============  ===================================================================  ===========================
signoff-11    ``make signoff SIGNOFF_FLAGS=--record`` on the dev build of          PASS ssp_150 (30); ssp
              5fdaf76, in 44 min 33 s                                              failed the clock slew
                                                                                   fault's clean run, and
                                                                                   mutant 112's proof failed
release-8     One ``make release NUM_CORES=8`` in a fresh clone of 9b820a6 with    PASS ssp (32), PASS
              an empty build folder, in 97 min 48 s; its build equals              ssp_150 (31), every own
              signoff-11's in all 18 outputs                                       check passed
drc-extra-8   The kit's extra rules on the GDS of signoff-11, -j 4, in 7,266 s     PASS, 862 rules, 0 markers
============  ===================================================================  ===========================

The first layout of the new RTL read +0.070 ns at 150 MHz and drove 9 loads from one buffer after the antenna margin step, and the flow was mended before signoff-11 (runs/resets-1.rst).

Left open
~~~~~~~~~

- 862 tie cells against the target of at most 500.
- Mutant 110 of this draw (valid_product of normalizer 3 stuck at 1, mutant 112 of release 1.4's draw) survives with no proof; the other six survivors are proved.
- A reset's clear reaches registers and clock gate enables on paths that STA does not time; no RAM pin depends on them.
- No run drops an A-scan's last word on a full crossing buffer (finding DR-13).
- The 150 MHz grade's limits file is the project's own; clk_core's registers spread by 0.354 ns; density is left to the SoC's fill; the Liberty views are nominal.
