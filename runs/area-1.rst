Area 1: release 1.2 measured for spares, ties and design rules
==============================================================

``flow/area_report.tcl`` ran on release 1.2's final database, from run release-5 (equal to signoff-7 in every stage file), with its scan stage database as the synthesized reference and the slow corner's extracted parasitics (``final_slow.spef``). It classes every instance by kind, lists what each tie cell holds, and counts the nets over a set of design rules. The rules counted here are those that release 1.3 sets: 1.0 ns of transition on data nets, 0.25 ns on clock nets, and the library's capacitance and fanout limits.

Cell area by kind
-----------------

=============  ======  ===========
Kind           Cells   Area (um2)
=============  ======  ===========
logic          37,306  336,476.9
flops           4,676  297,059.0
clock gates        62    1,912.4
clock tree        798   13,272.3
clock balance     139    1,261.0
port buffers       77      798.3
RAM buffers        13      188.7
repair          4,274   34,419.2
hold               28      457.2
ties            4,951   35,932.4
diodes          1,277    6,951.0
total          53,601  728,728.4
=============  ======  ===========

The total equals the command's cell area of signoff-7. Repair cells by the name that the resizer gave them: place 2,926 (timing-driven placement's repair), fanout 1,003, rebuffer 196, wire 130, load_slew 17, max_cap 2. Since the scan stage, 106 logic cells and flops changed master, all to a larger one, +315.7 um2 in all.

::

  sizing since the scan stage: 106 logic and flop cells changed master (106 larger), +315.7 um2 in all

Tie cells
---------

Every tie cell holds one pin, and each RAM pin also has its antenna diode on the same net.

==========  ===============================================================  =====
Tie         Pins                                                             Count
==========  ===============================================================  =====
tiehi       sg13g2_sdfrbpq_1 RESET_B (flops without a reset)                 4,177
tiehi       sg13g2_sdfrbpq_1 D                                                   4
tiehi       RAM A_BM (32), A_DLY (5), B_DLY (1)                                 38
tielo       RAM BIST inputs (A_BIST_* 580, B_BIST_* 78), B_BM 32, B_DIN 32,    732
            A_DIN 8, A_REN 1, B_WEN 1
==========  ===============================================================  =====

::

  tiehi  fanout   1:   4181 cells
  tiehi  fanout   2:     38 cells
  tielo  fanout   2:    732 cells

Nets over the design rules
--------------------------

At the slow corner, on the extracted wires. No clock net is over 0.25 ns, and no net is over the library's capacitance or fanout limits.

===========================  ====
Nets over 1.0 ns, driven by  Nets
===========================  ====
logic                        48
flops                        15
repair buffers               10
===========================  ====

::

  worst clock slew 0.217 ns at u_back/u_out_fifo/u_ram/u_ram/B_CLK
  worst data  slew 1.904 ns at u_back/u_rank/place13512/A

The worst path of the 150 MHz grade, u_history/history[229] to pair_sum[167] at +0.155 ns, is among them: its sg13g2_nand2_1 drives 0.154 pF at 1.43 ns.

What was not run: the rules were counted at the slow corner only, where transitions are longest.
