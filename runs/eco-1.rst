ECO 1: the output index stop in metal only
==========================================

The dev build of release 1.4 in the main checkout's build folder: the base rebuilt from rtl/ (commits 7424ca9 and e8ad4ac, whose flow is release 1.3's), then ``make metal`` and ``make signoff SIGNOFF_FLAGS=--record`` on commit e0fd64b (run signoff-9) and, after the fixes below, on commit 8fd13a5 (run signoff-10), all at ``NUM_CORES=8``.

Base
----

``make final gds views`` rebuilt the base from synthesis in 45 minutes. ``tests/repeat/compare_builds.py`` against release-6's build folder::

  final.odb             equal
  final.v               equal
  final.gds             equal
  PASS builds compared: 18 equal, 0 not

So the base of the patch is release 1.3's layout, and make rebuilds it from committed files without a committed netlist.

Patch
-----

``flow/spare_eco.tcl`` on the base's final database (5 s)::

  spare ECO: stop flag in cluster 37, 84.9 um from its pins
  spare ECO: flag clocked from clknet_u_sequencer_u_unit_gate_leaf_15 (7 sinks), its driver 32.6 um away
  spare ECO: 29 spares used, 29 new nets, 55 nets to route

The spares and slots are those of the implementation plan (section Metal-only change of release 1.4). Routed lengths of the new nets and of the nets that changed, from the patched final database of signoff-9, whose routes signoff-10's equal net for net (um):

=========================  ======  ===================================================  ==============
Net                        Length  Net                                                  Before, after
=========================  ======  ===================================================  ==============
eco_index_stop             342.9   result_index[0]                                      440.4, 438.0
eco_index_stop_n           365.3   result_index[1]                                      411.8, 379.0
eco_index_stop_36          37.7    result_index[2]                                      602.1, 499.4
eco_index_stop_38          34.3    result_index[3]                                      638.6, 701.5
eco_index_stop_next        33.5    net14716 (bit 4)                                     1364.0, 1257.4
eco_index_hold_n           5.7     result_index[5]                                      485.0, 497.0
eco_index_top_next_n       3.1     result_index[6]                                      575.2, 577.9
eco_word_index_0           292.5   result_index[7]                                      416.4, 376.9
eco_word_index_1           277.8   result_index[8]                                      75.7, 177.8
eco_word_index_2           313.8   result_index[9]                                      78.5, 156.8
eco_word_index_3           194.9   result_index[10]                                     56.5, 154.3
eco_word_index_4           174.6   result_index[11]                                     75.7, 247.0
eco_word_index_5           300.0   u_sequencer/_101_ (D of result_index[11])            12.4, 121.2
eco_word_index_6           116.7   u_sequencer/_099_ (D of result_first)                7.5, 209.4
eco_word_index_7           288.2   u_sequencer/net14076 (reset)                         45.5, 114.1
eco_word_index_8           107.8   clknet_u_sequencer_u_unit_gate_leaf_15               80.8, 111.6
eco_word_index_9           123.3   clknet_u_back_g_normalizer_2_u_normalizer_u_clock_   674.6, 683.8
                                   gate_middle_2 (ripple)
eco_word_index_10          130.7   u_back/u_out_fifo/net16253 (ripple)                  93.9, 93.4
eco_word_index_11          145.8   u_back/u_rank/_05620_ (ripple)                       108.8, 108.3
inner nets of the ORs      1.8 to  u_back/u_rank/queue[1][1], queue[1][7] (ripple)      51.4, 56.8;
                           25.8                                                         40.9, 40.5
=========================  ======  ===================================================  ==============

The ten tie-low nets that lost spare inputs went from 20.9 to 49.0 um to 0 to 32.7 um; three of them (tie_lo_net_106, 116 and 122) hold no pin any more, and their tie cells stay, unconnected.

Clock leaf 15 of the sequencer's gated clock now drives 8 sinks, the fanout limit. Its transition at the flag's clock pin is 0.131 ns (0.119 ns at its sinks before), the larger of the slow and fast corners in the flow's timing, against the clock rule of 0.25 ns.

Routing
-------

The first trial routed the 55 nets on Metal2 to Metal5. The router ended with 10 markers on Metal2 that it could not clear, because held wires of six other nets lay over the pins that the patch moved or used (spare_38_mux2_1_0's output under the normalizer's clock net clknet_u_back_g_normalizer_2_u_normalizer_u_clock_gate_middle_2, spare_36_a21oi_1_0 beside u_back/u_out_fifo/net16253, and four rank pins beside rank and sequencer nets)::

  violation type: Short
    srcs: net:clknet_u_back_g_normalizer_2_u_normalizer_u_clock_gate_middle_2 net:eco_word_index_2
    bbox = (2256.3800, 643.0850) - (2256.5800, 643.5400) on Layer Metal2

The stage now routes such held nets too, in another round (``--ripple``). With them, 61 nets routed with 0 markers, but one net broke the antenna rule::

  Net: net14716
    Pin:   u_back/g_level\[0\].u_level/place14715/A (sg13g2_buf_4)
    Layer: Metal3
      Cumulative area ratio:  540.84
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The router had laid net14716's 1,000 um run to the level unit on Metal3 and joined it to its driver through Metal4, so the run hung on the gate alone until Metal4. repair_antennas with ``-jumper_only`` found the violation and inserted no jumper. On Metal2 and Metal3 alone every net joins its driver by Metal3 at the latest, so the stage routes on Metal2 to Metal3. Then ``make metal``::

  eco route: 55 listed nets, layers Metal2-Metal3, 8 threads
  FAIL: router DRC markers: 10
  ripple: 6 held nets in the markers are routed in another round: clknet_u_back_g_normalizer_2_u_normalizer_u_clock_gate_middle_2 u_back/u_out_fifo/net16253 u_back/u_rank/_05620_ u_back/u_rank/queue\[1\]\[1\] u_back/u_rank/queue\[1\]\[7\] u_sequencer/net13582
  eco route: 61 listed nets, layers Metal2-Metal3, 8 threads
  PASS: router DRC markers: 0
  PASS: antenna violations on the listed nets: 0
  PASS: unlisted nets equal to the patched DEF: 48718 compared, 0 differ
  PASS: listed nets connect all their pins (0 open)
  eco route: PASS

The two rounds took 3 minutes, the final stage, GDS and views 1.5 minutes more.

Flat database
-------------

The stage first read the spliced DEF into a fresh database. That database is flat: the base's holds the netlist's 95 modules, and its instance names (g_coef\[0\].u_coef_ram/_4_) hold the path divider. The command passed every check of it but one configuration error of the project's (signoff-9, below), but every session of the flow that read its SPEF back found almost none of the instances::

  [WARNING STA-1650] final_slow.spef line 338187, net u_back/out_data\[19\] not found.
  Found 46231 unannotated drivers.
  Found 2372 partially unannotated drivers.

against 544 and 0 on the base. So the flow's final report read +0.309 ns at 150 MHz where the command read +0.206 ns, and the Liberty views had clk_core's clock tree arcs 84 ps short (2.243 against 2.327 ns). Escaping the divider in the SPEF's names did not help. The stage now encodes the new routes of the listed nets into the patched database itself, which keeps the hierarchy; the NETS entries it then writes equal those of the fresh database for all 61 nets. On that database the final report reads +0.206 ns, as the command does, the LEF equals release 1.3's, and the Liberty values differ from release 1.3's by at most 7.3 ps (slow) and 2.5 ps (fast).

Frozen layout and masks
-----------------------

The command's frozen check against the rebuilt base, at both grades:

==============  =====
Figure          Value
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   61
==============  =====

base_layers, ports, pins, pin_order, outline and clock_tree (with the flag's flop excepted) show 0 changes, and so do TopVia1, TopMetal1, TopVia2 and TopMetal2. A copy of the configuration that also froze Metal1, Via3, Metal4, Via4 and Metal5, run on signoff-9's build, whose routes signoff-10's equal net for net, reported what changed there:

==========  =====================================================================================
Layer       Changes
==========  =====================================================================================
Metal1      49 nets, the Metal1 enclosures of new Via1 cuts on cell pins (no Metal1 wire)
Via3        10 nets, cuts removed only: the nine source nets of bits 0 to 8 and the normalizer's
Metal4      clock net, whose Metal4 spans were routed again on Metal2 and Metal3
Via4        4 nets, cuts and spans removed only: net14716 and result_index[2], [3] and [6]
Metal5
==========  =====================================================================================

The masks that change are therefore Via1, Metal1 and Metal2 to Metal5 with their vias up to Via4; the base layers, TopVia1, TopMetal1 and the layers above stay. Metal4 to Via4 change only by removed shapes.

Timing, power and views
-----------------------

The command at both grades (slow / typical / fast, ns), base (release 1.3) to patched:

====================  =================================  =================================
Check                 release 1.3                        release 1.4 (signoff-10)
====================  =================================  =================================
setup func, 125 MHz   +1.463 / +2.523 / +3.115           +1.463 / +2.523 / +3.115
setup func, 150 MHz   +0.215 / +1.789 / +2.381           +0.206 / +1.789 / +2.381
setup shift           +2.338 / +4.517 / +5.763           +2.338 / +4.518 / +5.764
hold, both modes      +0.205 / +0.112 / +0.052           +0.205 / +0.112 / +0.052
clock skew            0.311                              0.325
port register skew    0.072                              0.071
====================  =================================  =================================

TNS is 0 and no endpoint fails in any mode, corner or grade. ``make patch-paths`` gives the worst slack through each of the patch's 29 nets on the extracted layout of signoff-10 (flow timing, both corners in one session, in ns): setup at the slow corner at 125 and 150 MHz, hold at the fast corner, which is the same at both grades.

========================  =========  =========  =========
Net                       Setup 125  Setup 150  Hold
========================  =========  =========  =========
eco_index_hold_n          +4.427     +3.093     +0.328
eco_index_stop            +4.855     +3.521     +0.353
eco_index_stop_36         +5.081     +3.747     +0.509
eco_index_stop_38         +4.855     +3.521     +0.537
eco_index_stop_n          +4.986     +3.652     +0.597
eco_index_stop_next       +4.427     +3.093     +0.328
eco_index_top_next_n      +4.427     +3.093     +0.455
eco_word_index_0          +4.986     +3.652     +0.481
eco_word_index_0_n        +5.666     +4.332     +0.481
eco_word_index_1          +5.550     +4.216     +0.396
eco_word_index_10         +5.619     +4.285     +0.318
eco_word_index_10_n       +5.619     +4.285     +0.318
eco_word_index_11         +5.284     +3.950     +0.417
eco_word_index_11_n       +5.971     +4.637     +0.417
eco_word_index_1_n        +5.550     +4.216     +0.396
eco_word_index_2          +5.282     +3.948     +0.473
eco_word_index_3          +5.302     +3.968     +0.462
eco_word_index_4          +5.081     +3.747     +0.615
eco_word_index_4_n        +5.081     +3.747     +0.615
eco_word_index_5          +4.855     +3.521     +0.518
eco_word_index_5_n        +4.855     +3.521     +0.518
eco_word_index_6          +5.751     +4.417     +0.430
eco_word_index_6_n        +5.751     +4.417     +0.430
eco_word_index_7          +5.472     +4.138     +0.419
eco_word_index_7_n        +5.472     +4.138     +0.419
eco_word_index_8          +5.564     +4.230     +0.343
eco_word_index_8_n        +5.564     +4.230     +0.343
eco_word_index_9          +5.352     +4.018     +0.349
eco_word_index_9_n        +6.189     +4.855     +0.349
========================  =========  =========  =========

Power at the typical corner: 42.375 mW full load, 1.600 mW idle, 6.604 mW of clock at 125 MHz, 50.785 mW full load at 150 MHz. IR drop 0.176% and 0.211%.

The committed views are renewed from signoff-10's build: the LEF is release 1.3's, and 196 values of the slow view and 151 of the fast one moved by at most 7.3 and 2.5 ps. Of the clock tree, the patch routed clock leaf 15 and one clock net of a normalizer again.

Sign-off
--------

signoff-9 ran on the flat database. The command passed every check at 150 MHz (31) and every check at 125 MHz but the project's scan-chain fault::

  fail scan_chain_cut: the command exited with 0 and did not print 'FAIL'

The fault cut the patched netlist, but its command, ``make scan-sim``, ran in the base's variant and read the base's netlist; it now runs ``make FLOW_VARIANT=metal scan-sim``. signoff-10, on the grafted database of commit 8fd13a5, gave SIGNOFF PASS ssp (32 checks) and SIGNOFF PASS ssp_150 (31 checks) with ``--record``, frozen, equiv (6 of 6 in 101 s) and rtl included, and every own check passed: scan-sim through the nine chains as they were, xcheck, the floorplan check, power at both grades, the strict antenna deck (0 gate shapes), the view check (292 figures, the largest difference 0.004 ns, faults refused), the spare check (475 free spares, 1.25% of the area, farthest cell 158.5 um from one) with its fault failing, and 20 of 20 proofs with both fault tasks failing. The mutation check caught 29 of 30 and 15 of 20; its survivors are in Verification, section Surviving mutants.

Times at 8 threads: the base's rebuild 45 minutes, the spare ECO's patch 5 s, its two routing rounds 3 minutes, the final stage, GDS and views 1.5 minutes, and ``make signoff`` 36 minutes.
