Spare 1: first build with spares, shared ties and design rules
==============================================================

The dev build of the flow of commit cd792ed (``make views NUM_CORES=8`` from synthesis, in the main checkout's build folder), compared stage by stage with release 1.2's build (release-5). Synthesis was rerun because the functional SDC changed; its netlist equals release 1.2's but for the source paths in its attributes.

Placement
---------

Two placements were run. With a reach of 50 um for cell pins, the tie pass left 659 tie-high and 301 tie-low cells; with 80 um, 563 and 301, with 491 of the tie-high cells at the full 8 pins and the farthest pin 99.2 um from its tie. The flow keeps 80 um.

::

  spares: 42 clusters, 504 cells
  ties: 6253 pins, 6253 tie cells before, 563 tiehi and 301 tielo after, farthest pin 99.2 um from its tie
  spares: 504 cells dont_touch

Timing-driven placement's own repair found 316 slew violations against the new 1.0 ns rule (140 in release 1.2) and kept 3,192 of its buffers (2,926).

Stages
------

clk_core setup at 150 MHz at the slow corner, from the flow's reports (ns).

=====================================  ==================  ==================
Stage                                  release-5           spare-1
=====================================  ==================  ==================
placement (before the tree)            -0.682              -0.686
tree, repaired                         -0.033              -0.021
global route, repaired                 -0.459, overflow 0  -0.447, overflow 0
routed, extracted, before the ECO      +0.159              +0.212
final                                  +0.155              +0.215
final fast-corner hold, clk_core       +0.061              +0.052
=====================================  ==================  ==================

The worst path after routing already had more than the ECO's new 0.18 ns margin, so the ECO's setup repair changed little.

Area
----

``flow/area_report.tcl`` on the final database, against release 1.2 (run area-1):

==============  ==========  ==========
Kind (um2)      release-5   spare-1
==============  ==========  ==========
logic           336,476.9   336,562.1
flops           297,059.0   297,147.9
clock tree      14,533.3    14,571.5
repair          34,419.2    36,384.2
hold            457.2       473.6
ties            35,932.4    5,051.3
diodes          6,951.0     3,423.8
spares          0           9,144.6
spare ties      0           1,219.3
total           728,728.4   706,717.9
without spares  728,728.4   696,354.0
==============  ==========  ==========

Miss
----

The final stage's electrical report at the slow corner listed one net over the 1.0 ns rule:

::

  u_history/u_history_gate/u_cell/SCE     1.00    1.29   -0.29 (VIOLATED)
  fanout16812/X                           1.00    1.29   -0.29 (VIOLATED)
  corner slow: violations listed above

It is a buffer of the scan_en tree. The ECO's repair_design ran with scan_en held at 0 by the functional constraints, and OpenSTA passes over a constant net, so the net was never repaired; the command's shift mode, where scan_en switches, would have failed it. The ECO now frees scan_en and scan_mode around its repair_design, as the place stage does (run spare-2 follows). The area report's rule count found the same net:

::

  slew         data   nets driven by repair              1
  worst data  slew 1.289 ns at u_history/u_history_gate/u_cell/SCE

Nothing else was run on this build: neither the command nor the project's own checks.
