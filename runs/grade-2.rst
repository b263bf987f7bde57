Grade 2: the flow closed at 150 MHz
===================================

The flow of the plan's section 150 MHz grade (doc/plan.rst) was run once, at 8 threads, in the main checkout from the floorplan to GDS and views: synthesis was kept as released (release 1.1's netlist, 44,598 cells), and the floorplan, scan and power grid stages were repeated unchanged. This build was recorded as run signoff-6 (commit e489222); the project's strict antenna check then failed on it, and its hold stage was run again with an antenna margin pass, which gave the build of run signoff-7 (section Antenna margin below, runs/release-1.2.rst). The changes, each judged against the failing classes of run grade-1:

- every stage after the power grid times and repairs against ``constraints/ssp_150_func.sdc``;
- the input ports get sg13g2_buf_4 buffers (``buffer_ports -inputs -buffer_cell sg13g2_buf_4``) in place of buf_1;
- the RAM clock pins of clk_core hang on the trunk's sixteenth-point buffers, one stage ahead of the tap drivers;
- the balance pass adds the number of buf_2 stages nearest to each branch's lateness (rounded, not truncated);
- setup repair at global routing only below -0.4 ns, and in the ECO with a margin of 0.03 ns.

Setup of clk_core at the slow corner by stage
---------------------------------------------

The flow's own reports at the 150 MHz constraints. The wire estimate changes from stage to stage (plan, section 150 MHz grade).

==================================  ===========  ========  =========================================
Stage                               WNS (ns)     Failing   Repair
==================================  ===========  ========  =========================================
placement, ideal clocks             -0.682       n/a       the level RAM read with no useful skew yet
tree, before repair                 -0.584       170
tree, after setup repair            +0.003       0         61 cells sized up, 20 buffers, 15 pin swaps
tree, after hold repair             -0.033       2         24 hold buffers
global routes, before repair        -0.935       516       routes' estimate
global routes, after repair         -0.459       411       197 sized up, 177 buffers, 5 removed, 98
                                                           swaps (only paths below -0.4 repaired);
                                                           3 hold buffers
detailed routes, extracted          +0.159       0         the ECO found no setup violation; 99
                                                           buffers of repair_design, 1 hold buffer
final, extracted                    +0.155       0         the hold stage found nothing to repair
==================================  ===========  ========  =========================================

The routes' estimate read 0.62 ns worse than the extraction of the same routes (-0.459 against +0.159), close to the 0.74 ns seen on release 1.1, which the plan had allowed for.

The classes of grade-1 on the final layout
------------------------------------------

``flow/clock_paths.tcl`` at the 150 MHz constraints, slow corner, on the final database and extraction:

==================  ============================  ============================  ========
Class               Release 1.1 (grade-1)         This build                    Plan
==================  ============================  ============================  ========
gated, other gate   -0.531, 142 failing           +0.155 (u_history)            +0.5
gated, same gate    -0.322, 26 failing            +0.388                        +0.4
RAM to gated        -0.001, 1 failing             +0.341                        +0.2
port to gated       +0.017                        +0.583                        +0.4
free_core to gated  +0.264                        +0.857
gated to RAM        +3.365                        +2.734
==================  ============================  ============================  ========

The normalizers' worst endpoint went from -0.531 to +0.251, the level units' from -0.366 to +0.254 and the lanes' from -0.193 to +0.370. Every unit has at least +0.15 ns. Hold at the fast corner: worst +0.062 ns.

The worst path is now inside the history unit, ``u_history/history[229]`` to ``pair_sum[167]``, +0.155 ns: a nand2_1 drives 0.154 pF of routed wire at 1.43 ns of slew (1.216 ns), which placement's estimate had not shown. The ECO left it, because it repairs only below +0.03 ns.

Clock tree
----------

From ``make -f views.mk clock-report clock-figures`` on the final database (release 1.1: runs/clock-2.rst):

=============================  ======================  ======================
Item                           Release 1.1             This build
=============================  ======================  ======================
clock buffers                  901                     937
balance stages                 102                     139
clk_core registers, slow       1.905 to 2.262, 0.358   1.970 to 2.318, 0.348
clk_core registers, typ        1.171 to 1.388, 0.217   1.222 to 1.425, 0.204
clk_core registers, fast       0.760 to 0.895, 0.135   0.805 to 0.915, 0.110
clk_core RAM clocks, slow      1.139 to 1.297          0.992 to 1.097
clk_fab registers, slow        0.824 to 0.972, 0.148   0.922 to 1.009, 0.087
hold buffers after the tree    28                      24
=============================  ======================  ======================

The tree's picture, drawn by the same report from the cells' places, is runs/clock-tree-3.png (release 1.1's is runs/clock-tree-2.png); the red edges from the trunk to the RAMs are the new RAM taps. The RAM clocks now arrive 0.15 to 0.20 ns earlier, which the RAM reads gain. Rounding the balance left clk_fab's branches within one stage where the truncation had added nothing (0.148 to 0.087 ns of spread) and added 37 buf_2 stages on clk_core. clk_core's register spread barely moved (0.358 to 0.348 ns at the slow corner): it is within the branches and from the wires, as in release 1.1, and the failing classes were closed by sizing without a change to it.

Antenna margin
--------------

Run signoff-6 passed the sign-off command at both grades, but ``make signoff`` failed on the project's strict antenna deck (``make antenna-strict``), which counts only diodes as protection: 6 gate shapes over the ratio, at cumulative ratios of 200.0 to 200.2 against 200, on three gates: ``fanout16528/A`` and ``u_fe/_0932_/A1`` (Metal3) and ``u_back/u_out_fifo/pin_data[18]/D`` (Metal4). The router's own check had put the same pins at 199.43, 199.43 and 199.06, just under its limit. The route, ECO and hold stages repair antennas only once ``check_antennas`` counts a violation, so the 10% margin given to ``repair_antennas`` never reached a net that was just under the rule, and ``repair_antennas -ratio_margin 10`` called on such a layout added nothing.

The hold stage, the last that routes, now reads the router's check in full (``check_antennas -verbose``), puts a sg13g2_antennanp beside every gate pin whose cumulative ratio on a layer is above 90% of its limit, legalizes the new diodes alone and routes their nets again (``flow/antenna_margin.tcl``). On signoff-6's routes it found 9 such pins (182.4 to 199.4 of 200), the three above among them, and none after the diodes. Only the hold stage and what follows it were run again; setup at 150 MHz stayed +0.155 ns and hold at the fast corner +0.061 ns on the flow's report. The clock figures of clk_core did not change; clk_fab's registers moved by 2 to 3 ps (0.924 to 1.012 ns, spread 0.088 ns, at the slow corner).
